# Corner tag (SS or FF), the flow's build folder and the output folder come from make
set tag $env(FLAT_CORNER)
set flow_root $env(FLOW_ROOT)
set out $env(FLAT_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set netlists [list $flow_root/buffet_tile/final.v $flow_root/operand_buffet/final.v]
file mkdir $out

source flow/flat_load.tcl

# REPORT
set report [open $out/flat_timing_$tag.rpt w]
puts $report "corner $tag"
puts $report "thresholds [dict values $vts]"
puts $report "tiles [join $tiles { }]"

# The reference of the port budgets: the mean arrival at the top's own registers
puts $report "== reference"
foreach clock {clk ctrl_clk} {
    puts $report "$clock [format %.2f [mean_clock_arrival $clock]]"
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
puts $report "== parasitics"
puts $report [string trim $text]

foreach {side name} {max setup min hold} {
    puts $report "== $name worst"
    puts $report [format %.2f [sta::worst_slack -$side]]
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 10 -format end -digits 2 }
    puts $report "== $name paths"
    puts $report [string trim $text]
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 10 -fields {fanout cap slew} -digits 2 }
    puts $report "== $name full paths"
    puts $report [string trim $text]
}

# Register to register alone as well, which no port reference moves.
with_output_to_variable text {
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -group_path_count 10 -format end -digits 2
}
puts $report "== setup register paths"
puts $report [string trim $text]

# CLOCK ARRIVALS
# Late arrival of the active edge at every flop's clock pin, from the clock port. Macros and
# clock gates are not sinks of the tree and are left out.
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    puts $report "== arrivals $clock"
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match *fakeram* $cell] || [string match *ICG* $cell]} continue
        puts $report "[get_full_name $pin] [format %.2f [get_property $pin arrival_max_rise]]"
    }
}
puts $report "== end"
close $report
