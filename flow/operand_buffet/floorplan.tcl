source flow/setup.tcl
source flow/pins.tcl

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# Fences the cells whose names match a pattern into boxes given in microns
proc fence {name boxes pattern} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { $group addInst $inst; incr members }
    }
    return $members
}

# SIZES
# The tile step is a whole number of strap pitches, so each tile sees the M7 straps at the
# same offsets. Channels take what the step leaves beside the tile.
set tile_master [[ord::get_db] findMaster buffet_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set pitch $settings(strap_pitch)
set tile_step [expr {ceil(($tile_width + $settings(channel)) / $pitch) * $pitch}]
set channel [expr {$tile_step - $tile_width}]
set margin $settings(margin)
set west $settings(west_margin)
set side [expr {$west + 4 * $tile_width + 3 * $channel + $margin}]
set spine [expr {$side - 2 * $tile_height - 2 * $margin}]
puts "die $side x $side um, tile $tile_width x $tile_height um, channel [format %.3f $channel] um, spine [format %.3f $spine] um"

set rows [expr {int($side / $row_height)}]
set sites [expr {int($side / $site_width)}]
# A later layout keeps its rows off the north and south edges, as the rails on an edge row lie
# half past the die
if {[info exists settings(edge_row_inset)] && $settings(edge_row_inset) > 0} {
    set inset [expr {$settings(edge_row_inset) * $row_height}]
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $side $side] \
        -core_area [list 0 $inset [expr {$sites * $site_width}] [expr {($rows - $settings(edge_row_inset)) * $row_height}]]
} else {
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $side $side] \
        -core_area [list 0 0 [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)

# TILES
# North row at R0 with the PE edge north, south row mirrored so its PE edge faces south
# Each tile's x is snapped to the M3 pitch, so its pins, which stand on the tile's own tracks,
# stand on the top's too. The straps then meet the tiles within 36 nm of the same offsets.
set m3_pitch [lindex [tracks [[ord::get_db_tech] findLayer M3] X] 1]
for {set column 0} {$column < 4} {incr column} {
    set x [snap [expr {$west + $column * $tile_step}] $m3_pitch]
    place_macro -macro_name u_tile_$column -location [list $x [expr {$side - $margin - $tile_height}]] -orientation R0 -exact
    place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x $margin] -orientation MX -exact
    set tile_x($column) $x
}

# MACROS
# Bank b holds macro 2b (bits 127:0) and 2b+1 (bits 255:128). The two face each other across
# a channel for the bank's input registers and hold buffers: the west one mirrored (MY) so its
# pins face east, the east one at R0. Banks 0 and 1 sit west of the centre, 2 and 3 east of it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {
    regexp {(\d+)[./]u_macro$} [$a getName] -> first
    regexp {(\d+)[./]u_macro$} [$b getName] -> second
    expr {$first - $second}
}}} [lmap inst $macros { set inst }]]
if {[llength $macros] != 8} { error "expected 8 fakeram_256x128 macros, found [llength $macros]" }
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $settings(bank_channel)}]
set centre [expr {$side / 2}]

# The drain, mask store and retire take a fence at the centre, wide enough for their cells
# (flops at their scan twins' area) at the centre density
set centre_area 0.0
set centre_pattern "^([join $settings(centre_units) |])\\."
foreach inst [$block getInsts] {
    if {![regexp $centre_pattern [$inst getName]]} continue
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.)$} [$master getName] -> size suffix]} {
        set master [[ord::get_db] findMaster SDFH$size$suffix]
    }
    set centre_area [expr {$centre_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set halo $settings(macro_halo)
set centre_gap [expr {max($settings(centre_gap), $centre_area / $settings(centre_density) / ($spine - 2 * $halo) + 2 * $halo)}]
puts "centre fence: [format %.1f $centre_area] um2 of cells, gap [format %.2f $centre_gap] um"
set bank_left(1) [expr {$centre - $centre_gap / 2 - $pair_width}]
set bank_left(0) [expr {$bank_left(1) - $settings(bank_gap) - $pair_width}]
set bank_left(2) [expr {$centre + $centre_gap / 2}]
if {$bank_left(0) < $west + 10.0} { error "the banks do not fit the spine: widen the west margin" }
set bank_left(3) [expr {$bank_left(2) + $pair_width + $settings(bank_gap)}]
# Macro pins sit on M4 tracks when the origin is a multiple of 2.16 um in y (M4 pitch and row height)
set macro_y [snap [expr {$centre - $macro_height / 2}] 2.16]
for {set bank 0} {$bank < 4} {incr bank} {
    set west_x [snap $bank_left($bank) 0.432]
    set east_x [snap [expr {$bank_left($bank) + $macro_width + $settings(bank_channel)}] 0.432]
    place_macro -macro_name [[lindex $macros [expr {2 * $bank}]] getName] -location [list $west_x $macro_y] -orientation MY -exact
    place_macro -macro_name [[lindex $macros [expr {2 * $bank + 1}]] getName] -location [list $east_x $macro_y] -orientation R0 -exact
    set bank_channel($bank) [list [expr {$west_x + $macro_width}] $east_x]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# CENTRE FENCE
set spine_bottom [expr {$margin + $tile_height}]
set spine_top [expr {$side - $margin - $tile_height}]
fence spine_centre [list [list [expr {$centre - $centre_gap / 2 + $halo}] [expr {$spine_bottom + $halo}] \
    [expr {$centre + $centre_gap / 2 - $halo}] [expr {$spine_top - $halo}]]] $centre_pattern

# BANK CHANNELS
# The write data multiplexers of a bank's two macros stand in the channel that their pins face.
# The fences at the centre and the tile channels split the bands during global placement, and
# the multiplexers of bank 2 had been pulled to the west half, 100 um from their macro.
set macro_top [expr {$macro_y + $macro_height}]
for {set bank 0} {$bank < 4} {incr bank} {
    lassign $bank_channel($bank) x0 x1
    set pattern [format {^u_line_store\.u_sram_[%d%d]\.} [expr {2 * $bank}] [expr {2 * $bank + 1}]]
    set members [fence bank_$bank [list [list [expr {$x0 + $halo}] $macro_y [expr {$x1 - $halo}] $macro_top]] $pattern]
    puts "bank $bank: channel x [format %.1f $x0] to [format %.1f $x1], $members cells"
}

# MULTICAST
# Each side's data register feeds the fill pins of four tiles, two columns north and south of
# the spine, and has the whole period but the tile's own share to reach them. Wire length alone
# would pull it to the drain at the centre. It is held at the middle of its four tiles instead,
# on the band strips beside the channel between their columns (tiles 0 and 1 west, 2 and 3
# east), with the fill_valid registers of the same tiles.
set strip $settings(multicast_strip)
foreach {half first tiles} {west 0 {0 1 4 5} east 2 {2 3 6 7}} {
    set x0 [expr {$tile_x([expr {$first + 1}]) - $channel / 2 - $strip / 2}]
    set x1 [expr {$x0 + $strip}]
    set boxes [list [list $x0 $spine_bottom $x1 [expr {$macro_y - $halo}]] [list $x0 [expr {$macro_top + $halo}] $x1 $spine_top]]
    set pattern [format {^u_multicast\.(%s_data|u_%s_gate|fill_valid\[[%s]\])} $half $half [join $tiles {}]]
    set members [fence multicast_$half $boxes $pattern]
    puts "multicast $half: strips x [format %.1f $x0] to [format %.1f $x1], $members cells"
}

# CHANNELS AND MARGINS
# The tiles close M2 to M6 over their whole area, so a top cell in a channel or margin would
# need horizontal routes that only the spine has. The channels between tiles lose their rows,
# and the margins take only the port buffers that repair adds after global placement.
set halo $settings(macro_halo)
cut_rows -halo_width_x $halo -halo_width_y $halo
set channels {}
foreach {y0 y1} [list $margin $spine_bottom $spine_top [expr {$side - $margin}]] {
    for {set column 0} {$column < 3} {incr column} {
        lappend channels [list [expr {$tile_x($column) + $tile_width}] $y0 $tile_x([expr {$column + 1}]) $y1]
    }
}
foreach row [$block getRows] {
    set bbox [$row getBBox]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$bbox xMin] >= $x0 * $dbu && [$bbox xMax] <= $x1 * $dbu && [$bbox yMin] >= $y0 * $dbu && [$bbox yMax] <= $y1 * $dbu} {
            odb::dbRow_destroy $row
            break
        }
    }
}

proc soft_blockage {x0 y0 x1 y1} {
    global block dbu
    set area [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $area setSoft
}
foreach {y0 y1} [list $margin $spine_bottom $spine_top [expr {$side - $margin}]] {
    soft_blockage 0 $y0 $west $y1
    soft_blockage [expr {$tile_x(3) + $tile_width}] $y0 $side $y1
}
soft_blockage 0 0 $side $margin
soft_blockage 0 [expr {$side - $margin}] $side $side

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# PE ports over the columns of their children: 0 to 15 north, 16 to 31 south
set keep_clear 1.5
for {set column 0} {$column < 4} {incr column} {
    foreach {edge tile} [list north $column south [expr {$column + 4}]] {
        for {set row 0} {$row < 4} {incr row} {
            set child [expr {4 * $tile + $row}]
            set x0 [expr {$tile_x($column) + $row * $tile_width / 4 + $keep_clear}]
            set x1 [expr {$tile_x($column) + ($row + 1) * $tile_width / 4 - $keep_clear}]
            set names [concat [bits pe_rd_valid $child $child] [bits pe_rd_shrink $child $child] \
                [bits pe_rd_offset [expr {5 * $child}] [expr {5 * $child + 4}]] \
                [bits pe_credit [expr {4 * $child}] [expr {4 * $child + 3}]] [bits pe_rd_ready $child $child] \
                [bits pe_data_valid $child $child] [bits pe_data [expr {64 * $child}] [expr {64 * $child + 63}]]]
            spread_pins $names M5 $edge $x0 $x1
        }
    }
}

# West edge: scan below the spine, the global buffer port across it, control above it,
# and the clock at the southwest corner
set scan_pins [concat scan_en [port_bits scan_in] [port_bits scan_out]]
spread_pins_vertical $scan_pins M4 west [expr {$margin + 2}] [expr {$spine_bottom - 2}]
set gbuf_pins [concat gbuf_valid gbuf_ready [bits gbuf_mask 0 7] [bits gbuf_data 0 255]]
spread_pins_vertical $gbuf_pins M4 west [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]
set control_pins [concat rst_n ctrl_clk ctrl_rst_n ctrl_req ctrl_ack ctrl_we [bits ctrl_addr 0 5] \
    [bits ctrl_wdata 0 31] [bits ctrl_rdata 0 31]]
spread_pins_vertical $control_pins M4 west [expr {$spine_top + 2}] [expr {$side - $margin - 2}]
spread_pins_vertical clk M4 west 1.0 3.0

# SAVE
write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
