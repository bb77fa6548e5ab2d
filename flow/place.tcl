source flow/setup.tcl
source flow/report.tcl
source flow/pins.tcl

# GLOBAL PLACEMENT
# Timing weights the nets, but the netlist stays as it is until the cells have spread.
# Buffers put in while the cells are still heaped were legalized up to 110 um from their
# nets at the top, so the trees are built once, on the final places.
global_placement -timing_driven -routability_driven -density $settings(density) \
    -keep_resize_below_overflow 0
estimate_parasitics -placement
report_stage global_place

# FENCES
# Where the fences only shape global placement, they go before repair
if {$settings(fences_after_placement) eq "drop"} {
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# SPARE CELLS
# After the chains, so that no spare flop joins one
source flow/spare_cells.tcl

# PORT BUFFERS
# buffer_ports gives each input but the clocks, and each output where the level asks for it, a
# buffer that repair may size but never takes out, as it does buffers put in by hand. In the
# tile, hold repair had left 18 inputs wired straight into logic.
set directions {}
if {$settings(buffer_inputs)} { lappend directions -inputs }
if {$settings(buffer_outputs)} { lappend directions -outputs }
if {[llength $directions]} { buffer_ports {*}$directions -buffer_cell $settings(port_buffer) }

# Where the level asks for it, each port buffer then moves into the margin beside its pin, which
# the legalizer would otherwise leave wherever the placer had put the port's first load
if {$settings(port_buffer_depth) > 0} { place_port_buffers $settings(port_buffer_depth) }

# ELECTRICAL REPAIR
# Buffer trees for the reset, the scan enable and the select fan-outs, and slew and load limits
repair_design
join_fences
detailed_placement
estimate_parasitics -placement
report_stage repair_design

# TIMING REPAIR
repair_timing -setup
join_fences
detailed_placement
check_placement
estimate_parasitics -placement
report_stage place

# SAVE
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
