# The wires after the ECO stage, read ahead of the constraints; the same layout is extracted
# again below
set spef_file $env(FLOW_BUILD)/eco.spef
source flow/setup.tcl
source flow/report.tcl

# FILL
# Fillers only: decap cells put in after routing can break the spacing to wires
filler_placement $settings(fill_cells)
global_connect
check_placement

# CHECKS
file mkdir $build/reports
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "supply $net is not connected in one piece" }
}
set antennas [check_antennas -report_file $build/reports/antenna.rpt]
puts "antenna violations: $antennas"
drt::check_drc -output_file $build/reports/final_drc.rpt

# SAVE
# Ahead of the extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
report_clock_tree final_clock_tree
