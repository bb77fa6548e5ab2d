source flow/setup.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# The bump array (flow/bumps.py) sets the M9 straps: each column of pads covers a VDD strap west of
# its centres and a VSS strap east of them, where the bumps' source points lie. Four strap pairs
# stand in each bump pitch, the others continuing the same pattern between the columns.
set channel [open flow/$level/bumps.csv]
set columns {}
set die [$block getDieArea]
set half_pad 8.0    ;# of the 16 um pads
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "net,*" $line]} continue
    lassign [split $line ,] net kind x y
    if {$kind eq "bump"} {
        if {$x < $half_pad || $y < $half_pad || ($x + $half_pad) * $dbu > [$die xMax] || ($y + $half_pad) * $dbu > [$die yMax]} {
            error "bump at ($x, $y) lies outside the die: run flow/bumps.py with the die's size"
        }
        lappend columns $x
    } elseif {![info exists m9_offset($net)] || $x < $m9_offset($net)} {
        set m9_offset($net) $x
    }
}
close $channel
set columns [lsort -real -unique $columns]
set bump_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set m9_pitch [expr {$bump_pitch / 4.0}]
foreach net {VDD VSS} { set m9_offset($net) [expr {fmod($m9_offset($net), $m9_pitch)}] }
puts "bumps: [llength $columns] columns at a pitch of $bump_pitch um, M9 VDD from $m9_offset(VDD) um, VSS from $m9_offset(VSS) um, pitch $m9_pitch um"

# CORE GRID
# Rails in the rows, M5 and M6 strap pairs in the spine, margins and channels (cut at the
# tiles, whose view blocks those layers), M7 pairs with VDD and VSS 5 um apart at a 20 um
# pitch over tiles and spine, VDD 2.5 um from each tile's west edge, then M8 and M9 under
# the 40 um bump array.
# Strap pairs keep both rails within reach of rows that are only a few microns wide.
# The M7 offset is taken from the first tile's edge, so every tile sees the same offsets.
# No signal runs above M7, so M8 and M9 are nearly solid, with straps just under the 2 um
# width limit and VDD and VSS alternating every 5 um. Each M7 strap meets its rail on M8
# every 10 um, and a bump's current spreads over the mesh rather than along one strap.
set first_tile [$block findInst u_tile_0]
set tile_x [expr {[[$first_tile getBBox] xMin] / double($dbu)}]
set m7_offset [expr {fmod($tile_x, $settings(strap_pitch)) + 2.5}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {5.0 - 0.544}] -pitch $settings(strap_pitch) \
    -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 3.2 -pitch 10 -offset 2.5
foreach net {VDD VSS} {
    add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch $m9_pitch -offset $m9_offset($net) -nets $net
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default vias between M6 and M7 stand too close for the V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default vias between M8 and M9 break the stream-out of wide straps
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's M6 straps are its supply pins, joined from the M7 straps that cross them. The core
# grid stops at each tile, so the tile's own grid carries M7 pairs at half the core pitch: those
# at the core grid's offsets continue its straps across the tile, and the others fall between
# them. Each M6 strap is then fed every 10 um on each rail, and no more than 7.5 um from either end.
define_pdn_grid -name tiles -macro -cells buffet_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing [expr {5.0 - 0.544}] \
    -pitch [expr {$settings(strap_pitch) / 2}] -offset 2.5 -starts_with POWER
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# MACROS
# The M5 straps of the core grid cross each macro and take its M4 supply stripes
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo [lrepeat 4 $settings(macro_halo)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SAVE
write_db $build/pdn.odb
write_def $build/pdn.def
