source flow/setup.tcl
source flow/report.tcl

# The database is written ahead of the extraction, which drops the router's patches. The timer
# takes the extracted wires only once they are read back.
proc save_and_extract {} {
    global build platform
    write_db $build/route.odb
    write_def $build/route.def
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/route.spef
    read_spef $build/route.spef
}

# GLOBAL ROUTE
global_route
estimate_parasitics -global_routing
repair_timing -setup
repair_hold
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_cts

# DETAILED ROUTE
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt
save_and_extract
report_stage detailed_route

report_stage route
report_clock_tree route_clock_tree
