"""Lists the top's wires that come within 20 nm of a tile's shapes beyond the tile's outline.

A probe, not a check: it judges no rule and passes nothing. The tile's GDS has via pads that reach
past its outline, which its abstract clips off, so the top's router cannot see them. Run with the
KLayout Python module on a top's merged GDS:

    $PYTHON_EXE scripts/tile_edge_probe.py build/flow/operand_buffet_respin/final.gds 30

The second argument is the GDS layer (20 M2, 30 M3, 40 M4; datatype 0).
"""
import sys

import klayout.db as db

TILE = "buffet_tile"
TILE_SIZE_UM = (69.984, 105.03)
NEAR_UM = 0.020

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
layer = layout.find_layer(int(sys.argv[2]), 0)
if layer is None:
    sys.exit(f"tile edge probe: no layer {sys.argv[2]}/0 in {sys.argv[1]}")
tile = layout.cell(TILE)
if tile is None:
    sys.exit(f"tile edge probe: no cell {TILE} in {sys.argv[1]}")

outline = db.DBox(0, 0, *TILE_SIZE_UM).to_itype(layout.dbu)
tile_shapes = db.Region(tile.begin_shapes_rec(layer))
beyond = tile_shapes - db.Region(outline)

placed_shapes = db.Region()
placed_beyond = db.Region()
placed = 0
for inst in top.each_inst():
    if inst.cell.name == TILE:
        placed += 1
        placed_shapes.insert(tile_shapes.transformed(inst.cplx_trans))
        placed_beyond.insert(beyond.transformed(inst.cplx_trans))
if placed == 0:
    sys.exit("tile edge probe: no placed tile")

own = db.Region(top.begin_shapes_rec(layer)) - placed_shapes
near = own.interacting(placed_beyond.sized(int(round(NEAR_UM / layout.dbu))))
close = near - own.interacting(placed_beyond)
print(f"tiles {placed}, tile shapes beyond the outlines {placed_beyond.merged().count()}, "
      f"top pieces within {NEAR_UM * 1000:.0f} nm and not touching them {close.count()}")
for piece in close.each():
    print("  top piece", piece.bbox().to_dtype(layout.dbu))
    for pad in placed_beyond.interacting(db.Region(piece).sized(int(round(NEAR_UM / layout.dbu)))).each():
        print("    tile shape", pad.bbox().to_dtype(layout.dbu))
