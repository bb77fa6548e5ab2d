source flow/setup.tcl
source flow/report.tcl

# CLOCK TREE
# A level with a trunk of its own builds it in its own script, which leaves the branches below
# the trunk's taps to the tree builder
if {[file exists flow/$level/clock_tree.tcl]} {
    source flow/$level/clock_tree.tcl
} else {
    clock_tree_synthesis -buf_list $settings(clock_buffers)
}

# Port budgets count from the tree's mean arrival, so the constraints are read again once it stands
set clock_tree_built 1
if {$wires_first} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
repair_clock_nets
join_fences
detailed_placement
estimate_parasitics -placement
report_clock_tree clock_tree
report_stage clock_tree

# REPAIR
# Setup at the slow corner, then hold at both corners. The hold margin is kept for the top's flat
# timing, which reads hold inside a block a few ps worse than the block alone.
repair_timing -setup
repair_hold
join_fences
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts

# SAVE
write_db $build/cts.odb
write_def $build/cts.def
