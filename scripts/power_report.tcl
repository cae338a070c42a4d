# ----------------------------------------------------------------------------
# power_report.tcl : standard-cell power of one testbench run
# ----------------------------------------------------------------------------

source flow/settings.tcl

set run             $::env(POWER_RUN)
set bench_log       $::env(POWER_LOG)
set dump_file       $::env(POWER_VCD)
set dump_scope      $::env(POWER_SCOPE)
set result_file     $::env(POWER_OUT)
set annotated_min   $::env(POWER_ANNOTATED_MIN_PCT)
set macro_count     $::env(POWER_MACROS)

file delete -force $result_file

set failures 0
proc fail {text} {
    global failures run
    puts "FAIL $run: $text"
    incr failures
}

proc stop_on_failure {} {
    global failures
    if {$failures} {
        exit 1
    }
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Window of the run
# ----------------------------------------------------------------------------

set lines [split [string trimright [read_text $bench_log]] "\n"]
if {[lindex $lines end] ne "BENCH PASS"} {
    fail "$bench_log does not end with BENCH PASS"
}
foreach edge {start end} {
    set line [lsearch -inline -regexp $lines "^FIGURE ${run}_${edge}_ns \[0-9\]+(\\.\[0-9\]+)?\$"]
    if {$line eq ""} {
        fail "no FIGURE ${run}_${edge}_ns line in $bench_log"
    } else {
        set window_ns($edge) [lindex $line 2]
    }
}
stop_on_failure
if {$window_ns(end) <= $window_ns(start)} {
    fail "window $window_ns(start) to $window_ns(end) ns is empty"
}

# The dump's own time step converts the window, which the bench prints to 0.1 ns.
set channel [open $dump_file r]
set header [read $channel 4096]
close $channel
set step_ns {fs 1e-6 ps 1e-3 ns 1.0}
if {![regexp {\$timescale\s+(1|10|100)\s*(fs|ps|ns)\s+\$end} $header -> step_count step_unit]} {
    fail "no time scale in the header of $dump_file"
}
stop_on_failure
set step [expr {$step_count * [dict get $step_ns $step_unit]}]
set begin_time [expr {round($window_ns(start) / $step)}]
set end_time   [expr {round($window_ns(end) / $step)}]

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

set vt_names {R RVT L LVT SL SLVT}
foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_verilog $::env(POWER_NETLIST)
link_design $design_top

# The flow writes its SDC at the slow corner, and its input drivers name the
# slow library. The same cells are taken from the typical library here.
set typical_sdc [file rootname $result_file]_typical.sdc
set channel [open $typical_sdc w]
puts -nonewline $channel [string map {_SS_nldm_ _TT_nldm_} [read_text $::env(POWER_SDC)]]
close $channel
read_sdc $typical_sdc

# ----------------------------------------------------------------------------
# Parasitics and activity
# ----------------------------------------------------------------------------

read_spef $::env(POWER_SPEF)
set parasitics_report [file rootname $result_file]_parasitics.txt
report_parasitic_annotation > $parasitics_report
set text [read_text $parasitics_report]
if {![regexp {Found (\d+) unannotated drivers} $text -> bare_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers]} {
    fail "no driver counts in $parasitics_report"
} elseif {$bare_drivers + $partial_drivers > 0} {
    fail "$bare_drivers drivers without parasitics and $partial_drivers with part of them"
}

read_vcd -nets -scope $dump_scope -begin_time $begin_time -end_time $end_time $dump_file

set activity_report [file rootname $result_file]_activity.txt
report_activity_annotation > $activity_report
set pins 0
set pins_annotated 0
foreach {line source count} [regexp -all -line -inline {^\s*(\S+)\s+(\d+)\s*$} [read_text $activity_report]] {
    incr pins $count
    if {$source eq "vcd"} {
        incr pins_annotated $count
    }
}
if {$pins == 0} {
    fail "no pin counts in $activity_report"
}
stop_on_failure
set annotated_pct [expr {100.0 * $pins_annotated / $pins}]
puts [format "activity %d of %d pins from the dump (%.2f%%)" $pins_annotated $pins $annotated_pct]
if {$annotated_pct < $annotated_min} {
    fail [format "%.2f%% of the pins have activity from the dump, below %s%%" $annotated_pct $annotated_min]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set groups_report [file rootname $result_file]_groups.txt
report_power -digits 4 > $groups_report
puts [read_text $groups_report]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [read_text $groups_report] -> \
        design(internal) design(switching) design(leakage) design(total)]} {
    fail "no Total line in $groups_report"
}

set macros {}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        lappend macros [get_full_name $cell]
    }
}
if {[llength $macros] != $macro_count} {
    fail "[llength $macros] macro instances, $macro_count expected"
}
stop_on_failure

set instances_report [file rootname $result_file]_instances.txt
report_power -instances [get_cells *] -digits 4 > $instances_report

set columns {internal switching leakage total}
foreach column $columns {
    set all($column) 0.0
    set cells($column) 0.0
}
set macro_rows 0
foreach {line internal switching leakage total name} \
        [regexp -all -line -inline {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} [read_text $instances_report]] {
    if {![string is double -strict $total]} {
        continue
    }
    foreach column $columns {
        set all($column) [expr {$all($column) + [set $column]}]
    }
    if {$name in $macros} {
        incr macro_rows
        continue
    }
    foreach column $columns {
        set cells($column) [expr {$cells($column) + [set $column]}]
    }

    # Registers keep their module's prefix, the other cells are grouped by kind.
    switch -glob -- $name {
        *.*     { set group [lindex [split $name .] 0] }
        clkbuf* { set group "clock tree" }
        hold*   { set group "hold buffers" }
        default { set group "other logic" }
    }
    if {![info exists breakdown($group)]} {
        set breakdown($group) {0.0 0}
    }
    lassign $breakdown($group) group_total group_cells
    set breakdown($group) [list [expr {$group_total + $total}] [incr group_cells]]
}

if {$macro_rows != $macro_count} {
    fail "$macro_rows macro rows in $instances_report, $macro_count expected"
}

# The rows are rounded, so their sum may stray from the design total a little.
if {abs($all(total) - $design(total)) > 0.005 * $design(total)} {
    fail [format "instance rows add up to %.4e W, the design total is %.4e W" $all(total) $design(total)]
}
stop_on_failure

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

puts "standard cells by group, highest first"
puts [format "  %-24s %8s %10s %7s" group cells power_mw share]
set ranking {}
foreach group [array names breakdown] {
    lappend ranking [list [lindex $breakdown($group) 0] $group]
}
foreach entry [lsort -real -decreasing -index 0 $ranking] {
    set group [lindex $entry 1]
    lassign $breakdown($group) group_total group_cells
    puts [format "  %-24s %8d %10.4f %6.1f%%" $group $group_cells [expr {1e3 * $group_total}] \
        [expr {100.0 * $group_total / $cells(total)}]]
}

set channel [open $result_file w]
puts $channel "run $run"
puts $channel "window_ns $window_ns(start) $window_ns(end)"
puts $channel "pins $pins"
puts $channel "pins_annotated $pins_annotated"
foreach column $columns {
    puts $channel [format "%s_mw %.6f" $column [expr {1e3 * $cells($column)}]]
}
puts $channel [format "macro_mw %.6f" [expr {1e3 * ($all(total) - $cells(total))}]]
close $channel
puts [read_text $result_file]
