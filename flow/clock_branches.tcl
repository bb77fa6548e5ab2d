# Corner tag, build folder, output folder and tiles come from make
set tag $env(FLAT_CORNER)
set flow_root $env(FLOW_ROOT)
set out $env(FLAT_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set netlists [list $flow_root/buffet_tile/final.v $flow_root/operand_buffet/final.v]
set named_tiles [expr {[info exists env(BRANCH_TILES)] ? $env(BRANCH_TILES) : "u_tile_4 u_tile_3"}]
file mkdir $out

source flow/flat_load.tcl

# Every pin of a sink's late clock path from the port, with its increment, as
# {pin cell incr arrival}. Input pins carry the wire ahead of them, output pins their cell.
proc clock_path {pin} {
    with_output_to_variable text {
        report_checks -from $pin -path_delay max -format full_clock_expanded -fields {input_pin} -digits 3 -group_path_count 1
    }
    set rows {}
    set in_clock 0
    foreach line [split $text \n] {
        if {[regexp {\sclock \S+ \(rise edge\)} $line]} { set in_clock 1; continue }
        if {!$in_clock} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)} $line -> incr at name cell]} {
            lappend rows [list $name $cell $incr $at]
            if {[string map {\\ {}} $name] eq [string map {\\ {}} [get_full_name $pin]]} { return $rows }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line]} {
            error "clock branches: the clock path of [get_full_name $pin] is not expanded"
        }
    }
    error "clock branches: no clock path to [get_full_name $pin] in the report:\n[string range $text 0 3000]"
}

# Cell and wire delay of the rows after the one named 'from' (all rows if empty) up to the end
proc split_delay {rows from} {
    set cell 0.0
    set wire 0.0
    set cells 0
    set counting [expr {$from eq ""}]
    foreach row $rows {
        lassign $row name master incr at
        if {$counting} {
            if {$master eq "in" || $master eq "out"} {
                set cell [expr {$cell + $incr}]
            } elseif {[sta::pin_direction [get_pins $name]] eq "output"} {
                set cell [expr {$cell + $incr}]
                incr cells
            } else {
                set wire [expr {$wire + $incr}]
            }
        }
        if {$name eq $from} { set counting 1 }
    }
    if {!$counting} { error "clock branches: $from is not on the path" }
    list $cell $wire $cells
}

set report [open $out/clock_branches_$tag.rpt w]
puts $report "corner $tag"

# The reference of the port budgets, as the constraints picked it
if {![info exists outside]} { error "clock branches: the constraints set no port reference (outside)" }
set at [lsearch $outside -reference_pin]
if {$at < 0} { error "clock branches: the port reference names no register: $outside" }
set reference [lindex $outside $at+1]
set reference_pin [get_full_name [get_pins $reference]]

# Mean late arrival at the top's own flops and at each named tile's flops
proc arrivals {} {
    set found {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_property [$pin instance] ref_name]
        if {[string match *fakeram* $cell] || [string match *ICG* $cell]} continue
        dict set found $name [get_property $pin arrival_max_rise]
    }
    return $found
}
set all_sinks [arrivals]
set top_sinks [dict filter $all_sinks script {name time} { expr {![string match {u_tile_*/*} $name]} }]
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set top_mean [mean [dict values $top_sinks]]
puts $report [format "top flops %d mean %.2f min %.2f max %.2f" [dict size $top_sinks] $top_mean \
    [tcl::mathfunc::min {*}[dict values $top_sinks]] [tcl::mathfunc::max {*}[dict values $top_sinks]]]
puts $report [format "reference %s %.2f" $reference_pin [get_property [get_pins $reference_pin] arrival_max_rise]]

# The clock path to the reference register
set reference_rows [clock_path [get_pins $reference_pin]]

foreach tile $named_tiles {
    set sinks [dict filter $all_sinks script {name time} { string match "$tile/*" $name }]
    if {![dict size $sinks]} { error "clock branches: no flops in $tile" }
    set tile_mean [mean [dict values $sinks]]
    # The flop nearest the tile's mean arrival stands for the tile
    set best ""
    dict for {name time} $sinks {
        if {$best eq "" || abs($time - $tile_mean) < $best_gap} { set best $name; set best_gap [expr {abs($time - $tile_mean)}] }
    }
    puts $report [format "tile %s flops %d mean %.2f min %.2f max %.2f lag %.2f" $tile [dict size $sinks] $tile_mean \
        [tcl::mathfunc::min {*}[dict values $sinks]] [tcl::mathfunc::max {*}[dict values $sinks]] \
        [expr {$tile_mean - [get_property [get_pins $reference_pin] arrival_max_rise]}]]
    set tile_rows [clock_path [get_pins $best]]

    # The last pin that both paths share is where the branches part
    set shared ""
    foreach a $tile_rows b $reference_rows {
        if {[lindex $a 0] ne [lindex $b 0]} break
        set shared [lindex $a 0]
    }
    lassign [split_delay [lrange $tile_rows 0 [lsearch -index 0 $tile_rows $shared]] ""] c w n
    puts $report [format "branch %s shared to %s cells %d cell %.2f wire %.2f" $tile $shared $n $c $w]
    lassign [split_delay $tile_rows $shared] c w n
    puts $report [format "branch %s tile %s cells %d cell %.2f wire %.2f total %.2f" $tile $best $n $c $w [expr {$c + $w}]]
    lassign [split_delay $reference_rows $shared] c w n
    puts $report [format "branch %s register %s cells %d cell %.2f wire %.2f total %.2f" $tile $reference_pin $n $c $w [expr {$c + $w}]]
    puts $report "== path $tile $best"
    foreach row $tile_rows { puts $report [format "%-60s %-24s %8.3f %8.3f" {*}$row] }
}
# Worst PE input paths, setup and hold, at this corner
set pe_inputs [get_ports {pe_rd_valid* pe_rd_offset* pe_rd_shrink* pe_credit*}]
proc worst_from {ports side} {
    set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "clock branches: no $side path from the PE inputs" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
lassign [worst_from $pe_inputs max] setup setup_end
lassign [worst_from $pe_inputs min] hold hold_end
puts $report [format "pe inputs setup %.2f at %s hold %.2f at %s" $setup $setup_end $hold $hold_end]
foreach tile [lsort [lmap cell [get_cells u_tile_*] { get_full_name $cell }]] {
    set sinks [dict filter $all_sinks script {name time} { string match "$tile/*" $name }]
    set through [get_pins $tile/pe_*]
    set setup [get_property [lindex [find_timing_paths -from $pe_inputs -through $through -path_delay max -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from $pe_inputs -through $through -path_delay min -group_path_count 1] 0] slack]
    puts $report [format "pe %s lag %.2f setup %.2f hold %.2f" $tile \
        [expr {[mean [dict values $sinks]] - [get_property [get_pins $reference_pin] arrival_max_rise]}] $setup $hold]
}

# Worst paths between the top and the tiles, setup and hold, at this corner: every path into a
# tile's data pins, those of them that start at the top's own registers, and every path out of a
# tile's pins. The clock pins are left out.
set tile_inputs {}
set tile_outputs {}
foreach tile [get_cells u_tile_*] {
    foreach pin [get_pins [get_full_name $tile]/*] {
        if {[regexp {/clk$} [get_full_name $pin]]} continue
        switch [get_property $pin direction] {
            input { lappend tile_inputs $pin }
            output { lappend tile_outputs $pin }
        }
    }
}
set top_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match {u_tile_*/*} [get_full_name $pin]]} { lappend top_clock_pins $pin }
}
if {![llength $tile_inputs] || ![llength $tile_outputs] || ![llength $top_clock_pins]} {
    error "clock branches: no tile pins or no top registers found"
}
proc worst_crossing {label side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "clock branches: no $side path $label" }
    set path [lindex $paths 0]
    format "crossing %s %s %.2f from %s to %s" $label [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
foreach side {max min} {
    puts $report [worst_crossing into $side -through $tile_inputs]
    puts $report [worst_crossing into_from_registers $side -from $top_clock_pins -through $tile_inputs]
    puts $report [worst_crossing out_of $side -through $tile_outputs]
}

puts $report "== path reference $reference_pin"
foreach row $reference_rows { puts $report [format "%-60s %-24s %8.3f %8.3f" {*}$row] }
puts $report "== end"
close $report
puts "clock branches: written $out/clock_branches_$tag.rpt"
