# The released top after its repair stage, with its extracted wires
set spef_file $env(FLOW_RELEASE)/eco.spef
source flow/setup.tcl
source flow/report.tcl
set db [ord::get_db]

# LOOKUP
proc find_inst {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "control flush: [llength $found] cells match $pattern" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "control flush: [$inst getName]/$pin is not connected" }
    return $net
}

set request_seen [find_inst {u_ctrl_port.request_seen$*}]
set reset_sync [find_inst {u_ctrl_reset.u_sync.q$*}]
set request_sync [find_inst {u_ctrl_port.u_request_sync.q$*}]
set core_ack [find_inst {u_ctrl_port.core_ack$*}]

# Nets of the released cells that the change reads or rewires
set request_input [pin_net $request_seen D]
set reset_low [pin_net $reset_sync QN]                 ;# high while the control reset is applied
set request_low [pin_net $request_sync QN]
set ack_low [pin_net $core_ack QN]
set ctrl_clock [pin_net $request_seen CLK]
set core_clock [pin_net $request_sync CLK]
set ctrl_scan_enable [pin_net $request_seen SE]
set core_scan_enable [pin_net $request_sync SE]

# The router follows every change from here on
global_route -start_incremental

# NEW REGISTERS
# Named as synthesis names them in the patched netlist, which the equivalence check pairs them with
set synth_text [read [open $env(FLOW_SYNTH)]]
set registers {
    flush_drain        {u_ctrl_port.flush_drain$_DFFE_PP_}                ctrl
    flush_req          {u_ctrl_port.flush_req$_DFFE_PP_}                  ctrl
    flush_ack_first    {u_ctrl_port.u_flush_ack_sync.first_stage$_DFF_P_}  ctrl
    flush_ack_seen     {u_ctrl_port.u_flush_ack_sync.q$_DFF_P_}            ctrl
    flush_first        {u_ctrl_port.u_flush_sync.first_stage$_DFF_P_}      core
    flush_seen         {u_ctrl_port.u_flush_sync.q$_DFF_P_}                core
    flush_ack          {u_ctrl_port.flush_ack$_DFF_P_}                     core
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set added {}
set touched {}
foreach {role name domain} $registers {
    if {[string first "\\$name " $synth_text] < 0} { error "control flush: $name is not in $env(FLOW_SYNTH)" }
    set inst [odb::dbInst_create $block $flop_master $name]
    set flop($role) $inst
    lappend added $inst
    [$inst findITerm CLK] connect [expr {$domain eq "ctrl" ? $ctrl_clock : $core_clock}]
    [$inst findITerm SE] connect [expr {$domain eq "ctrl" ? $ctrl_scan_enable : $core_scan_enable}]
    set output($role) [odb::dbNet_create $block "u_ctrl_port.${role}_low"]
    [$inst findITerm QN] connect $output($role)
}

# NEW GATES
# Each register stores its true value, so the flops' QN outputs are inverted where the value is read
proc add_gate {master_name name pins} {
    global block db added
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend added $inst
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    return $inst
}

proc new_net {name} {
    global block
    odb::dbNet_create $block $name
}

# ctrl_clk side: the reset sets flush_drain, which raises flush_req once the last acknowledge is
# seen low, and the synchronized acknowledge clears flush_req
set ack_seen_net [new_net u_ctrl_port.flush_ack_seen]
add_gate INVx1_ASAP7_75t_R u_ctrl_port.flush_ack_seen_invert [list A $output(flush_ack_seen) Y $ack_seen_net]
set drain_net [new_net u_ctrl_port.flush_drain]
add_gate INVx1_ASAP7_75t_R u_ctrl_port.flush_drain_invert [list A $output(flush_drain) Y $drain_net]
set drain_next [new_net u_ctrl_port.flush_drain_next]
add_gate AO21x1_ASAP7_75t_R u_ctrl_port.flush_drain_update \
    [list A1 $drain_net A2 $ack_seen_net B $reset_low Y $drain_next]
[$flop(flush_drain) findITerm D] connect $drain_next
set flush_req_next [new_net u_ctrl_port.flush_req_next]
add_gate AOI211x1_ASAP7_75t_R u_ctrl_port.flush_req_update \
    [list A1 $output(flush_drain) A2 $output(flush_req) B $reset_low C $ack_seen_net Y $flush_req_next]
[$flop(flush_req) findITerm D] connect $flush_req_next
set flush_req_net [new_net u_ctrl_port.flush_req]
add_gate INVx1_ASAP7_75t_R u_ctrl_port.flush_req_invert [list A $output(flush_req) Y $flush_req_net]

set ack_first_input [new_net u_ctrl_port.flush_ack_first_input]
add_gate INVx1_ASAP7_75t_R u_ctrl_port.u_flush_ack_sync.first_invert [list A $output(flush_ack) Y $ack_first_input]
[$flop(flush_ack_first) findITerm D] connect $ack_first_input
set ack_seen_input [new_net u_ctrl_port.flush_ack_seen_input]
add_gate INVx1_ASAP7_75t_R u_ctrl_port.u_flush_ack_sync.q_invert [list A $output(flush_ack_first) Y $ack_seen_input]
[$flop(flush_ack_seen) findITerm D] connect $ack_seen_input

# The request waits at its input register while the flush is pending
set gated_request [new_net u_ctrl_port.request_gated]
[$request_seen findITerm D] disconnect
add_gate AND4x1_ASAP7_75t_R u_ctrl_port.request_flush_gate \
    [list A $request_input B $output(flush_drain) C $output(flush_req) D $output(flush_ack_seen) Y $gated_request]
[$request_seen findITerm D] connect $gated_request
lappend touched $request_input

# clk side: the flush crosses in, and the acknowledge waits for an idle request and acknowledge
[$flop(flush_first) findITerm D] connect $flush_req_net
set flush_seen_input [new_net u_ctrl_port.flush_seen_input]
add_gate INVx1_ASAP7_75t_R u_ctrl_port.u_flush_sync.q_invert [list A $output(flush_first) Y $flush_seen_input]
[$flop(flush_seen) findITerm D] connect $flush_seen_input
set flush_seen_net [new_net u_ctrl_port.flush_seen]
add_gate INVx1_ASAP7_75t_R u_ctrl_port.flush_seen_invert [list A $output(flush_seen) Y $flush_seen_net]
set flush_ack_next [new_net u_ctrl_port.flush_ack_next]
add_gate AND3x1_ASAP7_75t_R u_ctrl_port.flush_ack_update \
    [list A $flush_seen_net B $request_low C $ack_low Y $flush_ack_next]
[$flop(flush_ack) findITerm D] connect $flush_ack_next
lappend touched $reset_low $request_low $ack_low $ctrl_clock $core_clock $ctrl_scan_enable $core_scan_enable

# SCAN CHAINS
# Each new register goes into a chain of its own clock, behind a released register of that
# chain, so every chain still runs from its scan_in to its scan_out
proc splice {after flops} {
    global touched
    set head [pin_net $after QN]
    set follower {}
    foreach iterm [$head getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { lappend follower $iterm }
    }
    if {[llength $follower] != 1} { error "control flush: [$after getName] feeds [llength $follower] scan inputs" }
    set follower [lindex $follower 0]
    $follower disconnect
    set previous $head
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [pin_net $flop QN]
    }
    $follower connect $previous
    lappend touched $head
    puts "scan: [llength $flops] flops after [$after getName], ahead of [[$follower getInst] getName]"
}
splice $request_seen [list $flop(flush_drain) $flop(flush_req) $flop(flush_ack_first) $flop(flush_ack_seen)]
splice $request_sync [list $flop(flush_first) $flop(flush_seen) $flop(flush_ack)]

# PLACEMENT
# Each new cell starts at the centre of the released cells it connects to, and only the new cells
# move when the row is legalized
proc neighbour_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed $cell]} continue
            lappend xs [lindex [dict get $placed $cell] 0]
            lappend ys [lindex [dict get $placed $cell] 1]
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst isPlaced]} { dict set placed $inst [$inst getLocation] }
}
set waiting $added
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst $placed]
        if {![llength $centre]} { lappend still $inst; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed $inst $centre
    }
    if {[llength $still] == [llength $waiting]} { error "control flush: no placed neighbour for [llength $still] cells" }
    set waiting $still
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
join_fences
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $added {
    lassign [$inst getLocation] x y
    puts "placed [$inst getName] [[$inst getMaster] getName] at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}

# ROUTING
# The released wires of every net whose pins changed are removed, so the router draws them again
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental
file mkdir $build/reports
detailed_route -output_drc $build/reports/control_flush_drc.rpt
puts "control flush: [llength $added] cells added, [llength $touched] nets routed again"
set channel [open $build/reports/control_flush.txt w]
puts $channel "cells_added [llength $added]"
puts $channel "nets_rerouted [llength $touched]"
foreach inst $added { puts $channel "cell [$inst getName] [[$inst getMaster] getName]" }
foreach net $touched { puts $channel "net [$net getName]" }
close $channel

# SAVE
# Named as the routed stage, so the repair stage starts from it as from any routed database
write_db $build/route.odb
write_def $build/route.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_stage control_flush
report_clock_tree control_flush_clock_tree
