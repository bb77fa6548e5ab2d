# Port reference of the flat timing run. The specification counts the top's port budgets
# from the mean clock arrival at the top's own registers, which is what the top's own
# session sees, since the tiles come to it as blocks. In the flat design the tiles'
# flip-flops are registers too, so the SDC helper's sinks are narrowed to the registers
# outside the tile instances before the constraints ask for their reference.
# Sourced by the constraints' copy in flat_timing.tcl, right after the helper.
if {[info commands ::clock_arrival::sinks] eq ""} {
    error "flat reference: the SDC helper defines no ::clock_arrival::sinks to narrow"
}
if {[info commands ::clock_arrival::sinks_all] eq ""} {
    rename ::clock_arrival::sinks ::clock_arrival::sinks_all
}
proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::sinks_all $clock] {
        dict for {pin time} $pins {
            if {![string match {u_tile_*/*} [get_full_name $pin]]} { dict set found $corner $pin $time }
        }
    }
    if {[dict size [::clock_arrival::sinks_all $clock]] && ![dict size $found]} {
        error "flat reference: no register of $clock outside the tiles"
    }
    return $found
}
