# Release 1.4's top: release 1.1's RTL around release 1.4's tiles, placed and routed again with
# the respin's floorplan, grid, clock tree and spare cells, and its rows kept off the north and
# south edges
source flow/operand_buffet_respin/settings.tcl

# OUTLINE
set settings(edge_row_inset) 1          ;# rows kept one row height inside the north and south edges
