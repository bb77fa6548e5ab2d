source flow/setup.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# EDGE ROWS
# The pins on M3 stand over the rails at the north and south edges, so pdngen drops the via
# stacks there and those rails reach M5 only between pin groups. The two edge rows are kept
# free of cells, apart from the tap and end cells already in them.
proc block_row {y0 y1} {
    global block
    set die [$block getDieArea]
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isFixed] && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$left > $x} { odb::dbBlockage_create $block $x $y0 $left $y1 }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} { odb::dbBlockage_create $block $x $y0 [$die xMax] $y1 }
}
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
block_row [$core yMin] [expr {[$core yMin] + $row_dbu}]
block_row [expr {[$core yMax] - $row_dbu}] [$core yMax]
set die [$block getDieArea]

# STRAP PLACES
# Strap pairs are centred on the tile, so rails and straps end equally short of the edges
proc centred_offset {length pitch width spacing} {
    set pair [expr {$width + $spacing}]
    set pairs [expr {int(floor(($length - $pair - $width) / $pitch)) + 1}]
    expr {round(($length - ($pairs - 1) * $pitch - $pair) / 2.0 * 1000) / 1000.0}
}
set width_um [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height_um [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set m5_pitch 2.7
set m6_pitch 5.4
set m5_offset [centred_offset $width_um $m5_pitch 0.12 0.072]
set m6_offset [centred_offset $height_um $m6_pitch 0.288 0.096]
puts "tile straps: M5 from x = $m5_offset um at $m5_pitch um, M6 from y = $m6_offset um at $m6_pitch um"

# GRID
# Rails on M1 and M2, straps on M5 and M6 only, so M3 and M4 stay free for the read
# multiplexers and the fill lanes. The M6 straps are the block's pins for the top's M7.
# The fill band and the child rows above it draw several times the mean current, so M5 runs
# at 2.7 um to keep the rail spans and the current of each via stack up to M5 small there.
# M6 stays at 5.4 um, because at 2.7 um the PE input paths lost their setup and hold margin.
# The top's M7 feeds, 10 um apart on each rail, hold the drop along M6 down instead.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# SAVE
write_db $build/pdn.odb
write_def $build/pdn.def
