# ----------------------------------------------------------------------------
# clock_gate_report.tcl : root clock gates, their enables and branches
# ----------------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1

set report_file $::env(GATE_REPORT)
set spef_file   $::env(GATE_SPEF)

# ----------------------------------------------------------------------------
# Design at SS in both modes
# ----------------------------------------------------------------------------

open_stage $::env(FLOW_INPUT)
set_propagated_clock [all_clocks]
read_sdc -mode func $sdc_file
read_sdc -mode shift constraints/shift.sdc
foreach mode {func shift} {
    define_scene ss_$mode -mode $mode -liberty [dict get $corner_liberty slow]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted, $spef_file"
} else {
    set_routing_layers -signal $route_layer_bottom-$signal_layer_top
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set pairs [root_gate_pairs]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Late rising arrival at a pin, in ps
proc arrival {inst pin} {
    return [expr {[get_property [get_pins [$inst getName]/$pin] arrival_max_rise]}]
}

# Worst setup slack of the paths to or through a pin in one scene, in ps
proc setup_slack {scene direction inst pin} {
    set ends [find_timing_paths $direction [get_pins [$inst getName]/$pin] -path_delay max \
        -scenes $scene -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc cell_text {value {format %.1f}} {
    return [expr {$value eq "" ? "-" : [format $format $value]}]
}

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

set clock_port [clock_port_behind [[lindex $pairs 0 0] findITerm CLK]]
if {$clock_port eq ""} {
    error "the root gates are not reached from a clock port"
}
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set pin_place [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]]

# The root buffer is the port net's one load, if that is a buffer.
set root_buffer ""
set port_loads [[$clock_port getNet] getITerms]
if {[llength $port_loads] == 1 && [cell_kind [[[lindex $port_loads 0] getInst] getMaster]] eq "buffer"} {
    set root_buffer [[lindex $port_loads 0] getInst]
    set root_net    [[$root_buffer findITerm Y] getNet]
    set root_place  [centre $root_buffer]
} else {
    set root_net    [$clock_port getNet]
    set root_place  $pin_place
}

# Tree cells between the root buffer's output and a gate's clock pin
proc tree_level {gate} {
    global root_net
    set level 0
    set net [[$gate findITerm CLK] getNet]
    while {$net ne $root_net} {
        set driver [net_driver $net]
        if {$driver eq "" || [cell_kind [$driver getMaster]] ni {buffer inverter}} {
            return ""
        }
        incr level
        set net [[signal_input $driver] getNet]
    }
    return $level
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Clock pins of registers and memories below a net, through buffers and
# inverters. Clock gates end a branch and are listed apart.
proc branch {net} {
    set sinks {}
    set gates {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            switch [cell_kind [$inst getMaster]] {
                buffer - inverter {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend queue $output
                    }
                }
                gate {
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        lappend gates $inst
                    }
                }
                default {
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        lappend sinks [list $inst [[$iterm getMTerm] getName]]
                    }
                }
            }
        }
    }
    return [list $sinks $gates]
}

# Count, earliest, mean and latest arrival of the sinks of one kind
proc spread {sinks kind} {
    set times {}
    foreach sink $sinks {
        lassign $sink inst pin
        if {[cell_kind [$inst getMaster]] eq $kind} {
            lappend times [arrival $inst $pin]
        }
    }
    if {![llength $times]} {
        return [list 0 "" "" ""]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

lassign [branch $root_net] ungated_sinks gates_below_root
set root_gate_names [lmap pair $pairs {[lindex $pair 0] getName}]
set class_sinks {}
set class_gates 0
foreach gate $gates_below_root {
    if {[$gate getName] in $root_gate_names} {
        continue
    }
    incr class_gates
    lappend class_sinks {*}[lindex [branch [[$gate findITerm GCLK] getNet]] 0]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Root clock gates of $::env(FLOW_INPUT)"
lappend lines "Parasitics: $parasitics"
lappend lines "Corner SS. Times are late rising arrivals and setup slacks in ps, places are"
lappend lines "cell centres in um, and distances are Manhattan distances in um."
lappend lines ""
lappend lines [format "%-18s %-24s %-22s %8s %8s %12s" "Clock root" "Instance" "Cell" "x" "y" "arrival"]
lappend lines [format "%-18s %-24s %-22s %8.2f %8.2f %12s" "[$clock_port getName] pin" [$clock_port getName] port {*}$pin_place -]
if {$root_buffer ne ""} {
    lappend lines [format "%-18s %-24s %-22s %8.2f %8.2f %12.1f" "root buffer" [$root_buffer getName] \
        [[$root_buffer getMaster] getName] {*}$root_place [arrival $root_buffer Y]]
} else {
    lappend lines "root buffer        none, the port drives the gates"
}

lappend lines ""
lappend lines "1. Places"
lappend lines ""
lappend lines [format "%-20s %-24s %8s %8s %7s %6s  %-30s %8s %8s %7s" \
    Gate Cell x y "to root" Level "Enable register" x y "to gate"]
foreach pair $pairs {
    lassign $pair gate register cells
    set gate_place     [centre $gate]
    set register_place [centre $register]
    lappend lines [format "%-20s %-24s %8.2f %8.2f %7.1f %6s  %-30s %8.2f %8.2f %7.1f" \
        [regsub {\.u_cell$} [$gate getName] {}] [[$gate getMaster] getName] {*}$gate_place \
        [distance $gate_place $root_place] [cell_text [tree_level $gate] %d] \
        [$register getName] {*}$register_place [distance $gate_place $register_place]]
}

lappend lines ""
lappend lines "2. Clock arrival"
lappend lines ""
lappend lines "A branch holds the flip-flops and memories reached through buffers and"
lappend lines "inverters. Gate is the arrival at the gate's clock pin, and below the"
lappend lines "flip-flops' mean arrival less it (the insertion delay below the gate)."
lappend lines ""
lappend lines [format "%-20s %7s %7s %10s %7s %7s %7s %9s %7s" \
    Branch Gate Below Flip-flops Min Mean Max Memories Latest]

set branches {}
foreach pair $pairs {
    set gate [lindex $pair 0]
    lappend branches [list [regsub {\.u_cell$} [$gate getName] {}] [arrival $gate CLK] \
        [lindex [branch [[$gate findITerm GCLK] getNet]] 0]]
}
lappend branches [list "class gates ($class_gates)" "" $class_sinks]
lappend branches [list ungated "" $ungated_sinks]

set lows  {}
set highs {}
set means {}
set memory_highs {}
foreach record $branches {
    lassign $record label gate_arrival sinks
    lassign [spread $sinks register] count low mean high
    lassign [spread $sinks memory] memories - - latest
    set below [expr {$gate_arrival eq "" || $mean eq "" ? "" : $mean - $gate_arrival}]
    lappend lines [format "%-20s %7s %7s %10d %7s %7s %7s %9d %7s" $label [cell_text $gate_arrival] \
        [cell_text $below] $count [cell_text $low] [cell_text $mean] [cell_text $high] $memories [cell_text $latest]]
    if {$count} {
        lappend lows $low
        lappend highs $high
        lappend means $mean
    }
    if {$memories} {
        lappend memory_highs $latest
    }
}
set earliest [tcl::mathfunc::min {*}$lows]
set latest   [tcl::mathfunc::max {*}$highs]
lappend lines ""
lappend lines [format "Flip-flops of all branches: %.1f to %.1f ps, a spread of %.1f ps." $earliest $latest \
    [expr {$latest - $earliest}]]
lappend lines [format "Branch means: %.1f to %.1f ps, a spread of %.1f ps." [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means] [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
if {[llength $memory_highs]} {
    lappend lines [format "Memories: latest at %.1f ps." [tcl::mathfunc::max {*}$memory_highs]]
}

lappend lines ""
lappend lines "3. Setup slack"
lappend lines ""
lappend lines "Enable is the worst path to the gate's enable pin, D the worst to the"
lappend lines "register's data pin, and Q the worst path from the register to any end."
lappend lines ""
lappend lines [format "%-20s %12s %12s %12s %12s" Gate "Enable func" "Enable shift" "D func" "Q func"]
foreach pair $pairs {
    lassign $pair gate register cells
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [[$iterm getMTerm] getName]
        }
    }
    lappend lines [format "%-20s %12s %12s %12s %12s" [regsub {\.u_cell$} [$gate getName] {}] \
        [cell_text [setup_slack ss_func -to $gate $root_gate_enable]] \
        [cell_text [setup_slack ss_shift -to $gate $root_gate_enable]] \
        [cell_text [setup_slack ss_func -to $register D]] \
        [cell_text [setup_slack ss_func -through $register $output]]]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
