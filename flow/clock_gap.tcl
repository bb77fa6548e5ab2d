# Estimated lag of the tiles' flops behind the top's own at one corner, from a stage's database and
# the tile's view of that corner
source flow/setup.tcl
source flow/report.tcl
if {![info exists spef_file]} { estimate_parasitics -placement }

set tag $corner_tag([lindex $corners 0])
set early [view_clock_path buffet_tile $tag min_clock_tree_path]
set late [view_clock_path buffet_tile $tag max_clock_tree_path]
lassign [register_latency clk] least mean most
puts [format "clock gap %s: top flops %.1f to %.1f, mean %.1f ps" $tag $least $most $mean]
foreach inst [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "buffet_tile" ? [$inst getName] : [continue]} }]] {
    set pin [get_property [get_pins $inst/clk] arrival_max_rise]
    set middle [expr {$pin + ($early + $late) / 2}]
    puts [format "clock gap %s: %s clock pin %.1f, flops %.1f to %.1f, middle %.1f, lag %.1f ps" $tag $inst $pin \
        [expr {$pin + $early}] [expr {$pin + $late}] $middle [expr {$middle - $mean}]]
}
