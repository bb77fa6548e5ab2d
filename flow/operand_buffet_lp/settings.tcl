# The top of releases 1.4 and 1.5: the patched RTL around release 1.4's tiles, placed and routed
# again with the respin's floorplan, grid, clock tree and spare cells, and its rows kept off the
# north and south edges
source flow/operand_buffet_respin/settings.tcl

# OUTLINE
set settings(edge_row_inset) 1          ;# rows kept one row height inside the north and south edges

# CLOCK
# Release 1.4's tile pads its PE inputs' hold in SLVT, and the tree built around its views came
# out later at the top's registers (registers at FF 306 ps mean against 290 on the first layout,
# the tiles' clock pins 179 against 190, flow extraction). With the respin's six buffers ahead of
# the register root, the PE inputs kept 50 ps of hold at FF and missed setup at SS by 8 ps.
# Five buffers move the top's registers 12.5 ps earlier at FF and 22 ps at SS.
set settings(delay_chain) [lrepeat 5 BUFx4_ASAP7_75t_SL]
