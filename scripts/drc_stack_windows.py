"""Which edge via stacks of a layout the sign-off DRC runs drew into their windows.

A listing, not a check. It reads the edge stacks (VIA45 within 0.1 um of the south or north die
edge) from the layout's DEF and, for each run folder given, the window files of its drc check,
and says which windows hold each stack's V4 cuts and which markers lie within 1 um of a stack.
Run with the KLayout Python module:

    $PYTHON_EXE scripts/drc_stack_windows.py build/flow/buffet_tile_edge/final.def build/signoff/buffet_tile_edge ...
"""
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

V4 = (45, 0)
EDGE_UM = 0.1
NEAR_UM = 1.0
PROBE_UM = 0.05


def read_stacks(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    stacks = set()
    for x, y in re.findall(r"\( (-?\d+) (-?\d+) \) VIA45\w*", special):
        x, y = int(x) / units, int(y) / units
        if y - die[1] < EDGE_UM or die[3] - y < EDGE_UM:
            stacks.add((x, y, "south" if y - die[1] < EDGE_UM else "north"))
    if not stacks:
        sys.exit(f"drc stack windows: no edge stack in {def_path}")
    return sorted(stacks, key=lambda stack: (stack[2], stack[0]))


def read_markers(folder):
    path = Path(folder) / "drc" / "violations.txt"
    if not path.exists():
        sys.exit(f"drc stack windows: {path} is missing")
    markers = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"drc stack windows: {path}: line not understood: {line}")
        markers.append((fields[0], *map(float, fields[1:])))
    return markers


def main():
    stacks = read_stacks(sys.argv[1])
    held = {stack: [] for stack in stacks}
    near = Counter()
    for folder in sys.argv[2:]:
        windows = sorted((Path(folder) / "drc").glob("window*.gds"))
        if not windows:
            sys.exit(f"drc stack windows: no window files in {folder}/drc")
        for window in windows:
            layout = db.Layout()
            layout.read(str(window))
            layer = layout.find_layer(*V4)
            if layer is None:
                continue
            cuts = db.Region(layout.top_cell().begin_shapes_rec(layer))
            for stack in stacks:
                x, y, _ = stack
                probe = db.DBox(x - PROBE_UM, y - PROBE_UM, x + PROBE_UM, y + PROBE_UM).to_itype(layout.dbu)
                if not cuts.interacting(db.Region(probe)).is_empty():
                    held[stack].append(f"{Path(folder).name}/{window.stem}")
        for rule, x0, y0, x1, y1 in read_markers(folder):
            for x, y, _ in stacks:
                if x0 - NEAR_UM <= x <= x1 + NEAR_UM and y0 - NEAR_UM <= y <= y1 + NEAR_UM:
                    near[(Path(folder).name, rule)] += 1
                    break

    # LISTING
    for stack in stacks:
        x, y, edge = stack
        places = ", ".join(held[stack]) or "no window"
        print(f"stack {edge} x {x:.3f} y {y:.3f}: {places}")
    for edge in ("south", "north"):
        on_edge = [stack for stack in stacks if stack[2] == edge]
        if on_edge:
            drawn = sum(1 for stack in on_edge if held[stack])
            print(f"{edge} stacks held by a window of these runs: {drawn} of {len(on_edge)}")
    for folder in sys.argv[2:]:
        name = Path(folder).name
        rules = {rule: count for (run, rule), count in near.items() if run == name}
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "none"
        print(f"markers within {NEAR_UM:g} um of a stack in {name}: {listed}")


if __name__ == "__main__":
    main()
