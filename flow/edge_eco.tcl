# The released level's extracted wires, read ahead of its constraints where the level asks for it
set spef_file [file rootname $env(FLOW_START)].spef
source flow/setup.tcl
source flow/report.tcl

set die [$block getDieArea]
set inset [expr {round($settings(edge_inset) * $dbu)}]
set clearance [expr {round($settings(edge_clearance) * $dbu)}]
file mkdir $build/reports
set log [open $build/reports/edge_eco.txt w]
report_stage edge_start

# EDGES
# The grid's followpin rails on the rows at the die edge are centred on the edge, so their V1
# arrays, the M2 rail, and the via stacks up to the M5 straps stand up to 23 nm past the outline,
# which the abstract does not show. Those stacks move inward by the inset, and an own V1 pair
# with an M1 pad ties each one to the M1 rail. The M1 rail moves inside where no cell rail
# lies beside it (settings(edge_m1_rail) inside); where a full row of cells lines the edge, its
# rail is the cells' own, which the kit draws across the row boundary, and it stays.
proc edge_of {box} {
    global die
    if {[$box yMin] < [$die yMin]} { return south }
    if {[$box yMax] > [$die yMax]} { return north }
    if {[$box xMin] < [$die xMin]} { return west }
    if {[$box xMax] > [$die xMax]} { return east }
    return ""
}

proc inward {edge} {
    expr {$edge eq "south" ? 1 : -1}
}

proc edge_y {edge} {
    global die
    expr {$edge eq "south" ? [$die yMin] : [$die yMax]}
}

proc layer {name} {
    global tech
    set found [$tech findLayer $name]
    if {$found eq "NULL" || $found eq ""} { error "edge ECO: no layer $name" }
    return $found
}

# EDGE VIA
# Two V1 cuts at the spacing of the grid's own arrays, in M2 as wide as VIA23's
set edge_via [$block findVia EDGE_V1]
if {$edge_via eq "NULL" || $edge_via eq ""} {
    set edge_via [odb::dbVia_create $block EDGE_V1]
    odb::dbBox_create $edge_via [layer M1] -45 -9 45 9
    odb::dbBox_create $edge_via [layer V1] -27 -9 -9 9
    odb::dbBox_create $edge_via [layer V1] 9 -9 27 9
    odb::dbBox_create $edge_via [layer M2] -50 -9 50 9
}

# REMOVE AND RECORD
set stacks {}
set fills {}
set added {}
set counts [dict create]
proc count {key} {
    global counts
    dict incr counts $key
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set edge [edge_of $sbox]
            if {$edge eq ""} continue
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || $via eq ""} { error "edge ECO: $net_name has a technology via past the $edge edge" }
                set name [$via getName]
                lassign [$sbox getViaXY] x y
                if {$edge ni {south north}} { error "edge ECO: via $name of $net_name past the $edge edge" }
                if {[[$via getBottomLayer] getName] eq "M1"} {
                    count "$net_name $edge rail V1 array removed"
                } else {
                    lappend stacks [list $net_name $swire $edge $x $y $via]
                    count "$net_name $edge stack via $name moved"
                }
                puts $log "$net_name $edge remove via $name at $x $y"
                odb::dbSBox_destroy $sbox
                continue
            }
            set layer_name [[$sbox getTechLayer] getName]
            set type [$sbox getWireShapeType]
            if {$edge ni {south north} && $type ne "STRIPE"} {
                error "edge ECO: $net_name $layer_name $type past the $edge edge"
            }
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            puts $log "$net_name $edge $layer_name $type $box"
            switch -- "$layer_name $type" {
                "M1 FOLLOWPIN" {
                    if {$settings(edge_m1_rail) eq "keep"} {
                        count "$net_name $edge M1 rail kept"
                        continue
                    }
                    set s [inward $edge]
                    set y [edge_y $edge]
                    set width [expr {[$sbox yMax] - [$sbox yMin]}]
                    lassign [lsort -integer [list $y [expr {$y + $s * $width}]]] y0 y1
                    odb::dbSBox_destroy $sbox
                    odb::dbSBox_create $swire [layer M1] [lindex $box 0] $y0 [lindex $box 2] $y1 FOLLOWPIN
                    lappend added [list M1 [lindex $box 0] $y0 [lindex $box 2] $y1]
                    count "$net_name $edge M1 rail moved inside"
                }
                "M2 FOLLOWPIN" {
                    odb::dbSBox_destroy $sbox
                    count "$net_name $edge M2 rail removed"
                }
                "M3 DRCFILL" {
                    lappend fills [list $net_name $swire $edge $box]
                    odb::dbSBox_destroy $sbox
                    count "$net_name $edge M3 fill moved"
                }
                default {
                    if {$type ne "STRIPE"} { error "edge ECO: $net_name $layer_name $type past the $edge edge" }
                    lassign $box x0 y0 x1 y1
                    set x0 [expr {max($x0, [$die xMin])}]
                    set y0 [expr {max($y0, [$die yMin])}]
                    set x1 [expr {min($x1, [$die xMax])}]
                    set y1 [expr {min($y1, [$die yMax])}]
                    odb::dbSBox_destroy $sbox
                    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
                    count "$net_name $edge $layer_name stripe clipped"
                }
            }
        }
    }
}

# EDGE ROW CELLS
# The M1 pads lie over the edge rows, so each must stand over cells without M1 of their own
set edge_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        lappend edge_cells [list [$box xMin] [$box xMax] [$box yMin] [[$inst getMaster] getName] [$inst getName]]
    }
}
set row_span [[lindex [$block getRows] 0] getBBox]
set row_dbu [expr {[$row_span yMax] - [$row_span yMin]}]
proc check_pad_place {edge x0 x1} {
    global edge_cells die settings row_dbu
    set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax] - $row_dbu}]
    foreach cell $edge_cells {
        lassign $cell left right bottom master name
        if {$bottom != $y || $right <= $x0 || $left >= $x1} continue
        set free 0
        foreach pattern $settings(edge_pad_masters) {
            if {[string match $pattern $master]} { set free 1 }
        }
        if {!$free} { error "edge ECO: the M1 pad at $x0..$x1 on the $edge edge lies over $name ($master)" }
    }
}

# NEW STACKS
# Each stack again, the inset inward, with its fill and an M1 pad down to the rail. The V1 pair's
# M2 is that of VIA23, 18 nm across, since the kit wants a V1 cut exactly as wide as its M2 line.
set placed [dict create]
foreach stack $stacks {
    lassign $stack net_name swire edge x y via
    set s [inward $edge]
    set y_new [expr {$y + $s * $inset}]
    odb::dbSBox_create $swire $via $x $y_new STRIPE
    foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        lappend added [list $name [expr {$x + [$box xMin]}] [expr {$y_new + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y_new + [$box yMax]}]]
    }
    if {[dict exists $placed "$net_name $x $y"]} continue
    dict set placed "$net_name $x $y" 1

    odb::dbSBox_create $swire $edge_via $x $y_new STRIPE
    foreach box [$edge_via getBoxes] {
        set name [[$box getTechLayer] getName]
        lappend added [list $name [expr {$x + [$box xMin]}] [expr {$y_new + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y_new + [$box yMax]}]]
    }
    lassign [lsort -integer [list $y [expr {$y_new + $s * 18}]]] y0 y1
    check_pad_place $edge [expr {$x - 45 - 18}] [expr {$x + 45 + 18}]
    odb::dbSBox_create $swire [layer M1] [expr {$x - 45}] $y0 [expr {$x + 45}] $y1 STRIPE
    lappend added [list M1 [expr {$x - 45}] $y0 [expr {$x + 45}] $y1]
    count "stacks placed inside"
}
foreach fill $fills {
    lassign $fill net_name swire edge box
    lassign $box x0 y0 x1 y1
    set shift [expr {[inward $edge] * $inset}]
    odb::dbSBox_create $swire [layer M3] $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] DRCFILL
    lappend added [list M3 $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
}

# SUPPLY PINS
# The grid's pins at the ends of the edge rails follow their rails: on M2 they go with the rail,
# on M1 they move inside with it, and other layers are clipped to the outline
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes {}
        set changed 0
        foreach box [$bpin getBoxes] {
            set layer_object [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set edge [edge_of $box]
            if {$edge eq ""} {
                lappend boxes [list $layer_object $x0 $y0 $x1 $y1]
                continue
            }
            set changed 1
            set layer_name [$layer_object getName]
            if {$layer_name eq "M2" && $edge in {south north}} {
                count "[$bterm getName] $edge M2 pin removed with its rail"
                continue
            }
            if {$layer_name eq "M1" && $edge in {south north} && $settings(edge_m1_rail) eq "inside"} {
                set shift [expr {$edge eq "south" ? [$die yMin] - $y0 : [$die yMax] - $y1}]
                lappend boxes [list $layer_object $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
                count "[$bterm getName] $edge M1 pin moved inside with its rail"
                continue
            }
            lappend boxes [list $layer_object [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
            count "[$bterm getName] $edge $layer_name pin clipped"
        }
        if {!$changed} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        if {![llength $boxes]} continue
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $boxes {
            lassign $shape layer_object x0 y0 x1 y1
            odb::dbBox_create $bpin $layer_object $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus $status
    }
}

dict for {key value} $counts { puts "EDGE $key: $value" }
foreach {key value} $counts { puts $log "EDGE $key: $value" }

# SIGNAL WIRES NEAR THE NEW SHAPES
# Any signal wire or via within the clearance of a new shape on its layer is routed again
proc near {layer_name x0 y0 x1 y1} {
    global added clearance
    foreach shape $added {
        lassign $shape name a0 b0 a1 b1
        if {$name ne $layer_name} continue
        if {$x1 + $clearance > $a0 && $a1 + $clearance > $x0 && $y1 + $clearance > $b0 && $b1 + $clearance > $y0} { return 1 }
    }
    return 0
}
set edge_box [list [expr {[$die xMin]}] [expr {[$die yMin]}] [expr {[$die xMax]}] [expr {[$die yMax]}]]
set reach [expr {$inset + round(0.3 * $dbu)}]
set touched {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set bbox [$wire getBBox]
    if {[$bbox yMin] > [$die yMin] + $reach && [$bbox yMax] < [$die yMax] - $reach} continue
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[near [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} { set hit 1 }
            }
        } elseif {[near [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set hit 1
        }
    }
    if {$hit} { lappend touched $net }
}
puts "EDGE signal nets routed again: [llength $touched]"
puts $log "EDGE signal nets routed again: [llength $touched]"
foreach net $touched { puts $log "  [$net getName]" }
close $log

# ROUTE AGAIN
if {[llength $touched]} {
    global_route -start_incremental
    foreach net $touched { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/edge_drc.rpt
}

# CHECKS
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
