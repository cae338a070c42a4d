# ----------------------------------------------------------------------------
# synchronizer_stage.tcl : synchronizer first stages and asynchronous inputs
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

# Whether an input pin reaches an asynchronous input port through buffers,
# inverters and at most the given number of other gates
proc near_async_input {iterm gates} {
    global async_inputs
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in $async_inputs}]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [$driver getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            set iterm [$driver findITerm A]
            continue
        }
        if {$gates == 0 || [$master isSequential]} {
            return 0
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [near_async_input $input [expr {$gates - 1}]]} {
                return 1
            }
        }
        return 0
    }
    return 0
}
