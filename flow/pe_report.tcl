# The mode's constraints come from make, func by default
set mode [expr {[info exists env(FLOW_MODE)] ? $env(FLOW_MODE) : "func"}]
source flow/$env(FLOW_LEVEL)/settings.tcl
set design [expr {[info exists settings(top)] ? $settings(top) : $env(FLOW_LEVEL)}]
set sdc_file constraints/${design}_$mode.sdc
array set signoff_tag {slow SS typical TT fast FF}
set tag $signoff_tag([lindex $env(FLOW_CORNERS) 0])

# PARASITICS
# The flow's own extraction, or with PE_PARASITICS a sign-off run folder's file of this corner.
# The two extractions differ on the top's clock tree: at FF on the respin the tiles' clock pins
# come about 10 ps later in sign-off's and the top's registers about 5 ps later. A file of another
# layout would leave the nets it lacks without wires, so the run must have timed this layout.
proc same_layout {folder} {
    global build
    set theirs $folder/layout/final.def
    if {![file exists $theirs]} { error "no layout at $theirs" }
    set same [expr {[file size $theirs] == [file size $build/final.def]}]
    set first [open $theirs rb]
    set second [open $build/final.def rb]
    while {$same && ![eof $first]} { set same [expr {[read $first 1048576] eq [read $second 1048576]}] }
    close $first
    close $second
    if {!$same} { error "$folder timed another layout than $build/final.def" }
}
set build $env(FLOW_BUILD)
if {[info exists env(PE_PARASITICS)] && $env(PE_PARASITICS) ne ""} {
    same_layout $env(PE_PARASITICS)
    set spef_file $env(PE_PARASITICS)/parasitics/$tag.spef
    if {![file exists $spef_file]} { error "no parasitics of corner $tag at $spef_file" }
} else {
    set spef_file $build/final.spef
}

# REFERENCE REGISTER
# With PE_REFERENCE a sign-off run folder, the port budgets count from the register that its timing
# check of this mode and corner counted from, as its effective constraints name it. The
# constraints keep their pick in the variable outside, which a write trace points at that register
# before any port delay is set. Only the clock pin changes, the budgets stay the constraints' own.
set reference_from ""
if {[info exists env(PE_REFERENCE)] && $env(PE_REFERENCE) ne ""} {
    same_layout $env(PE_REFERENCE)
    set effective $env(PE_REFERENCE)/timing/$mode/$tag/effective.sdc
    if {![file exists $effective]} { error "no effective constraints of $mode $tag at $effective" }
    set channel [open $effective]
    set text [read $channel]
    close $channel
    if {![regexp {set_input_delay [^\n]*-clock \[get_clocks \{clk\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{pe_} $text -> reference_from]} {
        error "no PE input counted from a clk register in $effective"
    }
    proc point_at_reference {name element operation} {
        global reference_from reference_set
        upvar 1 $name value
        set at [lsearch -exact $value -reference_pin]
        if {$at < 0} { error "the constraints picked no reference register" }
        lset value [expr {$at + 1}] [get_pins $reference_from]
        set reference_set 1
    }
    trace add variable ::outside write point_at_reference
}

source flow/setup.tcl
if {$reference_from ne "" && ![info exists reference_set]} {
    error "the constraints set no reference register in the variable outside, so PE_REFERENCE found nothing to change"
}
# Read again behind the constraints, in sign-off's order
read_spef $spef_file

# ANALYSIS
# As sign-off sets it, with the constraints' derates
set_operating_conditions -analysis_type on_chip_variation
sta::set_crpr_enabled 1

# One corner a session, as sign-off times it, so that the port budgets count from that corner's
# own reference pin. A session of two corners picks another pin, 10 ps earlier at SS at r15, and
# reads every port path that much better.
set corner [lindex $corners 0]

proc spread {values} {
    format "%.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

file mkdir $build/reports
set channel [open $build/reports/pe_pins_${mode}_$corner.rpt w]

# CLOCK ARRIVALS
set early {}
set late {}
set flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match *DF* [get_property [get_property [$pin instance] liberty_cell] name]]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    lappend flops $pin
}
puts $channel "mode $mode, corner $corner, parasitics $spef_file"
puts $channel "analysis [sta::operating_condition_analysis_type], common-path pessimism removal [sta::crpr_enabled]"
puts $channel "top flops early [spread $early] ps, late [spread $late] ps"

# REFERENCE SPREAD
# The flops within 0.05 ps of the mean midpoint of early and late arrival could each be the
# constraints' pick, and sign-off's extraction ranks them otherwise. Their early arrivals bound
# how far the hold figures move with the pick alone.
set reference [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2 / [llength $early]}]
set candidates {}
foreach pin $flops first $early last $late {
    if {abs(($first + $last) / 2 - $mean) < 0.05} { lappend candidates $first }
}
set reference_early [get_property $reference arrival_min_rise]
if {![llength $candidates]} { lappend candidates $reference_early }
set reference_line [format "reference %s early %.1f late %.1f ps, %d flops near the mean midpoint %.1f ps, early %.1f to %.1f ps" \
    [get_full_name $reference] $reference_early [get_property $reference arrival_max_rise] [llength $candidates] $mean \
    [tcl::mathfunc::min {*}$candidates] [tcl::mathfunc::max {*}$candidates]]
puts $channel $reference_line
puts "PE_REPORT $mode $corner: $reference_line"
for {set tile 0} {$tile < 8} {incr tile} {
    set pin [get_pins u_tile_$tile/clk]
    puts $channel [format "u_tile_%d/clk early %.1f late %.1f ps" $tile [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# PINS
# Slack and the delay from the port, early and late, with the cells on the way
puts $channel "pin hold setup port_to_pin_min port_to_pin_max cells"
foreach pin [get_pins u_tile_*/pe_*] {
    if {[get_property $pin direction] ne "input"} continue
    set hold_path [find_timing_paths -to $pin -path_delay min]
    set setup_path [find_timing_paths -to $pin -path_delay max]
    set port [get_property $setup_path startpoint]
    set cells {}
    foreach point [get_property $setup_path points] {
        set object [get_property $point pin]
        if {[get_property $object is_port]} continue
        set inst [get_property $object instance]
        if {[get_property $inst is_hierarchical]} continue
        set cell [get_property [get_property $inst liberty_cell] name]
        if {$cell ne "buffet_tile"} { dict set cells [get_full_name $inst] $cell }
    }
    set shortest [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - [get_property $port arrival_min_rise]}]
    set longest [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - [get_property $port arrival_max_rise]}]
    puts $channel [format "%s %.1f %.1f %.1f %.1f %s" [get_full_name $pin] [get_property $hold_path slack] \
        [get_property $setup_path slack] $shortest $longest [join [dict values $cells] ,]]
}
# OUTPUTS
# Delay from each tile's PE output pin to its port, early and late
puts $channel "output pin_to_port_min pin_to_port_max"
foreach port [get_ports pe_*] {
    if {[get_property $port direction] ne "output"} continue
    set path [find_timing_paths -to $port -path_delay max]
    set source ""
    foreach point [get_property $path points] {
        set object [get_property $point pin]
        if {![get_property $object is_port] && [string match u_tile_*/pe_* [get_full_name $object]]} { set source $object }
    }
    if {$source eq ""} { error "no tile pin on the path to [get_full_name $port]" }
    set shortest [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall]) - min([get_property $source arrival_min_rise], [get_property $source arrival_min_fall])}]
    set longest [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall]) - max([get_property $source arrival_max_rise], [get_property $source arrival_max_fall])}]
    puts $channel [format "%s %.1f %.1f" [get_full_name $port] $shortest $longest]
}

# WINDOW
# For each tile, the PE pin with the least hold slack and the one with the least setup slack:
# the data's earliest and latest arrival there against the times that the tile's view requires
set windows {}
foreach pin [get_pins u_tile_*/pe_*] {
    if {[get_property $pin direction] ne "input"} continue
    regexp {^u_tile_([0-9]+)/} [get_full_name $pin] -> tile
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set hold_slack [get_property [find_timing_paths -to $pin -path_delay min] slack]
    set setup_slack [get_property [find_timing_paths -to $pin -path_delay max] slack]
    if {![dict exists $windows $tile hold] || $hold_slack < [lindex [dict get $windows $tile hold] 1]} {
        dict set windows $tile hold [list [get_full_name $pin] $hold_slack $early [expr {$early - $hold_slack}]]
    }
    if {![dict exists $windows $tile setup] || $setup_slack < [lindex [dict get $windows $tile setup] 1]} {
        dict set windows $tile setup [list [get_full_name $pin] $setup_slack $late [expr {$late + $setup_slack}]]
    }
}
puts $channel "tile earliest hold_required hold_slack latest setup_required setup_slack hold_pin setup_pin"
foreach tile [lsort -integer [dict keys $windows]] {
    lassign [dict get $windows $tile hold] hold_pin hold_slack early hold_required
    lassign [dict get $windows $tile setup] setup_pin setup_slack late setup_required
    set line [format "u_tile_%d %.1f %.1f %.1f %.1f %.1f %.1f %s %s" $tile $early $hold_required $hold_slack \
        $late $setup_required $setup_slack $hold_pin $setup_pin]
    puts $channel $line
    puts "PE_WINDOW $mode $corner $line"
}

with_output_to_variable hold { report_checks -path_delay min -to [get_pins u_tile_*/pe_*] -format full_clock_expanded -digits 1 }
with_output_to_variable setup { report_checks -path_delay max -to [get_pins u_tile_*/pe_*] -format full_clock_expanded -digits 1 }
puts $channel $hold
puts $channel $setup
close $channel
puts "PE_REPORT $mode $corner: hold [format %.1f [sta::worst_slack -min]] setup [format %.1f [sta::worst_slack -max]] ps over the design"
