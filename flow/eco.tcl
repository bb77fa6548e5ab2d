# The routed wires
set spef_file $env(FLOW_BUILD)/route.spef
source flow/setup.tcl
source flow/report.tcl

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

# Setup below the level's margin, where it has one: sign-off reads some of the top's register paths
# a few ps worse than this flow does. Ports named in settings(setup_margin_skip) keep a margin of 0.
proc setup_short {} {
    global settings
    expr {[info exists settings(setup_margin)] && [sta::worst_slack -max] < $settings(setup_margin)}
}
proc repair_setup {} {
    global settings
    if {![info exists settings(setup_margin)]} {
        repair_timing -setup
        return
    }
    set skipped {}
    if {[info exists settings(setup_margin_skip)]} {
        set skipped [get_ports $settings(setup_margin_skip)]
        set_false_path -setup -from $skipped
    }
    repair_timing -setup -setup_margin $settings(setup_margin)
    if {[llength $skipped]} {
        unset_path_exceptions -setup -from $skipped
        repair_timing -setup
    }
}

# Pins past their slew limit, as the checks report them
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators -verbose }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^Pin (\S+) } $line -> pin]} { lappend pins $pin }
    }
    set pins [lsort -unique $pins]
    if {[sta::max_slew_violation_count] > 0 && ![llength $pins]} { error "ECO: no slew violator read from the report" }
    return $pins
}

# A few slew misses are mended by a buffer ahead of the pins that miss, half-way from their
# driver to them. repair_design on a routed top buffers every long wire near the blocks as well:
# for two pins on one net, whose driver had no larger size to take, it once added 2,097 buffers
# and cost the macro reads 89 ps of setup.
proc mend_slew {} {
    global dbu
    set by_net [dict create]
    foreach pin_name [slew_violators] {
        set pin [get_pins $pin_name]
        if {[get_property $pin direction] ne "input"} continue
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin_name
    }
    if {![dict size $by_net]} { error "ECO: no input pin among the slew violators" }
    set count 0
    dict for {net_name pin_names} $by_net {
        set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
        if {[llength $driver] != 1} { error "ECO: net $net_name has [llength $driver] drivers" }
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
        set xs {}
        set ys {}
        foreach pin_name $pin_names {
            lassign [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
        set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin_names] -location [list $x $y] \
            -buffer_name eco_slew_$count -net_name eco_slew_$count
        puts [format "ECO: buffer eco_slew_%d at (%.2f, %.2f) um ahead of %s on %s" $count $x $y $pin_names $net_name]
        incr count
    }
    return $count
}

set before [count_violations]
puts "ECO before: $before, worst hold [format %.1f [sta::worst_slack -min]] ps"

# REPAIR IN PLACE
# Slew and load first, then setup at the slow corner and hold at both. Cells that stay as they
# were are locked while the new and resized ones are legalized, and only the nets whose pins
# changed are routed again.
set repaired 0
if {[tcl::mathop::+ {*}[dict values $before]] > 0 || [hold_short] || [setup_short]} {
    set repaired 1
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

    # Each repair runs only on its own kind of miss. repair_design on a clean database still
    # buffers every wire it deems long, and in the top that cost 15 ps of setup on the macro reads.
    global_route -start_incremental
    set design_misses [expr {[dict get $before slew] + [dict get $before cap] + [dict get $before fanout]}]
    if {$design_misses > 0 && $design_misses == [dict get $before slew] && [llength [slew_violators]] <= 4} {
        mend_slew
        if {[llength [slew_violators]]} { error "ECO: slew misses left after the buffers: [slew_violators]" }
    } elseif {$design_misses > 0} {
        repair_design
    }
    if {[dict get $before setup] > 0 || [setup_short]} { repair_setup }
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
