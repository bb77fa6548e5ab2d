#!/usr/bin/env python3
"""Share of a die that the union of sign-off's drawn DRC windows covers.

Each run folder of the drc check holds one GDS clip a window (drc/windowN.gds). Long shapes,
such as straps, keep their whole length in a clip, so a window is taken as the median, over the
clip's layers, of each layer's extent. Runs must be of one level; the die comes from that level's DEF.
"""
import argparse
import pathlib
import re
import sys

import klayout.db as db


def die_box(def_file):
    text = pathlib.Path(def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"drc coverage: no units or die area in {def_file}")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return db.DBox(x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("runs", nargs="+", help="run folders of the drc check")
    args = parser.parse_args()

    die = die_box(args.def_file)
    grid = 0.001
    union = db.Region()
    for run in args.runs:
        clips = sorted(pathlib.Path(run, "drc").glob("window*.gds"))
        if not clips:
            sys.exit(f"drc coverage: {run} holds no window")
        for clip in clips:
            layout = db.Layout()
            layout.read(str(clip))
            top = layout.top_cell()
            boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()] if top else []
            boxes = [box for box in boxes if not box.empty()]
            if not boxes:
                sys.exit(f"drc coverage: {clip} is empty")
            median = lambda values: sorted(values)[len(values) // 2]
            box = db.DBox(median([b.left for b in boxes]), median([b.bottom for b in boxes]),
                          median([b.right for b in boxes]), median([b.top for b in boxes])) & die
            union.insert(db.Box(round(box.left / grid), round(box.bottom / grid), round(box.right / grid),
                                round(box.top / grid)))
        covered = union.merged().area() * grid * grid
        print(f"{run}: {len(clips)} windows, union so far {covered:.1f} um2, "
              f"{100 * covered / die.area():.1f}% of the die")
    covered = union.merged().area() * grid * grid
    print(f"DRC COVERAGE {100 * covered / die.area():.1f}% of the die ({covered:.1f} of {die.area():.1f} um2) "
          f"over {len(args.runs)} runs")


if __name__ == "__main__":
    main()
