# Release 1.3's tile is release 1.2's routed tile with its edge supply shapes moved inside the
# outline, and it keeps the tile's settings and names
source flow/buffet_tile/settings.tcl
set settings(top) buffet_tile

# EDGE SUPPLY
set settings(edge_inset) 0.027           ;# the stacks' M5 pads reach 23 nm each side of their centre
set settings(edge_clearance) 0.050       ;# signal wires this near a new supply shape are routed again
set settings(edge_m1_rail) inside        ;# the edge rows hold tap cells alone
set settings(edge_pad_masters) {TAPCELL_* FILLER*}
