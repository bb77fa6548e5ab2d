# Release 1.3's top is release 1.2's routed respin top with its edge supply shapes moved inside
# the outline, on release 1.3's tile
source flow/operand_buffet_respin/settings.tcl

# EDGE SUPPLY
set settings(edge_inset) 0.027           ;# the stacks' M5 pads reach 23 nm each side of their centre
set settings(edge_clearance) 0.050       ;# signal wires this near a new supply shape are routed again
set settings(edge_m1_rail) keep          ;# the south row is full of cells, whose own rails lie there
set settings(edge_pad_masters) {TAPCELL_* FILLER*}
