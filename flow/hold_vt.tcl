# HOLD DELAY IN SLVT ON THE PE INPUTS
# The PE inputs' paths take their hold delay at the fast corner and pay for it at the slow one. On
# release 1.4's tile an RVT BUFx2 in a hold line gave 10.8 ps at FF for 28.6 ps at SS (2.65 times,
# derates included), an SLVT BUFx2 8.3 ps for 17.5 ps (2.1 times), and the RVT decode logic
# behind the pins about 2.4 times. Here, on the routed database, ahead of the repair on branches:
#   0. the logic that the listed ports reach, up to the registers, is swapped to the SLVT cell of
#      the same size (registers, clock gates and ties keep theirs);
#   1. the line of hold buffers between each listed port and its first other cell is swapped to
#      SLVT, and SLVT buffers are added at its end while the port's hold slack at the fast corner
#      is under settings(hold_branch_margin) and its setup at the slow corner stays above
#      settings(hold_vt_setup_floor) after one more;
#   2. each other hold buffer that a listed port reaches is swapped to SLVT where the hold slack
#      through it stays at least the lesser of what it was and that margin.
# The repair on branches (flow/hold_branches.tcl) then pads the ends still short of the margin.
# The swaps keep each cell's place and wires; the added buffers are legalized and routed by the
# stage that sources this file.

proc hold_vt_ports {} {
    global settings
    get_ports $settings(hold_branch_ports)
}

# The SLVT cell of the same size, or ""
proc hold_vt_twin {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} { return "" }
    set found [[ord::get_db] findMaster $twin]
    if {$found eq "NULL"} { return "" }
    return $found
}

proc hold_vt_is_hold_buffer {inst} {
    expr {[string match hold* [$inst getName]] && [[$inst getMaster] getName] ne ""
          && [string match BUF* [[$inst getMaster] getName]]}
}

# The input and output terminals of a one-input buffer
proc hold_vt_terms {inst} {
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { set in $iterm } elseif {[$mterm getIoType] eq "OUTPUT"} { set out $iterm }
    }
    list $in $out
}

# The line of hold buffers from a port: each one the only load of the net before it
proc hold_vt_line {port_name} {
    global block
    set line {}
    set net [[$block findBTerm $port_name] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![hold_vt_is_hold_buffer $inst]} break
        lappend line $inst
        set net [[lindex [hold_vt_terms $inst] 1] getNet]
    }
    list $line $net
}

proc hold_vt_port_slack {port} {
    set paths [find_timing_paths -from $port -path_delay min -corner fast]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}

proc hold_vt_port_setup {port} {
    set paths [find_timing_paths -from $port -path_delay max -corner slow]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}

# What one added buffer costs at the slow corner, wire included
proc hold_vt_cost {} {
    global settings
    expr {$settings(hold_branch_delay) * $settings(hold_branch_ratio)}
}

proc hold_vt {} {
    global settings block
    set target $settings(hold_branch_margin)
    set buffer $settings(hold_branch_buffer)
    set swapped 0
    set added 0
    set reverted 0
    set short {}
    # The SLVT cells are barred from the repair (settings(dont_use)), but not from this step
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

    # 0. The logic behind the ports, up to the registers
    set logic 0
    foreach cell [get_fanout -from [hold_vt_ports] -only_cells -flat] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [hold_vt_is_hold_buffer $inst]} continue
        set master [[$inst getMaster] getName]
        foreach pattern {*DFF* *SDF* *ICG* *DHL* *DLL* TIE* FILL* TAP* DECAP*} {
            if {[string match $pattern $master]} { set master "" }
        }
        if {$master eq ""} continue
        set twin [hold_vt_twin [$inst getMaster]]
        if {$twin ne ""} { $inst swapMaster $twin; incr logic }
    }
    puts "HOLD_VT: $logic cells behind the ports swapped to SLVT, worst hold [format %.1f [sta::worst_slack -min]] ps,\
 worst setup [format %.1f [sta::worst_slack -max]] ps"

    # 1. The lines at the ports
    foreach port [hold_vt_ports] {
        set name [get_full_name $port]
        lassign [hold_vt_line $name] line end_net
        foreach inst $line {
            set twin [hold_vt_twin [$inst getMaster]]
            if {$twin ne ""} { $inst swapMaster $twin; incr swapped }
        }
        set count 0
        while {[hold_vt_port_slack $port] < $target && $count < 12
               && [hold_vt_port_setup $port] - [hold_vt_cost] >= $settings(hold_vt_setup_floor)} {
            set loads {}
            foreach iterm [$end_net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads [$iterm getName /] }
            }
            incr added
            incr count
            insert_buffer -load_pins [get_pins $loads] -buffer_cell $buffer \
                -buffer_name hold_vt_$added -net_name hold_vt_net_$added
            # The new buffer drives the loads; the tool may number its name
            set end_net [[$block findITerm [lindex $loads 0]] getNet]
        }
        if {[hold_vt_port_slack $port] < $target} { lappend short $name }
    }

    # 2. The other hold buffers behind the ports
    set behind {}
    foreach cell [get_fanout -from [hold_vt_ports] -only_cells -flat] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![hold_vt_is_hold_buffer $inst]} continue
        if {[string match BUF*_SL [[$inst getMaster] getName]]} continue
        lappend behind $inst
    }
    foreach inst $behind {
        set twin [hold_vt_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set output [get_pins [$inst getName]/[[[lindex [hold_vt_terms $inst] 1] getMTerm] getName]]
        set before [get_property $output slack_min]
        set old [$inst getMaster]
        $inst swapMaster $twin
        if {[get_property $output slack_min] < min($before, $target)} {
            $inst swapMaster $old
            incr reverted
        } else {
            incr swapped
        }
    }
    puts "HOLD_VT: $swapped buffers swapped to SLVT, $reverted swaps undone, $added SLVT buffers added,\
 ports short of $target ps: [llength $short] [join $short { }];\
 worst hold [format %.1f [sta::worst_slack -min]] ps, worst setup [format %.1f [sta::worst_slack -max]] ps"
    return $added
}
