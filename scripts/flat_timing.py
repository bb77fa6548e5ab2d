#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

INSERTION_LIMIT = 650.0     # ps, port to any register
TILE_SKEW_LIMIT = 60.0      # ps, inside one tile
BLOCK_SKEW_LIMIT = 120.0    # ps, every register of the block
TILE_COUNT = 8


# SPEF NAMES
# The netlist writer renames two nets of the top that clash with the clock port: the port's own
# net (clk_port in the layout) becomes the port name, and the layout's net named like the port
# becomes net_<port>. The copy of the SPEF takes the netlist's names, so both nets keep their
# parasitics.

def netlist_renames(netlist):
    text = pathlib.Path(netlist).read_text()
    renames = {}
    for alias, port in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        renames[alias] = port
    for port in re.findall(r"^\s*wire\s+net_(\S+)\s*;", text, re.M):
        renames[port] = f"net_{port}"
    return renames


def rename_spef(netlist, spef, out):
    renames = netlist_renames(netlist)
    changed = 0
    with open(spef) as source, open(out, "w") as target:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith(("*PORTS", "*D_NET")):
                in_map = False
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[1] in renames:
                    line = f"{parts[0]} {renames[parts[1]]}\n"
                    changed += 1
            target.write(line)
    print(f"flat-timing: {changed} net names of {spef} taken from {netlist}: "
          + ", ".join(f"{old} -> {new}" for old, new in sorted(renames.items())))


# REPORT SECTIONS

def read_sections(report):
    sections = {}
    name = None
    for line in pathlib.Path(report).read_text().splitlines():
        if line.startswith("== "):
            name = line[3:].strip()
            sections[name] = []
        elif name is not None:
            sections[name].append(line)
        elif line.startswith("corner "):
            sections["corner"] = [line.split()[1]]
    return sections


def worst_slack(sections, name):
    lines = [line for line in sections.get(f"{name} worst", []) if line.strip()]
    if len(lines) != 1:
        raise ValueError(f"section '{name} worst' missing or empty")
    return float(lines[0])


def worst_paths(sections, name):
    paths = []
    row = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)")
    for line in sections.get(f"{name} paths", []):
        found = row.match(line)
        if found:
            endpoint, cell, required, arrival, slack, _ = found.groups()
            paths.append({"endpoint": endpoint, "cell": cell, "required": float(required),
                          "arrival": float(arrival), "slack": float(slack)})
    if not paths:
        raise ValueError(f"section '{name} paths' missing or without paths")
    return sorted(paths, key=lambda path: path["slack"])[:10]


def reference(sections):
    """The port reference that the report names: the mean arrival at the top's own registers."""
    found = {}
    for line in sections.get("reference", []):
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"unparsed reference line '{line.strip()}'")
        found[parts[0]] = float(parts[1])
    if set(found) != {"clk", "ctrl_clk"}:
        raise ValueError("section 'reference' missing or without both clocks")
    return found


def arrivals(sections, clock):
    found = {}
    for line in sections.get(f"arrivals {clock}", []):
        pin, time = line.rsplit(" ", 1)
        found[pin] = float(time)
    if not found:
        raise ValueError(f"section 'arrivals {clock}' missing or empty")
    return found


def clock_figures(times):
    figures = {"registers": len(times), "insertion_ps": max(times.values()),
               "block_skew_ps": max(times.values()) - min(times.values()), "tiles": {}}
    for tile in range(TILE_COUNT):
        inside = [time for pin, time in times.items() if pin.startswith(f"u_tile_{tile}/")]
        if inside:
            figures["tiles"][f"u_tile_{tile}"] = {"registers": len(inside), "skew_ps": max(inside) - min(inside),
                                                  "least_ps": min(inside), "most_ps": max(inside)}
    return figures


# VERDICTS

def evaluate(reports):
    results = {}
    verdicts = []

    def verdict(name, passed, text):
        verdicts.append((name, passed, text))

    for corner, report in reports.items():
        entry = results.setdefault(corner, {"report": str(report)})
        try:
            sections = read_sections(report)
        except OSError as error:
            verdict(f"{corner} report", False, f"cannot read {report}: {error}")
            continue
        if "end" not in sections:
            verdict(f"{corner} report", False, f"{report} is cut short (no end marker)")
        if sections.get("corner") != [corner]:
            verdict(f"{corner} report", False, f"{report} names corner {sections.get('corner')}, expected {corner}")

        try:
            entry["reference_ps"] = reference(sections)
            print(f"flat-timing: {corner} port reference, mean arrival at the top's own registers: "
                  + ", ".join(f"{clock} {time:.1f} ps" for clock, time in entry["reference_ps"].items()))
        except ValueError as error:
            verdict(f"{corner} port reference", False, str(error))

        checks = [("hold", "hold")] if corner == "FF" else [("setup", "setup"), ("hold", "hold")]
        for name, key in checks:
            try:
                slack = worst_slack(sections, name)
                entry[f"{key}_wns_ps"] = slack
                entry[f"{key}_paths"] = worst_paths(sections, name)
                verdict(f"{corner} {name} slack", slack >= 0.0, f"worst {slack:.2f} ps")
            except ValueError as error:
                verdict(f"{corner} {name} slack", False, str(error))

        if corner == "SS":
            try:
                entry["setup_register_paths"] = worst_paths(sections, "setup register")
                print(f"flat-timing: SS setup between registers alone, worst "
                      f"{entry['setup_register_paths'][0]['slack']:.2f} ps")
            except ValueError as error:
                verdict(f"{corner} register setup", False, str(error))

        for clock in ("clk", "ctrl_clk"):
            try:
                figures = clock_figures(arrivals(sections, clock))
            except ValueError as error:
                verdict(f"{corner} {clock} clock", False, str(error))
                continue
            entry[clock] = figures
            verdict(f"{corner} {clock} insertion", figures["insertion_ps"] <= INSERTION_LIMIT,
                    f"{figures['insertion_ps']:.1f} ps over {figures['registers']} registers, limit {INSERTION_LIMIT:.0f}")
            if clock != "clk":
                continue
            verdict(f"{corner} {clock} block skew", figures["block_skew_ps"] <= BLOCK_SKEW_LIMIT,
                    f"{figures['block_skew_ps']:.1f} ps, limit {BLOCK_SKEW_LIMIT:.0f}")
            tiles = figures["tiles"]
            if len(tiles) != TILE_COUNT:
                verdict(f"{corner} {clock} tile skew", False, f"registers found in {len(tiles)} tiles of {TILE_COUNT}")
                continue
            for tile, figure in tiles.items():
                verdict(f"{corner} {clock} skew {tile}", figure["skew_ps"] <= TILE_SKEW_LIMIT,
                        f"{figure['skew_ps']:.1f} ps ({figure['least_ps']:.1f} to {figure['most_ps']:.1f}), "
                        f"limit {TILE_SKEW_LIMIT:.0f}")
    return results, verdicts


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("netlist")
    spef.add_argument("spef")
    spef.add_argument("out")
    verdict = commands.add_parser("verdict")
    verdict.add_argument("--slow", required=True, help="report of the SS session")
    verdict.add_argument("--fast", required=True, help="report of the FF session")
    verdict.add_argument("--json", required=True)
    arguments = parser.parse_args()

    if arguments.command == "spef":
        rename_spef(arguments.netlist, arguments.spef, arguments.out)
        return 0

    results, verdicts = evaluate({"SS": pathlib.Path(arguments.slow), "FF": pathlib.Path(arguments.fast)})
    results["verdicts"] = [{"check": name, "pass": passed, "figure": text} for name, passed, text in verdicts]
    results["pass"] = bool(verdicts) and all(passed for _, passed, _ in verdicts)
    pathlib.Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.json).write_text(json.dumps(results, indent=1) + "\n")
    for name, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} flat {name}: {text}")
    print(f"flat-timing: {'PASS' if results['pass'] else 'FAIL'}, figures in {arguments.json}")
    return 0 if results["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
