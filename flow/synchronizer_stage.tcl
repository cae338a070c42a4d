# ----------------------------------------------------------------------------
# synchronizer_stage.tcl : finds the first stage of a synchronizer
# ----------------------------------------------------------------------------

# A synchronizer's first stage: its data starts at a register of another
# clock, with the mode's constants, or at an asynchronous input through at
# most one gate. Domains go by the clock port that each register's clock pin
# traces back to.
proc first_stage {inst} {
    global domain
    set data [sta::db_to_sta_pin [$inst findITerm D]]
    foreach start [get_fanin -to $data -startpoints_only -trace_arcs enabled] {
        if {[get_property $start is_port]} {
            continue
        }
        set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
        if {[dict exists $domain $register] && [dict get $domain $register] ne [dict get $domain $inst]} {
            return 1
        }
    }
    return [near_async_input [$inst findITerm D] 1]
}
