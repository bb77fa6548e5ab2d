# A level without spare settings gets none
if {![info exists settings(spare_cells)]} {
    puts "spares: none asked for"
    return
}

# Value at a share of a sorted list, for a box that leaves out stray cells
proc spare_quantile {values share} {
    lindex $values [expr {int($share * ([llength $values] - 1))}]
}

# KEEP-OUTS
# Macros and blocks, each with the level's halo around it
set halo [expr {[info exists settings(macro_halo)] ? round($settings(macro_halo) * $dbu) : 0}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# GROUPS
# Each group's place comes from the placed cells whose names match its patterns
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spares: the database already holds [$inst getName]" }
}
set spare_groups {}
foreach {group patterns vt counts} $settings(spare_cells) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
        }
    }
    if {![llength $xs]} { error "spares: no placed cell matches group $group ($patterns)" }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Box of the middle 80% in each direction, at least 10 um a side so that the spares and their
    # ties find sites near by
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set least [expr {round(10.0 * $dbu)}]
    lassign [list [spare_quantile $xs 0.1] [spare_quantile $xs 0.9]] x0 x1
    lassign [list [spare_quantile $ys 0.1] [spare_quantile $ys 0.9]] y0 y1
    set grow [expr {max(0, $least - ($x1 - $x0)) / 2}]
    lassign [list [expr {$x0 - $grow}] [expr {$x1 + $grow}]] x0 x1
    set grow [expr {max(0, $least - ($y1 - $y0)) / 2}]
    lassign [list [expr {$y0 - $grow}] [expr {$y1 + $grow}]] y0 y1
    puts [format "spares: group %s, %d cells, centroid (%.1f, %.1f) um, box (%.1f, %.1f) to (%.1f, %.1f) um" \
        $group [llength $xs] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

    # Kinds taken in turn, so that the points nearest the centroid hold one of each
    set order {}
    set total [tcl::mathop::+ {*}[dict values $counts]]
    for {set round 0} {[llength $order] < $total} {incr round} {
        dict for {kind count} $counts {
            if {$round < $count} { lappend order $kind }
        }
    }

    # POINTS
    # The spares spread over the box on a grid of about one point each. Where keep-outs take
    # points, a finer grid is tried and the points nearest the centroid are kept.
    set aspect [expr {double($x1 - $x0) / ($y1 - $y0)}]
    for {set density 1} {$density <= 32} {set density [expr {$density * 2}]} {
        set columns [expr {max(1, round(sqrt($density * $total * $aspect)))}]
        set rows [expr {max(1, int(ceil(double($density * $total) / $columns)))}]
        set points {}
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
            for {set row 0} {$row < $rows} {incr row} {
                set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]
                set clear 1
                foreach area $keep_outs {
                    lassign $area ax0 ay0 ax1 ay1
                    if {$x > $ax0 && $x < $ax1 && $y > $ay0 && $y < $ay1} { set clear 0; break }
                }
                if {$clear} { lappend points [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y] }
            }
        }
        if {[llength $points] >= $total} break
    }
    if {[llength $points] < $total} { error "spares: group $group has room for [llength $points] of $total spares" }
    set points [lrange [lsort -real -index 0 $points] 0 [expr {$total - 1}]]
    lappend spare_groups $group $vt $order $points
}

# SPARES
# Every spare gets a tie cell of its own beside it, so that a later fix frees one spare by
# cutting one short net. Flops and ties keep the master named in the settings, since the
# sequential cells come in RVT only; gates take the group's threshold voltage.
set db [ord::get_db]
set tie_master [$db findMaster [dict get $settings(spare_masters) tie]]
if {$tie_master eq "NULL"} { error "spares: no tie cell [dict get $settings(spare_masters) tie]" }
set held_cells {}
set held_nets {}
set flops 0
set gates 0
foreach {group vt order points} $spare_groups {
    set made [dict create]
    foreach kind $order point $points {
        set master_name [dict get $settings(spare_masters) $kind]
        if {$kind ne "flop"} { regsub {_R$} $master_name _$vt master_name }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name for kind $kind" }

        if {![dict exists $made $kind]} { dict set made $kind {} }
        set name spare_${group}_${kind}_[llength [dict get $made $kind]]
        dict lappend made $kind $master_name
        lassign $point distance x y
        set spare [odb::dbInst_create $block $master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set width [$master getWidth]
        $spare setLocation [expr {$x - $width / 2}] $y
        $tie setLocation [expr {$x + $width / 2}] $y
        $spare setPlacementStatus PLACED
        $tie setPlacementStatus PLACED

        # Inputs low, outputs open
        set low [odb::dbNet_create $block ${name}_low]
        foreach iterm [$tie getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $low }
        }
        foreach iterm [$spare getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { $iterm connect $low }
        }

        # A spare flop under dont_touch stops the tree builder, so flops stay free and only
        # their ties and tie nets are held
        lappend held_cells ${name}_tie
        lappend held_nets ${name}_low
        if {$kind eq "flop"} {
            incr flops
        } else {
            lappend held_cells $name
            incr gates
        }
    }
    dict for {kind masters} $made {
        puts [format "spares: %-6s %-6s %2d %s" $group $kind [llength $masters] [lindex $masters 0]]
    }
}
global_connect

# The resizer leaves held cells and nets as they are. Held only once wired, since a held
# cell's pins can no longer be connected.
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "spares: $gates gates, $flops flops and [expr {$gates + $flops}] ties in [expr {[llength $spare_groups] / 4}] groups"
