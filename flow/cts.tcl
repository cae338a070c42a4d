# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clocks and timing repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
open_stage $::env(FLOW_INPUT) 1 $timing_corners

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set_wire_rc -clock -layer $clock_wire_layer
stage_hook cts_open

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder balances macros on a tree of their own, which clocked them
# well ahead of the registers they exchange data with. Their clock pins are
# taken off here and joined to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} {
            continue
        }
        set net [$iterm getNet]
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew \
    -no_inverters

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

proc is_tree_cell {inst} {
    string match {BUF*} [[$inst getMaster] getName]
}

# Nets of the tree below a net, through the tree builder's buffers.
proc tree_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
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

# A leaf net drives register clock pins directly.
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
            return 1
        }
    }
    return 0
}

# Each macro gets a buffer of its own beside its clock pin, a copy of the
# nearest leaf buffer fed from that buffer's input, so that it sees the
# latency of the registers around it.
set macro_leaf_buffers {}
foreach record $macro_clocks {
    lassign $record iterm net_name
    set macro [$iterm getInst]
    set name [$macro getName]
    lassign [$iterm getAvgXY] found x y
    if {[dict exists $macro_leaf_buffers $name]} {
        $iterm connect [[[dict get $macro_leaf_buffers $name] findITerm Y] getNet]
        continue
    }

    set best ""
    set best_distance inf
    foreach net [tree_nets [$block findNet $net_name]] {
        if {![is_leaf $net]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [$driver getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best [$driver getInst]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no register leaf under $net_name for $name"
    }

    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_[regsub -all {\.} $name _]]
    set output [odb::dbNet_create $block clknet_macro_[regsub -all {\.} $name _]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set macro_leaf_buffers $name $buffer
    puts [format "%-28s fed beside the leaf buffer %-30s %6.1f um away" $name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the registers once the tree is
# built, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
add_shift_mode
stage_hook cts_repair

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/cts_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/cts_hold_paths.txt

save_stage 7_cts
