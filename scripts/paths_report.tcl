# ----------------------------------------------------------------------------
# paths_report.tcl : worst paths of the final layout at one corner
# ----------------------------------------------------------------------------

source flow/setup.tcl

# One corner per session, as at sign-off. The fast corner reports hold, the
# slow one setup.
set ::clock_tree_built 1
set corner          $::env(FLOW_CORNER)
set timing_corners  [list $corner]
set path_count      5
set report_dir      $build_dir/reports

open_stage $::env(FLOW_INPUT) 1 $timing_corners
add_shift_mode
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
read_spef $build_dir/final/$design_top.spef

# Every driver must carry extracted parasitics, or the report times
# estimated wires.
with_output_to_variable text {report_parasitic_annotation}
puts $text
if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAIL no driver counts in the annotation report"
    exit 1
}
if {$bare + $partial > 0} {
    puts "FAIL $bare drivers without parasitics and $partial with part of them"
    exit 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Writes the worst paths of one scene over all path groups, each in full
# with its launch and capture clock paths.
proc report_worst {scene delay file} {
    global path_count
    set ends [find_timing_paths -path_delay $delay -scenes $scene \
        -group_path_count $path_count -sort_by_slack]
    set ends [lrange $ends 0 [expr {$path_count - 1}]]
    if {[llength $ends] < $path_count} {
        puts "FAIL $scene: [llength $ends] $delay paths found, $path_count wanted"
        exit 1
    }

    set channel [open $file w]
    puts $channel "Worst $path_count $delay paths of scene $scene over all path groups"
    close $channel
    set rank 0
    foreach end $ends {
        incr rank
        set from  [get_property $end startpoint]
        set to    [get_property $end endpoint]
        set slack [get_property $end slack]
        set line  [format "path %d  slack %s  from %s  to %s" $rank $slack \
            [get_full_name $from] [get_full_name $to]]
        puts "$scene: $line"
        set channel [open $file a]
        puts $channel "\n$line\n"
        close $channel
        report_checks -path_delay $delay -scenes $scene -from $from -to $to \
            -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 >> $file
    }
}

if {$corner eq "slow"} {
    report_worst slow max $report_dir/paths_setup_func_ss.txt
    report_worst shift_slow max $report_dir/paths_setup_shift_ss.txt
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
        > $report_dir/paths_setup_func_ss_endpoints.txt
    report_clock_skew -setup -scenes slow -digits 1 > $report_dir/paths_skew_func_ss.txt
} else {
    report_worst fast min $report_dir/paths_hold_func_ff.txt
    report_worst shift_fast min $report_dir/paths_hold_shift_ff.txt
    report_clock_skew -hold -scenes fast -digits 1 > $report_dir/paths_skew_func_ff.txt
    report_clock_skew -hold -scenes shift_fast -digits 1 > $report_dir/paths_skew_shift_ff.txt
}
