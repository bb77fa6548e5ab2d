#!/usr/bin/env python3
"""Power of a level broken down by what its cells do.

Reads the per-instance table of a sign-off power run (power/instances.tsv: instance, cell,
internal, switching and leakage power in W) and the level's routed DEF, whose nets give each
cell's loads. Each cell is put in one row:

  tile: clock network, clock gates, entry flops, fill registers, fill gates, fill-bus buffers,
        read mux, output registers, pipeline and control flops, control logic, hold buffers,
        port buffers, other repair buffers
  top:  the same roles, per unit of the top (the first part of the instance name), with the
        SRAM macros and the tiles on rows of their own

A cell's switching power is that of the net that it drives, so a driver's row holds its wires.
Buffers and inverters are classed by the cells that they feed, followed through further
buffers. The table's total must equal the sum of its rows, and a row with no cells is printed
as 0. An unread line or a cell that no rule places fails the script.
"""
import argparse
import collections
import csv
import gzip
import re
import sys

FLOP = re.compile(r"^(SDFH|DFFH|DFFL|SDFL|DHL|DLL|ASYNC)")
ICG = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
ENTRY = re.compile(r"\.g_entry\[\d+\]\.word\[\d+\]")
CLOCK_PINS = {"CLK"}

TILE_ROWS = [
    "clock network", "clock gates", "entry flops", "fill registers", "fill gates", "fill-bus buffers",
    "read mux", "output registers", "pipeline and control flops", "control logic", "hold buffers",
    "port buffers", "other repair buffers", "physical cells",
]


def read_lef_outputs(paths):
    """Output pins of each macro in the LEFs"""
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_def(path):
    """Cell of each component, and each net's (instance, pin) pairs"""
    cells, nets = {}, {}
    section = None
    text = open(path).read()
    for block in ("COMPONENTS", "NETS"):
        start = text.find(f"\n{block} ")
        end = text.find(f"\nEND {block}", start)
        if start < 0 or end < 0:
            raise SystemExit(f"power breakdown: no {block} section in {path}")
        body = text[start:end]
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            if block == "COMPONENTS":
                words = statement.split()
                cells[words[1]] = words[2]
            else:
                name = statement.split()[1]
                head = statement.split("+", 1)[0]
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name] = pairs
    del section
    return cells, nets


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--run", required=True, help="name of the run, printed with the table")
    parser.add_argument("--tile-mw", type=float, default=None, help="top: power of one tile from its own run")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="top: power.macro_mw of each SRAM")
    parser.add_argument("--csv", help="write the rows here too")
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    cells, nets = read_def(args.def_file)
    cells = {unescape(name): cell for name, cell in cells.items()}

    # Drivers and loads of every net
    drives = collections.defaultdict(list)   # instance -> nets it drives
    loads_of = {}                             # net -> [(instance, pin)]
    for net, pairs in nets.items():
        loads = []
        for inst, pin in pairs:
            if inst == "PIN":
                loads.append(("PIN", pin))
                continue
            inst = unescape(inst)
            cell = cells.get(inst)
            if cell is None:
                raise SystemExit(f"power breakdown: net {net} names an unknown instance {inst}")
            if pin in outputs.get(cell, ()):
                drives[inst].append(net)
            else:
                loads.append((inst, pin))
        loads_of[net] = loads

    def final_loads(inst, seen=None):
        """(instance, pin) loads reached from inst through buffers and inverters"""
        seen = seen if seen is not None else set()
        result = []
        for net in drives.get(inst, ()):
            for load, pin in loads_of[net]:
                if load == "PIN":
                    result.append(("PIN", pin))
                elif BUFFER.match(cells[load]) and load not in seen and not ICG.match(cells[load]):
                    seen.add(load)
                    result.extend(final_loads(load, seen))
                else:
                    result.append((load, pin))
        return result

    # Cells that feed entry flops' data pins through logic: the fill gates
    def is_entry_data(load, pin):
        return load != "PIN" and ENTRY.search(load) and pin == "D"

    def is_clock_load(load, pin):
        return load != "PIN" and (pin in CLOCK_PINS or ICG.match(cells[load]) and pin == "CLK")

    # Read mux: logic reached forward from entry flops that reaches the output registers
    forward = set()
    frontier = [inst for inst in cells if ENTRY.search(inst) and FLOP.match(cells[inst])]
    while frontier:
        inst = frontier.pop()
        for net in drives.get(inst, ()):
            for load, pin in loads_of[net]:
                if load == "PIN" or load in forward:
                    continue
                if FLOP.match(cells[load]) or ICG.match(cells[load]) or PHYSICAL.match(cells[load]):
                    continue
                forward.add(load)
                frontier.append(load)

    # Fill gates: logic, not buffers, whose loads include entries' data pins
    fill_gates = set()
    for inst, cell in cells.items():
        if FLOP.match(cell) or ICG.match(cell) or PHYSICAL.match(cell) or BUFFER.match(cell):
            continue
        if cell in ("buffet_tile",) or cell.startswith("fakeram"):
            continue
        if any(is_entry_data(*load) for load in final_loads(inst)):
            fill_gates.add(inst)

    def row_of(inst, cell):
        unit = inst.split(".", 1)[0] if "." in inst else "(top)"
        if cell == "buffet_tile":
            return "tiles", None
        if cell.startswith("fakeram"):
            return "SRAM macros", None
        if PHYSICAL.match(cell):
            return "physical cells", None
        if inst.startswith("clk") or cell.startswith("CKINV"):
            return "clock network", None
        if ICG.match(cell):
            return "clock gates", unit
        if FLOP.match(cell):
            if ENTRY.search(inst):
                return "entry flops", unit
            if ".row_fill_data" in inst:
                return "fill registers", unit
            if ".pe_data[" in inst:
                return "output registers", unit
            return "pipeline and control flops", unit
        loads = final_loads(inst)
        if loads and all(is_clock_load(*load) for load in loads):
            return "clock network", None
        name = inst.rsplit(".", 1)[-1]
        if args.level == "top" and BUFFER.match(cell):
            # A top's buffers by where their wires end: the tiles' pins, the SRAMs, the ports
            ends = set()
            for load, pin in loads:
                if load == "PIN":
                    ends.add("ports")
                elif cells[load] == "buffet_tile":
                    ends.add("tiles' " + re.sub(r"\[\d+\]$", "", pin))
                elif cells[load].startswith("fakeram"):
                    ends.add("SRAMs")
            if ends:
                kind = "hold buffers" if name.startswith("hold") else "port buffers" \
                    if name.startswith(("input", "output")) else "repeaters"
                return f"{kind} to {', '.join(sorted(ends))}", None
        if name.startswith("hold"):
            return "hold buffers", None
        if name.startswith(("input", "output")):
            return "port buffers", None
        buffer = BUFFER.match(cell) is not None
        if inst in fill_gates:
            return "fill gates", unit
        if buffer and any(is_entry_data(*load) or load[0] in fill_gates for load in loads):
            return "fill-bus buffers", unit
        if inst in forward and not buffer:
            return "read mux", unit
        if buffer and re.match(r"(load_slew|rebuffer|remap|split|max_length|wire|max_cap|fanout|buffer)", name):
            return "other repair buffers", None
        if buffer and "." not in inst:
            return "other repair buffers", None
        return "control logic", unit

    rows = collections.OrderedDict()
    totals = [0.0, 0.0, 0.0]
    with open(args.instances) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power breakdown: unexpected header in {args.instances}: {header}")
        for line_number, fields in enumerate(reader, start=2):
            if len(fields) != 6:
                raise SystemExit(f"power breakdown: line {line_number} of {args.instances} has {len(fields)} fields")
            inst, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise SystemExit(f"power breakdown: line {line_number}: parts do not add up to the total")
            role, unit = row_of(inst, cell)
            key = role if args.level == "tile" or unit is None else f"{role} ({unit})"
            if args.level == "top" and unit is not None and role not in ("tiles", "SRAM macros"):
                key = f"{unit}: {role}"
            row = rows.setdefault(key, [0, 0.0, 0.0, 0.0])
            row[0] += 1
            row[1] += internal * 1e3
            row[2] += switching * 1e3
            row[3] += leakage * 1e3
            totals[0] += internal * 1e3
            totals[1] += switching * 1e3
            totals[2] += leakage * 1e3

    if args.level == "tile":
        order = [name for name in TILE_ROWS] + [name for name in rows if name not in TILE_ROWS]
        for name in order:
            rows.setdefault(name, [0, 0.0, 0.0, 0.0])
    else:
        order = sorted(rows, key=lambda name: -sum(rows[name][1:]))

    table_mw = sum(totals)
    lines = []
    lines.append(f"power breakdown of {args.run}: {table_mw:.3f} mW in the instance table")
    lines.append(f"{'row':48s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    checked = 0.0
    for name in order:
        count, internal, switching, leakage = rows[name]
        total = internal + switching + leakage
        checked += total
        lines.append(f"{name:48s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {total:8.3f} "
                     f"{100 * total / table_mw if table_mw else 0:5.1f}%")
    if abs(checked - table_mw) > 1e-6:
        raise SystemExit(f"power breakdown: rows add up to {checked} mW, the table to {table_mw} mW")
    lines.append(f"{'instance table':48s} {sum(row[0] for row in rows.values()):7d} {totals[0]:9.3f} {totals[1]:9.3f} "
                 f"{totals[2]:8.4f} {table_mw:8.3f}")
    if args.level == "top":
        srams = rows.get("SRAM macros", [0, 0.0, 0.0, 0.0])
        own = table_mw - sum(srams[1:])
        lines.append(f"own cells of the top (table less the SRAM macros): {own:.3f} mW")
        lines.append(f"SRAM macros in the table (their Liberty): {sum(srams[1:]):.3f} mW for {srams[0]}")
        if args.tile_mw is not None:
            tiles = rows.get("tiles", [0])[0]
            total = table_mw + tiles * args.tile_mw + srams[0] * args.macro_mw
            lines.append(f"tiles at their own runs: {tiles} x {args.tile_mw:.3f} mW = {tiles * args.tile_mw:.3f} mW")
            lines.append(f"power.macro_mw of the SRAM macros: {srams[0]} x {args.macro_mw:.3f} mW = "
                         f"{srams[0] * args.macro_mw:.3f} mW")
            lines.append(f"total: {total:.3f} mW")
    print("\n".join(lines))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["row", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            for name in order:
                count, internal, switching, leakage = rows[name]
                writer.writerow([name, count, f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.5f}",
                                 f"{internal + switching + leakage:.4f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
