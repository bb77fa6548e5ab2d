source flow/setup.tcl
source flow/report.tcl
read_spef $build/route.spef

# Violations of the routed database, counted on the extracted wires
proc count_violations {} {
    list setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

# Hold counts below the level's margin, which the top's flat timing needs inside the tiles
proc hold_short {} {
    global settings
    expr {[sta::worst_slack -min] < $settings(hold_margin)}
}

set before [count_violations]
puts "ECO before: $before, worst hold [format %.1f [sta::worst_slack -min]] ps"

# REPAIR IN PLACE
# Slew and load first, then setup at the slow corner and hold at both. Cells that stay as they
# were are locked while the new and resized ones are legalized, and only the nets whose pins
# changed are routed again.
set repaired 0
if {[tcl::mathop::+ {*}[dict values $before]] > 0 || [hold_short]} {
    set repaired 1
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

    # Each repair runs only on its own kind of miss. repair_design on a clean database still
    # buffers every wire it deems long, and in the top that cost 15 ps of setup on the macro reads.
    global_route -start_incremental
    if {[dict get $before slew] + [dict get $before cap] + [dict get $before fanout] > 0} { repair_design }
    if {[dict get $before setup] > 0} { repair_timing -setup }
    if {[hold_short]} { repair_hold }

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
    file mkdir $build/reports
    detailed_route -output_drc $build/reports/eco_drc.rpt
}

# SAVE
# Ahead of the extraction, which drops the router's patches
write_db $build/eco.odb
write_def $build/eco.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
puts "ECO after: [count_violations], repaired $repaired"
report_stage eco
report_clock_tree eco_clock_tree
