# SIZES
set settings(utilization) 0.62         ;# cell area over core, with flops counted as their scan twins
set settings(fill_utilization) 0.36    ;# fill band, with room for the hold buffers of all 256 fill_data bits
set settings(utilization_tolerance) 0.05    ;# placed utilization may differ this much from the target
set settings(aspect) 1.5               ;# height over width
set settings(channel) 10.0             ;# space to the next tile at the top
set settings(strap_pitch) 20.0         ;# same-rail pitch of the top's M7 straps

# LAYERS
set settings(signal_layers) M2-M6
set settings(clock_layers) M4-M6
set settings(pin_layer) M3

# TEST
set settings(scan_chains) 9              ;# TILE_SCAN_CHAINS of the RTL package
set settings(scan_domains) {clk 0 9}     ;# clock, first chain, chains

# CONSTRAINTS AND VIEWS
set settings(sdc) constraints/buffet_tile_func.sdc
set settings(macros) {}
set settings(blocks) {}

# PLACEMENT
set settings(density) 0.70
set settings(fences_after_placement) keep  ;# child columns take in the new cells that stand in them
set settings(buffer_inputs) 1
set settings(buffer_outputs) 0
set settings(port_buffer_depth) 0
set settings(port_buffer) BUFx2_ASAP7_75t_L

# CLOCK TREE
set settings(clock_wire_layer) M5    ;# estimates of clock wires before routing
set settings(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}  ;# LVT: less latency, so less derate on the paths from the ports

# REPAIR AND FILL
set settings(hold_margin) 8.0           ;# the top reads hold inside the tile a few ps worse than the tile alone
set settings(scan_hold_margin) 4.0      ;# scan hops, flop to flop inside the tile's own tree
set settings(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
