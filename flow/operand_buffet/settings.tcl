# SIZES
set settings(channel) 10.0             ;# between tiles, at most 12
set settings(margin) 8.0               ;# die edge to the tiles
set settings(west_margin) 32.0         ;# widened from 8 so the spine bands above and below the macros hold the fill buses
set settings(strap_pitch) 20.0         ;# same-rail pitch of the M7 straps
set settings(bank_channel) 10.0        ;# between the two macros of a bank
set settings(centre_gap) 80.0          ;# least width between banks 1 and 2
set settings(centre_units) {u_mask_store u_drain u_retire u_march_bist}  ;# the March engine drives all eight macros
set settings(centre_density) 0.65      ;# cell area over the centre fence
set settings(bank_gap) 4.0             ;# between neighbouring banks, the two halos alone
set settings(macro_halo) 2.0
set settings(multicast_strip) 24.0     ;# width of each multicast register's strip across the spine

# LAYERS
set settings(signal_layers) M2-M7
set settings(clock_layers) M4-M7

# TEST
set settings(scan_chains) 84                      ;# TOP_SCAN_CHAINS of the RTL package, 72 through the tiles
set settings(scan_domains) {clk 72 11 ctrl_clk 83 1}  ;# clock, first chain, chains

# CONSTRAINTS AND VIEWS
set settings(sdc) constraints/operand_buffet_func.sdc
set settings(macros) {fakeram_256x128}
set settings(blocks) {buffet_tile}

# PLACEMENT
set settings(density) 0.60
set settings(fences_after_placement) drop  ;# the fences shape global placement only
set settings(buffer_inputs) 1
set settings(buffer_outputs) 1
set settings(port_buffer_depth) 4.0       ;# into the margins, half their width
set settings(port_buffer) BUFx2_ASAP7_75t_R

# CLOCK TREE
set settings(clock_wire_layer) M5    ;# estimates of clock wires before routing
set settings(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}  ;# register tree below the trunk
set settings(trunk_buffer) BUFx16f_ASAP7_75t_L    ;# trunk and H-tree nodes
set settings(delay_buffer) BUFx4_ASAP7_75t_L      ;# chain that sets the register tree's latency against the tiles'
set settings(latency_target) -35.0                ;# top's flops against the middle of the tiles' window, estimated: the PE inputs' hold at FF and setup at SS

# REPAIR AND FILL
# Sign-off reads the PE inputs' hold at FF 2 to 12 ps worse than this flow does: its own
# extraction puts the tiles' clock pins later (-6.4 ps against +4.5 ps in one session, read with
# sign-off's parasitics and with this flow's). The margin covers the largest gap with 5 ps to
# spare; at FF only PE input pins and scan hops, which keep their own, lie below it.
set settings(hold_margin) 17.0
set settings(wires_before_constraints) 1  ;# see flow/setup.tcl
# Sign-off read the clock-gate enable from u_mask_store.u_send_port.mask[4] 2.4 ps worse than this
# flow (-1.4 against +1.0 ps at SS). The ECO stage keeps 5 ps on the top's own paths; the PE
# inputs keep 0, since their hold at FF needs all the window they have.
set settings(setup_margin) 5.0
set settings(setup_margin_skip) {pe_rd_valid* pe_rd_offset* pe_rd_shrink* pe_credit*}
set settings(scan_hold_margin) 3.0      ;# scan hops between the top's own flops
set settings(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
