# ----------------------------------------------------------------------------
# eco_patch.tcl : netlist patch laid into the routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_setup.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) 1 $timing_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
stage_hook eco_patch_open

write_start_record $block $eco_start_record
set record [read_start_record $eco_start_record]

# Pins of every net at the start, to find the nets that the step changes
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

remove_fillers

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set touched   [dict create]
set new_nets  [dict create]
set new_cells {}
set registers {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc must {object what} {
    if {$object eq "NULL" || $object eq ""} {
        error "ECO patch: no $what"
    }
    return $object
}

# The next SI or scan output gate pin along a chain from a net, directly or
# through the buffers and inverters that hold and timing repair put in
proc chain_pin {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        if {$pin eq "SI" || ([string match u_scan_out_gate_* [$load getName]] && $pin eq "A")} {
            return $iterm
        }
    }
    if {$depth < 6} {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                set found [chain_pin [[$load findITerm Y] getNet] [expr {$depth + 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

# A removed flip-flop's chain successor takes its scan input.
proc bridge {block inst} {
    set scan_in [[$inst findITerm SI] getNet]
    set iterm [must [chain_pin [[$inst findITerm QN] getNet]] "chain successor of [$inst getName]"]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $scan_in
    touch $scan_in
}

set counts [dict create]
foreach line [read_lines $::env(ECO_PATCH)] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    set command [lindex $fields 0]
    dict incr counts $command
    switch -- $command {
        bridge {
            bridge $block [must [find_inst $block [lindex $fields 1]] "cell [lindex $fields 1]"]
        }
        remove {
            set inst [must [find_inst $block [lindex $fields 1]] "cell [lindex $fields 1]"]
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            odb::dbInst_destroy $inst
        }
        delete_net {
            set net [must [find_net $block [lindex $fields 1]] "net [lindex $fields 1]"]
            if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
                error "ECO patch: net [$net getName] still has pins"
            }
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
        net {
            touch [odb::dbNet_create $block [lindex $fields 1]]
            dict set new_nets [lindex $fields 1] 1
        }
        cell {
            set master [must [$db findMaster [lindex $fields 2]] "master [lindex $fields 2]"]
            lappend new_cells [odb::dbInst_create $block $master [lindex $fields 1]]
        }
        register {
            # Synthesis maps the register to DFFHQN; the layout holds scan
            # flip-flops with the same D, CLK and QN pins.
            lassign $fields command name master clock
            set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
            lappend new_cells $inst
            lappend registers [list $inst $clock]
        }
        connect {
            lassign $fields command name pin net_name
            set inst [must [find_inst $block $name] "cell $name"]
            set iterm [must [$inst findITerm $pin] "pin $name/$pin"]
            set net [must [find_net $block $net_name] "net $net_name"]
            touch [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            touch $net
        }
        default {
            error "ECO patch: unknown line '$line'"
        }
    }
}
dict for {command count} $counts {
    puts [format "ECO patch lines %-10s %6d" $command $count]
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to, and cells
# that connect only to new cells follow them over a few rounds. On a net of
# the start design only its driver pulls, since its other loads can lie far
# apart, and wide nets (clock, scan enable, resets) do not pull.
set position [dict create]
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            set start_net [expr {![dict exists $new_nets [$net getName]]}]
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ($start_net && ![$other isOutputSignal])} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $is_new $name]} {
                    if {![dict exists $position $name]} {
                        continue
                    }
                    lassign [dict get $position $name] x y
                } else {
                    lassign [inst_centre $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr weight
            }
            foreach bterm [expr {$start_net ? {} : [$net getBTerms]}] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr weight
            }
        }
        if {$weight} {
            dict set position [$inst getName] [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
        }
    }
}

foreach inst $new_cells {
    set name [$inst getName]
    lassign [expr {[dict exists $position $name] ? [dict get $position $name] : $centre}] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
place_new_cells $block $record

# ----------------------------------------------------------------------------
# New registers: clock leaf, scan enable and chain
# ----------------------------------------------------------------------------

proc tree_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
                lappend queue $output
            }
        }
    }
    return $found
}

proc leaf_drivers {net} {
    set leaves {}
    foreach tree_net [tree_nets $net] {
        set sinks 0
        foreach iterm [$tree_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks} {
            foreach iterm [$tree_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves $iterm
                }
            }
        }
    }
    return $leaves
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Port that a scan flip-flop's clock comes from, through gates and buffers
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        set iterm $next
    }
    return ""
}

# Chains as lists of flip-flops, traced from each scan input
proc trace_chains {block} {
    set chains {}
    for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set chain {}
        set net [$port getNet]
        while {[set pin [chain_pin $net]] ne ""} {
            set flop [$pin getInst]
            if {[string match u_scan_out_gate_* [$flop getName]]} {
                break
            }
            lappend chain $flop
            set net [[$flop findITerm QN] getNet]
        }
        lappend chains $chain
    }
    return $chains
}

set chain_of [dict create]
set lengths {}
set chain_ports {}
set index 0
foreach chain [trace_chains $block] {
    foreach flop $chain {
        dict set chain_of [$flop getName] $index
    }
    lappend lengths [llength $chain]
    lappend chain_ports [clock_port [lindex $chain 0]]
    incr index
}
puts "ECO chains before the new registers: $lengths"

set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $chain_of [$inst getName]]} {
        lappend scan_flops [list $inst [inst_centre $inst]]
    }
}

foreach item $registers {
    lassign $item inst clock
    set here [inst_centre $inst]

    # Clock pin on the nearest leaf of its own gate's tree
    set gate [find_inst $block $clock]
    if {$gate ne "NULL"} {
        set root_net [[$gate findITerm GCLK] getNet]
    } else {
        set root_net [[must [$block findBTerm $clock] "clock $clock"] getNet]
    }
    set best ""
    set best_distance inf
    foreach driver [leaf_drivers $root_net] {
        lassign [$driver getAvgXY] found x y
        set gap [distance $here [list $x $y]]
        if {$gap < $best_distance} {
            set best $driver
            set best_distance $gap
        }
    }
    set leaf [[must $best "clock leaf under $clock"] getNet]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    set port [clock_port $inst]

    # Chain: among the shortest chains of its clock, so that they stay
    # balanced, after the flip-flop where the detour is shortest of the
    # twenty nearest. Its scan enable net is that flip-flop's.
    set allowed [lsearch -all -exact $chain_ports $port]
    set shortest inf
    foreach chain $allowed {
        set shortest [expr {min($shortest, [lindex $lengths $chain])}]
    }
    set nearest [lsort -real -index 0 [lmap flop $scan_flops {list [distance $here [lindex $flop 1]] {*}$flop}]]
    set best ""
    set best_cost inf
    set tried 0
    foreach candidate $nearest {
        lassign $candidate gap flop place
        set chain [dict get $chain_of [$flop getName]]
        if {[lsearch -exact $allowed $chain] < 0 || [lindex $lengths $chain] != $shortest} {
            continue
        }
        set next_place [inst_centre [[chain_pin [[$flop findITerm QN] getNet]] getInst]]
        set cost [expr {$gap + [distance $here $next_place] - [distance $place $next_place]}]
        if {$cost < $best_cost} {
            set best $flop
            set best_cost $cost
        }
        if {[incr tried] >= 20} {
            break
        }
    }
    set flop [must $best "scan neighbour for [$inst getName] on $port"]
    set chain [dict get $chain_of [$flop getName]]
    # The new flip-flop goes just ahead of its successor's SI, so that the
    # buffers on the way stay as they are.
    set successor [chain_pin [[$flop findITerm QN] getNet]]
    set output [$successor getNet]
    set own_output [[$inst findITerm QN] getNet]
    $successor disconnect
    $successor connect $own_output
    [$inst findITerm SI] connect $output
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    dict set chain_of [$inst getName] $chain
    set scan_enable [[$flop findITerm SE] getNet]
    [$inst findITerm SE] connect $scan_enable
    foreach net [list $output $own_output $scan_enable] {
        touch $net
    }
    puts [format "ECO register %s on %s (%.1f um), after %s in chain %d" [$inst getName] [$leaf getName] \
        [expr {double($best_distance) / $dbu}] [$flop getName] $chain]
}
puts "ECO chains after the new registers: $lengths"
global_connect

# ----------------------------------------------------------------------------
# Timing-driven placement of the new cells
# ----------------------------------------------------------------------------

# The placer moves only the new cells, around the LOCKED start cells, and
# may buffer and size on the way. Start cells and clock nets are dont_touch
# while it runs, so that it leaves the release's logic and clock tree alone.
set cells_before [llength [$block getInsts]]
set untouched [hold_design $block $record]
set placed [hold_start_cells $block $record]
estimate_parasitics -placement
report_eco_timing placed
set padded [lmap inst [$block getInsts] {expr {[dict exists $record [$inst getName]] ? [continue] : $inst}}]
set_placement_padding -instances $padded -left $eco_padding -right $eco_padding
global_placement -timing_driven -incremental -density $place_density
detailed_placement
release_start_cells $placed
release_design $untouched
check_placement -verbose
estimate_parasitics -placement
report_eco_timing spread
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $record [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts [format "ECO placer cells %d" [expr {[llength [$block getInsts]] - $cells_before}]]

# ----------------------------------------------------------------------------
# Changed nets and checkpoint
# ----------------------------------------------------------------------------

set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend changed $name
    }
}
write_lines $eco_nets_file [lsort $changed]
write_lines $eco_cells_file [lsort [lmap inst $new_cells {$inst getName}]]
puts [format "ECO nets with changed pins %d" [llength $changed]]
report_cell_changes $block $record

save_stage 1_patch
