# VIEW CONSTRAINTS
# The port drivers of the constraints would count into every arc of the view (25 ps), so the
# view is timed from a copy without them
set view_sdc $env(FLOW_BUILD)/views/$env(FLOW_LEVEL)_view.sdc
file mkdir [file dirname $view_sdc]
source flow/$env(FLOW_LEVEL)/settings.tcl
set channel [open $settings(sdc)]
set text [read $channel]
close $channel
set channel [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} { puts $channel $line }
}
close $channel
set sdc_file $view_sdc

# This session holds one corner alone, as a view written with several loaded takes the slow
# clock-to-output at every corner
set spef_file $env(FLOW_BUILD)/final.spef
source flow/setup.tcl

# ABSTRACT
# Written once, beside the slow view. The obstructions come out 23 nm past the outline, which
# the top's wires then cross to reach the pins on the edge, so they are clipped to the outline.
if {$corners eq "slow"} {
    set abstract $build/views/$level.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set die [$block getDieArea]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
    set channel [open $abstract]
    set lines [split [read $channel] "\n"]
    close $channel
    set inside_obstruction 0
    set clipped {}
    foreach line $lines {
        if {[string trim $line] eq "OBS"} { set inside_obstruction 1 }
        if {$inside_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
            lassign $outline left bottom right top
            set line "$head[expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]$tail"
        }
        if {[string trim $line] eq "END"} { set inside_obstruction 0 }
        lappend clipped $line
    }
    set channel [open $abstract w]
    puts -nonewline $channel [join $clipped "\n"]
    close $channel
}

# TIMING VIEW
set tag $corner_tag($corners)
write_timing_model -library_name ${level}_$tag $build/views/${level}_$tag.lib
