# ----------------------------------------------------------------------------
# check_design.tcl : constraints, macros and supplies of a checkpoint
# ----------------------------------------------------------------------------

source flow/setup.tcl
open_stage $::env(FLOW_INPUT) 0

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The warnings of the reader name every object that matched nothing and
# every exception that was dropped for an empty list.
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-0(36[0-9]|47[0-9])} $line]} {
        lappend failures "constraints: $line"
    }
}

estimate_parasitics -placement

utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log

set heading ""
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        if {![string match "*input ports missing set_input_delay*" $heading]} {
            lappend failures "check_setup: $heading"
        }
    } elseif {[string match "*input ports missing set_input_delay*" $heading]} {
        # Asynchronous inputs carry a set_max_delay and no input delay.
        set port [string trim $line]
        if {$port ne "" && $port ni $async_inputs} {
            lappend failures "check_setup: input $port has no delay"
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {$x % $grid || $y % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid of $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "Checked [file tail $::env(FLOW_INPUT)] with [file tail $sdc_file]: [llength $macros] macros"
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "PASS: constraints, macros and supplies"
