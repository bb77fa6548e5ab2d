# The ECO stage of a level that sets settings(hold_branch_ports): the stage's repair as every
# level has it, then the hold repair on branches (flow/hold_branches.tcl) on the routed result,
# legalized and routed again like the repair, and saved in place of the stage's database
source flow/eco.tcl
source flow/hold_branches.tcl
source flow/hold_vt.tcl

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
set added_vt [expr {[info exists settings(hold_vt)] && $settings(hold_vt) ? [hold_vt] : 0}]
set added [hold_branches $settings(hold_branch_margin)]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_branches_drc.rpt

write_db $build/eco.odb
write_def $build/eco.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
puts "HOLD_BRANCHES: $added buffers added, HOLD_VT: $added_vt"
puts "ECO after branches: [count_violations]"
report_stage eco
report_clock_tree eco_clock_tree
