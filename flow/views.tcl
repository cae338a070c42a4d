# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of the block for one mode and corner
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Timing views for the chip leave out the port drivers, which the chip's own
# cells replace. Each corner is written in a session of its own, because
# with several corners loaded the fast view took the slow corner's delays.
set ::clock_tree_built 1
set ::timing_model_views 1
set corner $::env(FLOW_CORNER)
open_stage $::env(FLOW_INPUT) 0 [list $corner]

# The constraints follow the parasitics, so that the port budgets count from
# the extracted clock arrival.
set final_dir $build_dir/final
read_spef $final_dir/$design_top.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set views_dir $build_dir/views
file mkdir $views_dir
set view_name ${design_top}_${sdc_mode}_$corner

# ----------------------------------------------------------------------------
# Budget reference
# ----------------------------------------------------------------------------

# The budgets count from one register near each clock's mean arrival. Its
# early and late arrival let a chip, or a wrapper around the view, apply the
# same budgets at the block's pins.
set reference_pins {}
set channel [open $views_dir/${view_name}_reference.txt w]
puts $channel "# clock  reference pin  early (ps)  late (ps)"
foreach clock [all_clocks] {
    set pin [lindex [at_mean_arrival $clock] 3]
    dict set reference_pins [get_name $clock] $pin
    puts $channel [format "%-8s %s %.2f %.2f" [get_name $clock] [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $channel

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

proc delay_extremes {objects edges} {
    set extremes {}
    foreach object $objects {
        set early [lmap edge $edges { get_property $object arrival_min_$edge }]
        set late  [lmap edge $edges { get_property $object arrival_max_$edge }]
        if {"INF" in $early || "-INF" in $late} continue
        dict set extremes [get_name $object] [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    return $extremes
}

# The model writer keeps the derates in the port checks but leaves them off
# the clock-to-output arcs and the clock tree arcs, so the grant outputs came
# out 28 ps early at SS against flat timing. Those arcs are scaled afterwards
# by the ratio of each output's, and each clock's reference, derated delay
# to its plain one.
set outputs [all_outputs]
set derated_outputs [delay_extremes $outputs {rise fall}]
set derated_clocks  [delay_extremes [dict values $reference_pins] rise]

set library $views_dir/$view_name.lib
write_timing_model -corner $corner -library_name $view_name $library.plain

unset_timing_derate
set plain_outputs [delay_extremes $outputs {rise fall}]
set plain_clocks  [delay_extremes [dict values $reference_pins] rise]

set scales {}
dict for {port times} $derated_outputs {
    lassign $times early late
    lassign [dict get $plain_outputs $port] plain_early plain_late
    dict set scales $port [list [expr {$early / $plain_early}] [expr {$late / $plain_late}]]
}
dict for {clock pin} $reference_pins {
    lassign [dict get $derated_clocks [get_name $pin]] early late
    lassign [dict get $plain_clocks [get_name $pin]] plain_early plain_late
    dict set scales $clock [list [expr {$early / $plain_early}] [expr {$late / $plain_late}]]
}

proc scale_values {line factor} {
    if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        return $line
    }
    set scaled [lmap number [split $numbers ,] { format %.3f [expr {$number * $factor}] }]
    return "$head[join $scaled ,]$tail"
}

# The view marks its early arcs with an sdf_cond. Checks, transitions and
# limits are left as written.
set channel [open $library.plain r]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set scaled_groups 0
set in_delay 0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set timing_type ""
        set early 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set timing_type ""
        set early 0
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        set early 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        switch -- $timing_type {
            min_clock_tree_path { set factor [lindex [dict get $scales $pin] 0] }
            max_clock_tree_path { set factor [lindex [dict get $scales $pin] 1] }
            default             { set factor [lindex [dict get $scales $pin] [expr {$early ? 0 : 1}]] }
        }
        set in_delay 1
        incr scaled_groups
    } elseif {$in_delay && [regexp {^\s*\}} $line]} {
        set in_delay 0
    } elseif {$in_delay} {
        set line [scale_values $line $factor]
    }
    lappend output $line
}
set channel [open $library w]
puts -nonewline $channel [join $output "\n"]
close $channel
file delete $library.plain
puts "scaled $scaled_groups delay tables of $view_name by the derates"

if {$sdc_mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
}
