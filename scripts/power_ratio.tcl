# ----------------------------------------------------------------------------
# power_ratio.tcl : idle to full-load standard-cell power check
# ----------------------------------------------------------------------------

lassign $argv limit_pct idle_file workload_file

set keys {run window_ns pins pins_annotated internal_mw switching_mw leakage_mw total_mw}
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc read_result {path} {
    global keys
    set result {}
    if {[catch {open $path r} channel]} {
        fail "no result $path"
        return $result
    }
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] >= 2} {
            dict set result [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $channel
    foreach key $keys {
        if {![dict exists $result $key]} {
            fail "$path has no $key line"
        } elseif {$key ni {run window_ns} && ![string is double -strict [dict get $result $key]]} {
            fail "$path: $key is not a number"
        }
    }
    return $result
}

set idle     [read_result $idle_file]
set workload [read_result $workload_file]
if {$failures} {
    exit 1
}

# ----------------------------------------------------------------------------
# Figures of both runs
# ----------------------------------------------------------------------------

puts [format "%-9s %-19s %10s %10s %10s %10s %8s %10s" \
    run window_ns internal_mw switching_mw leakage_mw total_mw leakage annotated]
foreach result [list $idle $workload] {
    dict with result {
        puts [format "%-9s %-19s %10.4f %10.4f %10.4f %10.4f %7.1f%% %9.2f%%" \
            $run [join $window_ns -] $internal_mw $switching_mw $leakage_mw $total_mw \
            [expr {$total_mw > 0 ? 100.0 * $leakage_mw / $total_mw : 0.0}] \
            [expr {100.0 * $pins_annotated / $pins}]]
    }
}

if {[dict get $workload total_mw] <= 0} {
    fail "workload power is not positive"
    exit 1
}

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

set idle_mw     [dict get $idle total_mw]
set workload_mw [dict get $workload total_mw]
set ratio_pct   [expr {100.0 * $idle_mw / $workload_mw}]
puts [format "POWER idle_mw %.4f workload_mw %.4f ratio_pct %.2f" $idle_mw $workload_mw $ratio_pct]
if {$ratio_pct > $limit_pct} {
    fail [format "idle power is %.2f%% of full load, above %s%%" $ratio_pct $limit_pct]
    exit 1
}
puts [format "PASS idle power is %.2f%% of full load, at most %s%%" $ratio_pct $limit_pct]
