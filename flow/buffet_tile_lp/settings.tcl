# Release 1.4's tile: the RTL with the fill word gated per group of entries, placed and routed
# again with the tile's floorplan, grid and stage settings, and its rows kept off the north and
# south edges
source flow/buffet_tile/settings.tcl
set settings(top) buffet_tile

# OUTLINE
set settings(edge_row_inset) 1          ;# rows kept one row height inside the north and south edges

# REPAIR
# Hold on the PE inputs' short branches after the ECO stage's repair. The tile's PE inputs may come
# 45 ps early, and hold buffers at the pins cost the decode paths behind them their setup.
set settings(hold_branch_ports) {pe_rd_valid* pe_rd_offset* pe_rd_shrink* pe_credit*}
set settings(hold_branch_buffer) BUFx2_ASAP7_75t_R
set settings(hold_branch_margin) 4.0
