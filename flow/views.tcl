# MODE AND NAMES
# func by default. A shift view takes the shift constraints and _shift in its name. The views
# are named after the design, which a second layout of a level names in settings(top).
source flow/$env(FLOW_LEVEL)/settings.tcl
set view_mode [expr {[info exists env(FLOW_MODE)] ? $env(FLOW_MODE) : "func"}]
set view_design [expr {[info exists settings(top)] ? $settings(top) : $env(FLOW_LEVEL)}]
switch $view_mode {
    func    { set view_sdc_source $settings(sdc); set view_name $view_design }
    shift   { set view_sdc_source constraints/${view_design}_shift.sdc; set view_name ${view_design}_shift }
    default { error "views: unknown mode $view_mode" }
}

# VIEW CONSTRAINTS
# The port drivers of the constraints would count into every arc of the view (25 ps), so the
# view is timed from a copy without them
set view_sdc $env(FLOW_BUILD)/views/${view_name}_view.sdc
file mkdir [file dirname $view_sdc]
set channel [open $view_sdc_source]
set text [read $channel]
close $channel
set channel [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} { puts $channel $line }
}
close $channel
set sdc_file $view_sdc

# BLOCK VIEWS
# In shift mode the blocks are timed from their own shift views. The setup reads each block's
# BLOCK_TAG.lib under FLOW_ROOT, so it is pointed at a folder of links by those names.
if {$view_mode eq "shift" && [llength $settings(blocks)]} {
    set block_links $env(FLOW_BUILD)/views/shift_blocks
    foreach block $settings(blocks) {
        file delete -force $block_links/$block
        file mkdir $block_links/$block/views
        foreach path [glob -nocomplain $env(FLOW_ROOT)/$block/views/${block}_shift_*.lib] {
            set tag [string range [file rootname [file tail $path]] [string length ${block}_shift_] end]
            file link -symbolic $block_links/$block/views/${block}_$tag.lib [file normalize $path]
        }
    }
    set env(FLOW_ROOT) $block_links
}

# This session holds one corner alone, as a view written with several loaded takes the slow
# clock-to-output at every corner
set spef_file $env(FLOW_BUILD)/final.spef
source flow/setup.tcl

# ABSTRACT
# Written once, beside the slow func view. The obstructions come out 23 nm past the outline, which
# the top's wires then cross to reach the pins on the edge, so they are clipped to the outline.
if {$corners eq "slow" && $view_mode eq "func"} {
    set abstract $build/views/$view_design.lef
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
write_timing_model -library_name ${view_name}_$tag $build/views/${view_name}_$tag.lib
