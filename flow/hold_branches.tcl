# HOLD ON BRANCHES
# A port's short path to a register often shares its first cells with a long one. Hold buffers
# there, where the repair puts them, cost the long path its setup. Here each end that misses the
# hold margin at the fast corner from the listed ports gets its delay on the last input pin of
# its fastest path whose setup slack covers the buffers at the slow corner. An end with no such
# pin is left as it is and counted.

proc branch_ports {} {
    global settings
    get_ports $settings(hold_branch_ports)
}

# Delay of one buffer at the fast corner, and its cost at the slow corner as a ratio, wire included:
# the level's settings, or those of an RVT BUFx2
proc branch_buffer_delay {} {
    global settings
    expr {[info exists settings(hold_branch_delay)] ? $settings(hold_branch_delay) : 11.0}
}
proc branch_setup_floor {} {
    global settings
    expr {[info exists settings(hold_branch_setup_floor)] ? $settings(hold_branch_setup_floor) : 0.0}
}
proc branch_slow_ratio {} {
    global settings
    expr {[info exists settings(hold_branch_ratio)] ? $settings(hold_branch_ratio) : 2.5}
}

# Hold ends from the listed ports that miss the margin, worst first
proc branch_hold_ends {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner fast -from [branch_ports] -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $ends
}

# The pin of the end's fastest path that takes the delay, and the buffers it needs, or {}
proc branch_pin {end margin} {
    set paths [find_timing_paths -path_delay min -corner fast -to [get_pins $end] -from [branch_ports]]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set need [expr {$margin - [get_property $path slack]}]
    if {$need <= 0} { return {} }
    set count [expr {int(ceil($need / [branch_buffer_delay]))}]
    set cost [expr {$count * [branch_buffer_delay] * [branch_slow_ratio]}]
    set chosen {}
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        # The setup slack through the pin must cover the chain at the slow corner, and keep the
        # level's floor where it sets one
        if {[get_property $pin slack_max] >= $cost + [branch_setup_floor]} { set chosen [get_full_name $pin] }
    }
    if {$chosen eq ""} { return {} }
    return [list $chosen $count]
}

proc hold_branches {margin} {
    global settings
    set added 0
    for {set round 1} {$round <= 6} {incr round} {
        set inserted 0
        set missed 0
        foreach item [branch_hold_ends $margin] {
            lassign $item end slack
            set choice [branch_pin $end $margin]
            if {![llength $choice]} { incr missed; continue }
            lassign $choice pin count
            for {set k 0} {$k < $count} {incr k} {
                incr added
                insert_buffer -load_pins [get_pins $pin] -buffer_cell $settings(hold_branch_buffer) \
                    -buffer_name hold_branch_$added -net_name hold_branch_net_$added
                incr inserted
            }
        }
        puts "HOLD_BRANCHES round $round: inserted $inserted, ends without a pin $missed,\
 worst hold [format %.1f [sta::worst_slack -min]] ps, worst setup [format %.1f [sta::worst_slack -max]] ps"
        if {!$inserted} break
    }
    return $added
}
