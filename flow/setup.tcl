# Level, build folder and starting netlist or database come from make
set level $env(FLOW_LEVEL)
set build $env(FLOW_BUILD)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level/settings.tcl

# A level may be a second layout of another level's design, with its own settings
set top [expr {[info exists settings(top)] ? $settings(top) : $level}]
set thresholds [expr {[info exists settings(thresholds)] ? $settings(thresholds) : {RVT R LVT L}}]

# TECHNOLOGY AND CELLS
# A saved database carries its own technology and cell views
set start $env(FLOW_START)
if {[file extension $start] ne ".odb"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach {vt suffix} $thresholds { read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef }
    foreach macro $settings(macros) { read_lef $platform/lef/$macro.lef }
    foreach block $settings(blocks) { read_lef $env(FLOW_ROOT)/$block/views/$block.lef }
}

# TIMING LIBRARIES
# Placement times the slow corner alone. The clock tree and the routing stages add the fast corner
# for hold, and each block view is written in a session with its own corner only, as a session of
# several corners gives every view the slow clock-to-output. The sequential cells come in RVT only.
set corners [expr {[info exists env(FLOW_CORNERS)] ? $env(FLOW_CORNERS) : "slow"}]
array set corner_tag {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
    set tag $corner_tag($corner)
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
    foreach {vt suffix} $thresholds {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} { read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz }
    }
    # The macro has a typical view only, which the constraints derate at every corner
    foreach macro $settings(macros) { read_liberty -corner $corner $lib_dir/$macro.lib }
    foreach block $settings(blocks) { read_liberty -corner $corner $env(FLOW_ROOT)/$block/views/${block}_$tag.lib }
}

# DESIGN
if {[file extension $start] eq ".odb"} {
    read_db $start
    set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
} else {
    read_verilog $start
    link_design $top
}
proc set_wire_values {} {
    global platform settings
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops a drop analysis of the top's straps.
    # These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Clock wires are estimated on the layer that carries most of them, in place of the platform's
    # 51 ohm/um, which stands for no real layer
    set_wire_rc -clock -layer $settings(clock_wire_layer)
}

# Behind the clock tree the port budgets count from its mean arrival, so the constraints are
# read with the tree marked as built and the clocks propagated. The constraints pick their
# reference register as they are read, from the wires known then. A level with
# settings(wires_before_constraints) reads a stage's extracted wires (spef_file), or the
# placement's estimate, ahead of them: picked before any wire was known, the top's reference
# stood 5.6 ps off sign-off's at FF. A level without it reads them after, as its signed-off
# layout was built.
set clock_tree_built [expr {[file rootname [file tail $start]] in {cts route eco final}}]
set wires_first [expr {[info exists settings(wires_before_constraints)] && $settings(wires_before_constraints)}]
# A stage may name other constraints before it sources this file
if {![info exists sdc_file]} { set sdc_file $settings(sdc) }
if {$wires_first} {
    set_wire_values
    if {[info exists spef_file]} {
        read_spef $spef_file
    } elseif {$clock_tree_built} {
        estimate_parasitics -placement
    }
}
read_sdc $sdc_file
if {$clock_tree_built} { set_propagated_clock [all_clocks] }
if {!$wires_first} {
    set_wire_values
    if {[info exists spef_file]} { read_spef $spef_file }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*x4_ASAP7* ICG*}
if {[info exists settings(dont_use)]} { set_dont_use $settings(dont_use) }

# Names and sizes shared by the stages
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# New cells from repair and the clock tree belong to no group. Each one that stands inside a fence
# joins it before legalizing, which would else push it out of the fence, far from its net.
proc join_fences {} {
    global block
    set fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] { lappend fences [list $group $box] }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {![llength $fences] || [$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        foreach fence $fences {
            lassign $fence group box
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "fences: $joined new cells joined"
}

# Hold repair in two passes. The scan hops (QN to the next SI, a few ps of hold slack each)
# take their own smaller margin first, then every other endpoint the full margin with the
# hops set aside. At the full margin nearly every hop took a buffer: 4,114 in the tile.
# Ports named in settings(hold_margin_skip) keep the smaller margin too.
proc repair_hold {} {
    global settings
    repair_timing -hold -hold_margin $settings(scan_hold_margin)
    set hops [get_pins -hierarchical */SI]
    set_false_path -hold -to $hops
    set skipped {}
    if {[info exists settings(hold_margin_skip)]} {
        set skipped [get_ports $settings(hold_margin_skip)]
        set_false_path -hold -from $skipped
    }
    repair_timing -hold -hold_margin $settings(hold_margin)
    unset_path_exceptions -hold -to $hops
    if {[llength $skipped]} { unset_path_exceptions -hold -from $skipped }
}

# The buffer that buffer_ports put between a port and its logic, or NULL
proc port_buffer_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return NULL }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return NULL }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
    return $inst
}

# Moves each port buffer to the given depth inside the die edge of its pin, level with the pin,
# and legalizes it there. A port that drives or reads logic without a buffer of its own is an error.
proc place_port_buffers {depth} {
    global block dbu
    set die [$block getDieArea]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set moved 0
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        set inst [port_buffer_of $bterm]
        if {$inst eq "NULL"} { lappend missing [$bterm getName]; continue }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inset [expr {round($depth * $dbu)}]
        set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
            [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        switch $edge {
            west  { set x [expr {[$die xMin] + $inset}] }
            east  { set x [expr {[$die xMax] - $inset}] }
            south { set y [expr {[$die yMin] + $inset}] }
            north { set y [expr {[$die yMax] - $inset}] }
        }
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$x - $width / 2}] $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    if {[llength $missing]} { error "ports without a buffer of their own: [lrange $missing 0 9] ([llength $missing] in all)" }
    puts "port buffers: $moved moved beside their pins"
}
