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
set settings(hold_branch_buffer) BUFx2_ASAP7_75t_SL
set settings(hold_branch_delay) 8.3     ;# ps at FF, and 2.1 times that at SS (release 1.4's ECO stage)
set settings(hold_branch_ratio) 2.1
set settings(hold_branch_margin) 14.0   ;# ps of hold beyond the 45 ps early budget, at each PE input

# HOLD DELAY IN SLVT ON THE PE INPUTS
# The top's PE window is its setup at SS against its hold at FF. An RVT cell takes about 2.4 to
# 2.65 times at SS what it takes at FF (derates included), an SLVT cell about 2.1. The ECO stage
# swaps the logic behind the PE inputs and the hold buffers at them to SLVT (flow/hold_vt.tcl),
# pads each PE input while its setup allows, and the short branches for the rest. SLVT is read
# for that alone: the other stages keep to RVT and LVT.
set settings(thresholds) {RVT R LVT L SLVT SL}
set settings(dont_use) {*_ASAP7_75t_SL}
lappend settings(fill_cells) FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
set settings(hold_vt) 1
set settings(hold_vt_setup_floor) 10.0  ;# ps of setup at SS that a PE input keeps when padded
set settings(hold_branch_setup_floor) 6.0 ;# and a branch, where the rest of its padding goes
