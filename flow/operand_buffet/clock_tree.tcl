proc microns {value} { global dbu; expr {$value / double($dbu)} }

# Buffer of the designed tree at a point given in microns, driving a new net named after it.
# A net may not share its instance's name, which a Verilog netlist cannot hold.
proc trunk_buffer {name master x y input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set cell_width [microns [[$inst getMaster] getWidth]]
    $inst setOrient R0
    $inst setLocation [expr {round(($x - $cell_width / 2) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Midpoint of a pin's shape, in microns
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest x to a given one that no macro (with its halo) covers
proc clear_of_macros {x} {
    global macro_spans
    set best $x
    foreach span $macro_spans {
        lassign $span x0 x1
        if {$x > $x0 && $x < $x1} {
            set best [expr {$x - $x0 < $x1 - $x ? $x0 - 1.0 : $x1 + 1.0}]
        }
    }
    return $best
}

# GEOMETRY
set clock_net [$block findNet clk]
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [microns [$port_box xMin]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set die [$block getDieArea]
set side [microns [$die xMax]]
set centre_y [expr {$side / 2}]

set tiles {}
set macro_pins {}
set macro_spans {}
set macro_bottom $side
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] in $settings(blocks)} {
        lappend tiles $iterm
    } else {
        lappend macro_pins $iterm
        set box [$inst getBBox]
        lappend macro_spans [list [expr {[microns [$box xMin]] - $settings(macro_halo)}] [expr {[microns [$box xMax]] + $settings(macro_halo)}]]
        set macro_bottom [expr {min($macro_bottom, [microns [$box yMin]])}]
    }
}
# The band between the south tiles' clock pins and the macros carries the trunk's east run
set band_y [expr {($macro_bottom + [tcl::mathfunc::min {*}[lmap iterm $tiles { lindex [pin_centre $iterm] 1 }]]) / 2}]

# Tile columns, west to east, each with the clock pins of its north and south tile
set columns {}
foreach iterm $tiles {
    lassign [pin_centre $iterm] x y
    dict lappend columns [format %.1f $x] $iterm
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4} { error "expected 4 tile columns, found [llength $column_x]" }

# SINKS
# The SRAMs and the tiles leave the register net. The SRAMs get clock buffers of their own once
# the register tree stands, since the tree builder would put them on a tree of their own, clocked
# well ahead of the flops around them. The tiles hang on the H-tree.
# The registers' net takes a name of its own and the port keeps a new net named after it, since
# a netlist joins a port to the net of its name: a register net still called clk would then be
# driven by the port and the register root at once.
foreach iterm [concat $tiles $macro_pins] { $iterm disconnect }
$port disconnect
$clock_net rename clk_registers
set port_net [odb::dbNet_create $block clk]
$port connect $port_net
$port_net setSigType CLOCK

# NODES
# Column nodes first, then each half's node midway between its two columns in the band under
# the macros, and the centre node midway between the halves on the spine's centre line, so that
# the branches of each level have the same length
set node_x {}
foreach x $column_x { lappend node_x [clear_of_macros $x] }
set half_x(west) [expr {([lindex $node_x 0] + [lindex $node_x 1]) / 2}]
set half_x(east) [expr {([lindex $node_x 2] + [lindex $node_x 3]) / 2}]
# A level may move the centre node off the middle, to even out the routed halves, whose columns
# stand at different spans
set centre_shift [expr {[info exists settings(centre_shift)] ? $settings(centre_shift) : 0.0}]
set centre_x [clear_of_macros [expr {($half_x(west) + $half_x(east)) / 2 + $centre_shift}]]

# REGISTER TREE
# The registers get their tree first, from a root at the centre node that the port drives for
# now, so that the tree builder balances the gated branches against the rest. Whatever it puts
# between the port and the root then makes way for the trunk.
set master $settings(trunk_buffer)
set register_root [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_register_root]
$register_root setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
$register_root setPlacementStatus PLACED
[$register_root findITerm A] connect $port_net
[$register_root findITerm Y] connect $clock_net
detailed_placement
set_dont_touch [get_cells clk_register_root]
clock_tree_synthesis -buf_list $settings(clock_buffers)
unset_dont_touch [get_cells clk_register_root]

set root_input [$register_root findITerm A]
set net [$root_input getNet]
$root_input disconnect
while {$net ne $port_net} {
    set driver [[$net getFirstOutput] getInst]
    set net [[$driver findITerm A] getNet]
    set wire [[$driver findITerm Y] getNet]
    puts "taken out ahead of the register root: [$driver getName]"
    odb::dbInst_destroy $driver
    if {[llength [$wire getITerms]] == 0} { odb::dbNet_destroy $wire }
}

# TRUNK
# From the pin at the southwest corner north through the west margin, east along the band, and
# up to the centre node
set west_x [expr {$settings(west_margin) / 2}]
set trunk_points [list [list [expr {$port_x + 4.0}] $port_y] [list $west_x $band_y] \
    [list [expr {($west_x + $centre_x) / 2}] $band_y] [list $centre_x $centre_y]]
set net $port_net
set trunk_names {}
set trunk_nets {}
foreach point $trunk_points {
    lassign $point x y
    set name clk_trunk_[llength $trunk_names]
    set net [trunk_buffer $name $master $x $y $net]
    lappend trunk_names $name
    lappend trunk_nets $net
    puts [format "clock %s at (%.1f, %.1f)" $name $x $y]
}
set centre_net $net

# H-TREE
# Centre node to the half nodes, each half node to its two column nodes, and each column node
# to the clock pins of its north and south tile
foreach half {west east} first {0 2} {
    set name clk_half_$half
    set half_net [trunk_buffer $name $master $half_x($half) $band_y $centre_net]
    lappend trunk_names $name
    lappend trunk_nets $half_net
    puts [format "clock %s at (%.1f, %.1f)" $name $half_x($half) $band_y]
    foreach index [list $first [expr {$first + 1}]] {
        set name clk_column_$index
        set column_net [trunk_buffer $name $master [lindex $node_x $index] $centre_y $half_net]
        lappend trunk_names $name
        lappend trunk_nets $column_net
        foreach iterm [dict get $columns [format %.1f [lindex $column_x $index]]] { $iterm connect $column_net }
        puts [format "clock %s at (%.1f, %.1f)" $name [lindex $node_x $index] $centre_y]
    }
}

# Trunk and H-tree cells keep their places and sizes, and their nets a wide rule
detailed_placement
foreach name $trunk_names { [$block findInst $name] setPlacementStatus LOCKED }
set_dont_touch [concat [get_cells $trunk_names] [get_nets [concat clk [lmap name $trunk_names { string cat $name _out }]]]]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat $port_net $trunk_nets] { assign_ndr -ndr clock_trunk -net [$net getName] }

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest
# leaf of the ungated register tree, so it is clocked with the flops of that leaf. Hung on the
# leaf itself, its 25 fF pin slowed the edge there to 170 ps.
proc on_register_tree {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return 0 }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[$inst getName] eq "clk_register_root"} { return 1 }
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Y"} continue
    set flops 0
    foreach sink [$net getITerms] {
        if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops && [on_register_tree [$driver getInst]]} { lappend leaves [$driver getInst] }
}
puts "register tree: [llength $leaves] buffers drive flops"
foreach iterm $macro_pins {
    lassign [pin_centre $iterm] x y
    set best ""
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    set index [lsearch $macro_pins $iterm]
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] clk_sram_$index]
    set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1.0 : -1.0}]
    $buffer setLocation [expr {round(($x + $side * ($settings(macro_halo) + 1.0)) * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set output [odb::dbNet_create $block clk_sram_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    puts [format "%s clock beside it, fed as %s, %.1f um away" [[$iterm getInst] getName] [$best getName] $best_distance]
}
detailed_placement

# LATENCY BALANCE
# The tiles' flops sit behind the tile's own tree, which its view gives as the clock tree path.
# A chain of buffers ahead of the register root sets the mean of the top's flops against the
# middle of the tiles' window. It takes buffers until one more would leave the top's flops
# further from the target than they are. The views give each tile's tree at a sharp edge, about
# 45 ps short of its routed latency, so that middle lies early. Set on it (r15), the top's flops
# came out 56 ps ahead of the tiles' flops, and the PE inputs, which pass the top through buffers
# only, missed hold at FF by 14 ps. The target sets the top's flops later than that middle.
estimate_parasitics -placement
proc latency_gap {} {
    lassign [block_latency] block_least block_most
    lassign [register_latency clk] least mean most
    expr {($block_least + $block_most) / 2 - $mean}
}
proc delay_buffer {index input} {
    global block settings
    set root [$block findInst clk_register_root]
    set output [odb::dbNet_create $block clk_delay_${index}_out]
    $output setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $settings(delay_buffer)] clk_delay_$index]
    $inst setLocation [[$root getBBox] xMin] [expr {[[$root getBBox] yMin] + ($index + 1) * round($::row_height * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    [$root findITerm A] disconnect
    [$root findITerm A] connect $output
    return $output
}
unset_dont_touch [get_nets [$centre_net getName]]
[$register_root findITerm A] connect $centre_net
estimate_parasitics -placement
set gap [expr {[latency_gap] - $settings(latency_target)}]
puts [format "latency gap before the chain: %.1f ps to the target" $gap]

# One buffer at a time, while another one brings the gap nearer to the target
set chain {}
set net $centre_net
set step 0.0
# A level may give its chain outright, as measured on its routed layout, in place of the estimate
if {[info exists settings(delay_chain)]} {
    foreach name $settings(delay_chain) {
        set index [llength $chain]
        set net [delay_buffer $index $net]
        [$block findInst clk_delay_$index] swapMaster [[ord::get_db] findMaster $name]
        lappend chain clk_delay_$index
    }
    estimate_parasitics -placement
    set gap [expr {[latency_gap] - $settings(latency_target)}]
    puts [format "delay chain: %d buffers as given, %.1f ps to the target" [llength $chain] $gap]
}
while {![info exists settings(delay_chain)] && $gap > $step / 2 && [llength $chain] < 12} {
    set index [llength $chain]
    set net [delay_buffer $index $net]
    lappend chain clk_delay_$index
    estimate_parasitics -placement
    set left [expr {[latency_gap] - $settings(latency_target)}]
    set step [expr {$gap - $left}]
    set gap $left
    puts [format "delay chain: %d buffers, the last %.1f ps, %.1f ps to the target" [llength $chain] $step $gap]
}

# The last buffer of the chain takes the size or threshold, among the trim masters, that lands
# nearest the target, since one whole buffer is a step of about 25 ps
if {[info exists settings(delay_trim_buffers)] && ![info exists settings(delay_chain)] && [llength $chain]} {
    set last [$block findInst [lindex $chain end]]
    set best [[$last getMaster] getName]
    set best_gap $gap
    foreach name $settings(delay_trim_buffers) {
        $last swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set left [expr {[latency_gap] - $settings(latency_target)}]
        puts [format "delay chain trim: %s %.1f ps to the target" $name $left]
        if {abs($left) < abs($best_gap)} { set best $name; set best_gap $left }
    }
    $last swapMaster [[ord::get_db] findMaster $best]
    set gap $best_gap
    puts [format "delay chain trim: %s kept, %.1f ps to the target" $best $gap]
}
detailed_placement
foreach name $chain { [$block findInst $name] setPlacementStatus LOCKED }
set_dont_touch [get_nets [$centre_net getName]]
set_dont_touch [get_cells [concat clk_register_root $chain]]
estimate_parasitics -placement
puts [format "latency gap after the chain: %.1f ps" [latency_gap]]
