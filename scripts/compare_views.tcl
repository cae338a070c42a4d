# ----------------------------------------------------------------------------
# compare_views.tcl : table of view against flat port timing
# ----------------------------------------------------------------------------

lassign $argv tolerance table
set reports [lrange $argv 2 end]

proc read_report {file} {
    set channel [open $file r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set header [split [lindex $lines 0] "\t"]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header]} {
            error "$file: cannot read '$line'"
        }
        foreach name $header value $fields {
            dict set rows [lindex $fields 0] $name $value
        }
    }
    if {![dict size $rows]} {
        error "$file: no port groups"
    }
    return $rows
}

set figures {}
foreach file $reports {
    if {![regexp {([a-z]+)_([a-z]+)_(view|flat)\.tsv$} $file -> mode corner side]} {
        error "$file: not named MODE_CORNER_SIDE.tsv"
    }
    dict set figures $mode $corner $side [read_report $file]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Slacks are compared after the flat block's CRPR credit, which a view
# cannot carry, is taken off. The credit is listed beside them.
set columns {setup hold output_late output_early}
set failures {}
set out [list [format "%-6s %-7s %-10s %5s  %-29s %-29s %-21s %-21s" mode corner group ports \
    "setup view/flat/crpr/diff" "hold view/flat/crpr/diff" "late out view/flat/diff" "early out view/flat/diff"]]
dict for {mode corners} $figures {
    dict for {corner sides} $corners {
        foreach side {view flat} {
            if {![dict exists $sides $side]} {
                error "$mode $corner: no $side report"
            }
        }
        dict for {group flat} [dict get $sides flat] {
            if {![dict exists $sides view $group]} {
                error "$mode $corner: no view figures for $group"
            }
            set view [dict get $sides view $group]
            set cells {}
            foreach column $columns {
                set credit [expr {$column in {setup hold} ? [dict get $flat ${column}_crpr] : ""}]
                set width [expr {$column in {setup hold} ? 29 : 21}]
                set a [dict get $view $column]
                set b [dict get $flat $column]
                if {$a eq ".." && $b eq ".."} {
                    lappend cells [format "%-${width}s" "  .."]
                    continue
                }
                if {$a eq ".." || $b eq ".."} {
                    lappend cells [format "%-${width}s" "$a / $b  !"]
                    lappend failures "$mode $corner $group $column: timed on one side only (view $a, flat $b)"
                    continue
                }
                set diff [expr {$a - ($credit eq "" ? $b : $b - $credit)}]
                set mark [expr {abs($diff) > $tolerance ? "!" : ""}]
                if {$credit eq ""} {
                    lappend cells [format "%-${width}s" [format "%7.1f %7.1f %+5.1f%s" $a $b $diff $mark]]
                } else {
                    lappend cells [format "%-${width}s" [format "%7.1f %7.1f %4.1f %+5.1f%s" $a $b $credit $diff $mark]]
                }
                if {$mark ne "" && $credit eq ""} {
                    lappend failures [format "%s %s %s %s: view %.1f ps, flat %.1f ps, more than %s ps apart" \
                        $mode $corner $group $column $a $b $tolerance]
                } elseif {$mark ne ""} {
                    lappend failures [format "%s %s %s %s: view %.1f ps, flat %.1f ps less %s ps of CRPR credit, more than %s ps apart" \
                        $mode $corner $group $column $a $b $credit $tolerance]
                }
            }
            lappend out [format "%-6s %-7s %-10s %5s  %s" $mode $corner $group [dict get $flat ports] [join $cells " "]]
        }
    }
}

lappend out ""
foreach failure $failures {
    lappend out "FAIL: $failure"
}
if {[llength $failures]} {
    lappend out "FAIL: [llength $failures] figures of the views differ from flat timing"
} else {
    lappend out "PASS: every view figure within $tolerance ps of flat timing"
}

set channel [open $table w]
puts $channel [join $out "\n"]
close $channel
puts [join $out "\n"]
exit [expr {[llength $failures] > 0}]
