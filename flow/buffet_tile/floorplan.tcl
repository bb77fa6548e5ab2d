source flow/setup.tcl
source flow/pins.tcl

# OUTLINE
# Flops are counted at the area of the scan flop that replaces them after the floorplan
set cell_area 0.0
set child_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.)$} $name -> size suffix]} {
        set master [[ord::get_db] findMaster SDFH$size$suffix]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match "u_child_*" [$inst getName]]} { set child_area [expr {$child_area + $area}] }
    if {[string match "u_fill.*" [$inst getName]] || [string match {tile_rst_n$*} [$inst getName]]} {
        set fill_area [expr {$fill_area + $area}]
    }
}

# The tile step w + channel is a whole number of strap pitches, so the top's straps cross
# every tile at the same offsets. Take the narrowest such width that holds the cells.
set step $settings(strap_pitch)
while {$cell_area / ($settings(utilization) * $settings(aspect) * ($step - $settings(channel)) ** 2) > 1.0} {
    set step [expr {$step + $settings(strap_pitch)}]
}
set sites [expr {int(($step - $settings(channel)) / $site_width)}]
set width [expr {$sites * $site_width}]
set rows [expr {int(round($settings(aspect) * $width / $row_height))}]
set height [expr {$rows * $row_height}]
puts "tile outline: $width x $height um, cell area [format %.1f $cell_area] um2, utilization [format %.3f [expr {$cell_area / ($width * $height)}]]"

# A later layout keeps its rows off the north and south edges, as the rails on an edge row lie
# half past the die
set core_bottom 0
set core_top $height
if {[info exists settings(edge_row_inset)] && $settings(edge_row_inset) > 0} {
    set core_bottom [expr {$settings(edge_row_inset) * $row_height}]
    set core_top [expr {$height - $core_bottom}]
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
        -core_area [list 0 $core_bottom $width $core_top]
} else {
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# CHILD COLUMNS
# Each child is fenced into a quarter of the width. The fill and reset registers take a band of
# their own at the spine edge, a few microns from their pins, which leaves the top its time on
# fill_data. The rest of the tile's own logic takes a band at the outer edge.
proc band_rows {area utilization} {
    global width row_height
    expr {max(4, int(ceil($area / $utilization / $width / $row_height)))}
}
set fill_rows [band_rows $fill_area $settings(fill_utilization)]
set outer_rows [band_rows [expr {$cell_area - $child_area - $fill_area}] $settings(utilization)]
set fence_bottom [expr {$core_bottom + $fill_rows * $row_height}]
set fence_top [expr {$core_top - $outer_rows * $row_height}]
set column_sites [expr {$sites / 4}]
for {set row 0} {$row < 4} {incr row} {
    set x0 [expr {$row * $column_sites * $site_width}]
    set x1 [expr {$row == 3 ? $width : ($row + 1) * $column_sites * $site_width}]
    set region [odb::dbRegion_create $block u_child_$row]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($fence_top * $dbu)}]
    set group [odb::dbGroup_create $region u_child_$row]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_child_$row.*" [$inst getName]]} { $group addInst $inst; incr members }
    }
    puts "fence u_child_$row: x [format %.3f $x0] to [format %.3f $x1], $members cells"
    set column($row) [list $x0 $x1]
}

set region [odb::dbRegion_create $block u_fill]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region 0 [expr {round($core_bottom * $dbu)}] [expr {round($width * $dbu)}] [expr {round($fence_bottom * $dbu)}]
set group [odb::dbGroup_create $region u_fill]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_fill.*" $name] || [string match {tile_rst_n$*} $name]} { $group addInst $inst }
}
puts "fence u_fill: $fill_rows rows, [format %.1f $fill_area] um2 of cells"

# PINS
# PE pins on the outer (north) edge over their child's column, fill, credit and scan pins on
# the spine (south) edge, clock, reset and enables at the middle of the spine edge
set layer $settings(pin_layer)
set keep_clear 1.5
for {set row 0} {$row < 4} {incr row} {
    lassign $column($row) x0 x1
    set pe_pins [concat [bits pe_rd_valid $row $row] [bits pe_rd_shrink $row $row] \
        [bits pe_rd_offset [expr {5 * $row}] [expr {5 * $row + 4}]] [bits pe_credit [expr {4 * $row}] [expr {4 * $row + 3}]] \
        [bits pe_rd_ready $row $row] [bits pe_data_valid $row $row] [bits pe_data [expr {64 * $row}] [expr {64 * $row + 63}]]]
    spread_pins $pe_pins $layer north [expr {$x0 + $keep_clear}] [expr {$x1 - $keep_clear}]

    set spine_pins [concat [bits fill_data [expr {64 * $row}] [expr {64 * $row + 63}]] [bits free_credit $row $row] \
        [bits offset_error $row $row]]
    for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
        if {$chain * 4 / $settings(scan_chains) == $row} {
            lappend spine_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    spread_pins $spine_pins $layer south [expr {$x0 + $keep_clear}] [expr {$x1 - $keep_clear}]
}
set middle [expr {$width / 2}]
spread_pins {rst_n fill_valid clk scan_en} $layer south [expr {$middle - 1.2}] [expr {$middle + 1.2}]

# SAVE
write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
