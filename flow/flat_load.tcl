# Both levels' final netlists read as one design at one corner, with their parasitics and the
# top's constraints, the port reference narrowed to the top's own registers. Sourced by
# flat_timing.tcl and clock_branches.tcl, which set tag, flow_root, out, platform, lib_dir and netlists.

# THRESHOLD VOLTAGES
# Only the thresholds that the final netlists use are read
set vts {}
foreach {vt suffix} {RVT R LVT L SLVT SL} {
    foreach netlist $netlists {
        if {![catch {exec grep -q -m1 "_ASAP7_75t_$suffix " $netlist}]} {
            lappend vts $vt $suffix
            break
        }
    }
}

# LIBRARIES
# No LEF is read, so the design links from Liberty alone and keeps the tile instances that
# their SPEF needs. The sequential library goes first, since the first one read sets the units.
foreach {vt suffix} $vts { read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib }
foreach {vt suffix} $vts {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz }
}
# Typical view only, derated by the constraints
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
# The tile comes in as its netlist, so the eight instances are timed cell by cell
foreach netlist $netlists { read_verilog $netlist }
link_design operand_buffet

# PARASITICS
# The top's SPEF comes as a copy that takes the netlist's names of its clock nets
read_spef $env(FLAT_TOP_SPEF)
set tiles [lsort [lmap tile [get_cells -filter "ref_name == buffet_tile" u_tile_*] { get_full_name $tile }]]
foreach tile $tiles { read_spef -path $tile $flow_root/buffet_tile/final.spef }

# CONSTRAINTS
# The port budgets count from the mean arrival of the clock tree at the top's own registers,
# as in the top's own session: a copy of the constraints narrows the helper's registers right
# after it is sourced (flat_reference.tcl).
set ::clock_tree_built 1
set sdc_in [open constraints/operand_buffet_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set helper "source /opt/signoff/sdc.tcl\n"
set at [string first $helper $sdc_text]
if {$at < 0} { error "flat timing: the constraints do not source the SDC helper" }
set at [expr {$at + [string length $helper]}]
set sdc_copy $out/operand_buffet_func_flat_$tag.sdc
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out "[string range $sdc_text 0 $at-1]source [file normalize flow/flat_reference.tcl]\n[string range $sdc_text $at end]"
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

