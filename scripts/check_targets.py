#!/usr/bin/env python3
import argparse
import glob
import json
import os
import pathlib
import re
import sys

SLVT_LIMIT = 0.35
UTILIZATION_TARGET = 0.62
CHANNEL_LIMIT = 12.0        # um, between neighbouring tiles of a row
TILE_COUNT = 8
LATENCY_LIMITS = {          # cycles, from the bench's FIGURE lines
    "child_read_latency_cycles": 2,
    "parent_to_child_cycles": 8,
    "shrink_to_free_cycles": 8,
}
NOT_COUNTED = ("FILLER", "TAPCELL", "DECAP")
SPARE = "spare_"            # spare cells and their ties, counted apart from the function's cells
CELL_LINE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?(\S+)")
CHECKS = ("slvt", "utilization", "channels", "latency")


class Failure(Exception):
    pass


# SLVT SHARE

def count_cells(netlist):
    counts = {"cells": 0, "slvt": 0, "spares": 0}
    blocks = 0
    try:
        with open(netlist) as source:
            for line in source:
                found = CELL_LINE.match(line)
                if found:
                    if found.group(1).startswith(NOT_COUNTED):
                        continue
                    if found.group(3).startswith(SPARE):
                        counts["spares"] += 1
                        continue
                    counts["cells"] += 1
                    counts["slvt"] += found.group(2) == "SL"
                elif re.match(r"^\s*buffet_tile\s+\S", line):
                    blocks += 1
    except OSError as error:
        raise Failure(f"cannot read {netlist}: {error}")
    if not counts["cells"]:
        raise Failure(f"no standard cells in {netlist}")
    return counts, blocks


def check_slvt(arguments, report):
    tile, _ = count_cells(arguments.tile_netlist)
    top, tiles = count_cells(arguments.top_netlist)
    if tiles != TILE_COUNT:
        raise Failure(f"{arguments.top_netlist} holds {tiles} tile instances, expected {TILE_COUNT}")
    block = {"cells": top["cells"] + tiles * tile["cells"], "slvt": top["slvt"] + tiles * tile["slvt"],
             "spares": top["spares"] + tiles * tile["spares"]}
    levels = {"buffet_tile": tile, "operand_buffet own": top, "operand_buffet with tiles": block}
    for level, counts in levels.items():
        share = counts["slvt"] / counts["cells"]
        counts["share"] = share
        report(f"slvt {level}", share <= SLVT_LIMIT,
               f"{share:.1%} ({counts['slvt']} of {counts['cells']} cells, {counts['spares']} spare cells apart), "
               f"limit {SLVT_LIMIT:.0%}")
    return levels


# TILE UTILIZATION
# The flow's own placement report gives the figure. The floorplan's tolerance comes from the
# tile's settings.

def check_utilization(arguments, report):
    try:
        text = pathlib.Path(arguments.tile_place_report).read_text()
        settings = pathlib.Path(arguments.tile_settings).read_text()
    except OSError as error:
        raise Failure(str(error))
    found = re.search(r"Design area ([\d.]+) um\^2 ([\d.]+)% utilization", text)
    tolerance = re.search(r"^set settings\(utilization_tolerance\)\s+([\d.]+)", settings, re.M)
    if not found or not tolerance:
        raise Failure(f"no utilization in {arguments.tile_place_report} or no tolerance in {arguments.tile_settings}")
    utilization = float(found.group(2)) / 100
    tolerance = float(tolerance.group(1))
    report("tile utilization", abs(utilization - UTILIZATION_TARGET) <= tolerance,
           f"{utilization:.0%} placed ({found.group(1)} um2 of cells), target {UTILIZATION_TARGET:.0%} "
           f"within {tolerance:.0%}")
    return {"utilization": utilization, "cell_area_um2": float(found.group(1)), "tolerance": tolerance}


# CHANNELS

def read_die(def_file):
    with open(def_file) as source:
        for line in source:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                return [int(value) for value in found.groups()]
    raise Failure(f"no DIEAREA in {def_file}")


def check_channels(arguments, report):
    try:
        x0, y0, x1, y1 = read_die(arguments.tile_def)
        width, height = x1 - x0, y1 - y0
        tiles = {}
        units = None
        with open(arguments.top_def) as source:
            for line in source:
                if units is None:
                    found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                    units = int(found.group(1)) if found else None
                found = re.match(r"\s*- (\S+) buffet_tile .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, x, y, orientation = found.groups()
                    across, up = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
                    tiles[name] = (int(x), int(y), int(x) + across, int(y) + up)
    except OSError as error:
        raise Failure(str(error))
    if units is None or len(tiles) != TILE_COUNT:
        raise Failure(f"{arguments.top_def}: {len(tiles)} placed tiles of {TILE_COUNT}, units {units}")

    # Tiles whose heights overlap share a row, and each row's neighbours face each other across a channel
    rows = []
    for name, box in sorted(tiles.items(), key=lambda item: (item[1][1], item[1][0])):
        row = next((row for row in rows if box[1] < tiles[row[0]][3] and tiles[row[0]][1] < box[3]), None)
        if row is None:
            rows.append([name])
        else:
            row.append(name)
    channels = {}
    for row in rows:
        row.sort(key=lambda name: tiles[name][0])
        for left, right in zip(row, row[1:]):
            channels[f"{left}-{right}"] = (tiles[right][0] - tiles[left][2]) / units
    if len(channels) != TILE_COUNT - len(rows) or not channels:
        raise Failure(f"{arguments.top_def}: rows {rows} give no channels")
    for pair, gap in channels.items():
        report(f"channel {pair}", 0 <= gap <= CHANNEL_LIMIT, f"{gap:.3f} um, limit {CHANNEL_LIMIT:.0f}")
    return {"rows": rows, "channels_um": channels}


# FIXED LATENCIES

def workload_log(arguments):
    if arguments.workload_log:
        return arguments.workload_log
    logs = glob.glob("build/signoff/*/bench/run.test=workload.log") + glob.glob("build/bench/verilator_workload.log")
    if not logs:
        raise Failure("no workload log: run the bench or sign-off's bench step first")
    return max(logs, key=os.path.getmtime)


def check_latency(arguments, report):
    log = workload_log(arguments)
    try:
        text = pathlib.Path(log).read_text()
    except OSError as error:
        raise Failure(str(error))
    figures = {}
    for name, limit in LATENCY_LIMITS.items():
        values = re.findall(rf"^FIGURE {name} (\S+)\s*$", text, re.M)
        if len(values) != 1:
            report(f"latency {name}", False, f"{len(values)} FIGURE lines in {log}, expected one")
            continue
        cycles = float(values[0])
        figures[name] = cycles
        report(f"latency {name}", cycles <= limit, f"{cycles:g} cycles, limit {limit}, from {log}")
    return {"log": log, "cycles": figures}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", default="build/flow/buffet_tile/final.v")
    parser.add_argument("--top-netlist", default="build/flow/operand_buffet/final.v")
    parser.add_argument("--tile-def", default="build/flow/buffet_tile/final.def")
    parser.add_argument("--top-def", default="build/flow/operand_buffet/final.def")
    parser.add_argument("--tile-place-report", default="build/flow/buffet_tile/reports/place.rpt")
    parser.add_argument("--tile-settings", default="flow/buffet_tile/settings.tcl")
    parser.add_argument("--workload-log", help="newest sign-off bench or bench log if left out")
    parser.add_argument("--only", action="append", choices=CHECKS)
    parser.add_argument("--json")
    arguments = parser.parse_args()

    verdicts = []

    def report(name, passed, text):
        verdicts.append({"check": name, "pass": passed, "figure": text})
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    checks = {"slvt": check_slvt, "utilization": check_utilization, "channels": check_channels,
              "latency": check_latency}
    results = {}
    for name in arguments.only or CHECKS:
        try:
            results[name] = checks[name](arguments, report)
        except Failure as error:
            report(name, False, f"cannot be checked: {error}")
    results["verdicts"] = verdicts
    results["pass"] = all(verdict["pass"] for verdict in verdicts)
    if arguments.json:
        pathlib.Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.json).write_text(json.dumps(results, indent=1) + "\n")
    print(f"check-targets: {'PASS' if results['pass'] else 'FAIL'}")
    return 0 if results["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
