# ----------------------------------------------------------------------------
# check_cells.tcl : checkpoint against the approved cell list
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/check_cells.tcl APPROVED_LIST MACROS SLVT_MAX_PCT CHECKPOINT..
# A checkpoint is a Verilog netlist (.v) or a DEF (.def). MACROS is a list of
# the macro masters that the design may hold.

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh check_cells.tcl APPROVED_LIST MACROS SLVT_MAX_PCT CHECKPOINT.."
    exit 2
}
lassign $argv approved_path macros slvt_max_pct
set checkpoints [lrange $argv 3 end]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set data [read $channel]
    close $channel
    return $data
}

# ----------------------------------------------------------------------------
# Approved list
# ----------------------------------------------------------------------------

set approved [dict create]
foreach line [split [read_text $approved_path] "\n"] {
    set cell [string trim $line]
    if {$cell ne ""} {
        dict set approved $cell 1
    }
}
if {[dict size $approved] == 0} {
    fail "$approved_path lists no cell"
}
foreach macro $macros {
    dict set approved $macro 1
}

# ----------------------------------------------------------------------------
# Netlist and DEF readers
# ----------------------------------------------------------------------------

# Instance count by master over the whole hierarchy of a Verilog netlist.
proc verilog_masters {path} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {//[^\n]*} $text "" text
    set keywords {module endmodule input output inout wire reg assign
        supply0 supply1 tri parameter localparam defparam specify endspecify}

    set modules [dict create]
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
            set module $name
            dict set modules $module [dict create]
            continue
        }
        regsub {^endmodule\s*} $statement "" statement
        if {$module eq "" || $statement eq ""} {
            continue
        }
        if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(} \
                 $statement -> master]} {
            if {$master in $keywords} {
                continue
            }
            set counts [dict get $modules $module]
            dict incr counts $master
            dict set modules $module $counts
        }
    }
    if {[dict size $modules] == 0} {
        fail "$path holds no module"
    }

    # Top: the module that no other one instantiates
    set used [dict create]
    dict for {name counts} $modules {
        foreach master [dict keys $counts] {
            dict set used $master 1
        }
    }
    set tops {}
    foreach name [dict keys $modules] {
        if {![dict exists $used $name]} {
            lappend tops $name
        }
    }
    if {[llength $tops] != 1} {
        fail "$path has [llength $tops] top modules: $tops"
    }
    return [flatten $modules [lindex $tops 0]]
}

proc flatten {modules name} {
    set result [dict create]
    dict for {master count} [dict get $modules $name] {
        if {[dict exists $modules $master]} {
            dict for {leaf leaf_count} [flatten $modules $master] {
                dict incr result $leaf [expr {$count * $leaf_count}]
            }
        } else {
            dict incr result $master $count
        }
    }
    return $result
}

proc def_masters {path} {
    set text [read_text $path]
    if {![regexp -indices {(?n)^\s*COMPONENTS\s+\d+\s*;} $text head] ||
        ![regexp -indices {(?n)^\s*END\s+COMPONENTS} $text tail]} {
        fail "$path has no complete COMPONENTS section"
    }
    set section [string range $text [expr {[lindex $head 1] + 1}] [expr {[lindex $tail 0] - 1}]]
    set result [dict create]
    foreach statement [split $section ";"] {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance master]} {
            dict incr result $master
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set failed 0
foreach checkpoint $checkpoints {
    switch -glob -- $checkpoint {
        *.v     { set masters [verilog_masters $checkpoint] }
        *.def   { set masters [def_masters $checkpoint] }
        default { fail "$checkpoint is neither a netlist (.v) nor a DEF (.def)" }
    }

    set total 0
    set logic 0
    set slvt 0
    set outside [dict create]
    dict for {master count} $masters {
        incr total $count
        if {![dict exists $approved $master]} {
            dict incr outside $master $count
        }
        if {$master in $macros || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr logic $count
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt $count
        }
    }
    if {$logic == 0} {
        fail "$checkpoint holds no logic instance"
    }

    set slvt_pct [expr {100.0 * $slvt / $logic}]
    set outside_count [tcl::mathop::+ 0 {*}[dict values $outside]]
    puts [format "%s: %d instances, %d logic, %d SLVT (%.1f%%), %d outside the list" \
        $checkpoint $total $logic $slvt $slvt_pct $outside_count]
    dict for {master count} $outside {
        puts [format "  outside: %-32s %6d" $master $count]
    }
    if {$outside_count > 0} {
        puts "FAIL: $checkpoint holds cells outside the approved list"
        set failed 1
    }
    if {$slvt_pct > $slvt_max_pct} {
        puts [format "FAIL: %s has %.1f%% SLVT, above %s%%" $checkpoint $slvt_pct $slvt_max_pct]
        set failed 1
    }
}

if {$failed} {
    exit 1
}
puts "PASS: [llength $checkpoints] checkpoint(s) within the approved list"
