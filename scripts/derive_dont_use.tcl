# ----------------------------------------------------------------------------
# derive_dont_use.tcl : approved cell list from the kit's Liberty
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/derive_dont_use.tcl OUTPUT_DIR
# Writes OUTPUT_DIR/dont_use.txt and OUTPUT_DIR/approved.txt.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh derive_dont_use.tcl OUTPUT_DIR"
    exit 2
}
set output_dir [lindex $argv 0]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "FLOW_HOME is not set"
    exit 2
}
set platform_dir $env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

set flavours   {R L SL}
set vt_of      {R RVT L LVT SL SLVT}
set families   {AO OA INVBUF SIMPLE SEQ}

proc liberty_file {lib_dir family vt} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
        puts stderr "expected one SS Liberty file for $family $vt, found [llength $found]"
        exit 1
    }
    return [lindex $found 0]
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

# Returns a dict: cell -> {outputs {pin function ..} inputs {pins}}.
proc read_cells {path} {
    set cells [dict create]
    set cell ""
    set pin ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
            set pin ""
            dict set cells $cell [dict create outputs {} inputs {} sequential 0]
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
            dict set cells $cell sequential 1
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            if {$direction eq "input"} {
                set inputs [dict get $cells $cell inputs]
                lappend inputs $pin
                dict set cells $cell inputs $inputs
            }
        } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            set outputs [dict get $cells $cell outputs]
            dict set outputs $pin $function
            dict set cells $cell outputs $outputs
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

# Evaluates a Liberty function (operators ! ' * & + | ^, parentheses,
# juxtaposition as AND) for one assignment given as a dict.
proc evaluate {function values} {
    set expression [string map {" " ""} $function]
    set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)'} $expression {!\1}]
    set expression [regsub -all {\)'} $expression {)!}]
    if {[string first ' $expression] >= 0} {
        error "cannot read function '$function'"
    }
    set tcl_expression ""
    set previous ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()]|[01]} $expression] {
        if {[regexp {^[A-Za-z_(!01]} $token] && [regexp {^([A-Za-z0-9_]+|\))$} $previous]} {
            append tcl_expression " && "
        }
        switch -- $token {
            "*" - "&" { append tcl_expression " && " }
            "+" - "|" { append tcl_expression " || " }
            "^"       { append tcl_expression " ^ " }
            "!"       { append tcl_expression "!" }
            "(" - ")" { append tcl_expression $token }
            "0" - "1" { append tcl_expression $token }
            default {
                if {![dict exists $values $token]} {
                    error "function '$function' names unknown pin $token"
                }
                append tcl_expression [dict get $values $token]
            }
        }
        set previous $token
    }
    return [expr ($tcl_expression) ? 1 : 0]
}

# Truth table as a list indexed by the input assignment (bit i = input i).
proc truth_table {function inputs} {
    set table {}
    set count [llength $inputs]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set values [dict create]
        for {set bit 0} {$bit < $count} {incr bit} {
            dict set values [lindex $inputs $bit] [expr {($row >> $bit) & 1}]
        }
        lappend table [evaluate $function $values]
    }
    return $table
}

proc popcount {value} {
    set count 0
    while {$value} {
        incr count [expr {$value & 1}]
        set value [expr {$value >> 1}]
    }
    return $count
}

# Monotone increasing G with F = G or F = !G, or "" if F is neither
# positive nor negative unate in every input.
proc monotone_core {table count} {
    set rows [expr {1 << $count}]
    set increasing 1
    set decreasing 1
    for {set row 0} {$row < $rows} {incr row} {
        for {set bit 0} {$bit < $count} {incr bit} {
            if {$row & (1 << $bit)} { continue }
            set low  [lindex $table $row]
            set high [lindex $table [expr {$row | (1 << $bit)}]]
            if {$high < $low} { set increasing 0 }
            if {$high > $low} { set decreasing 0 }
        }
    }
    if {$increasing} { return $table }
    if {$decreasing} {
        set core {}
        foreach value $table { lappend core [expr {1 - $value}] }
        return $core
    }
    return ""
}

# Longest series stack of the complex gate that builds G and its inverse.
# The pull-down network conducts on the prime implicants of G and the pull-up
# network on its prime implicates, so each stack is as deep as the largest.
proc series_stack {core count} {
    set rows [expr {1 << $count}]
    set full [expr {$rows - 1}]
    set deepest 0
    for {set row 0} {$row < $rows} {incr row} {
        set minimal_true  [lindex $core $row]
        set minimal_false [expr {![lindex $core [expr {$full ^ $row}]]}]
        for {set bit 0} {$bit < $count} {incr bit} {
            if {!($row & (1 << $bit))} { continue }
            set smaller [expr {$row & ~(1 << $bit)}]
            if {[lindex $core $smaller]} { set minimal_true 0 }
            if {![lindex $core [expr {$full ^ $smaller}]]} { set minimal_false 0 }
        }
        if {$minimal_true || $minimal_false} {
            set deepest [expr {max($deepest, [popcount $row])}]
        }
    }
    return $deepest
}

proc is_majority {table count} {
    if {$count != 3} { return 0 }
    set majority {}
    for {set row 0} {$row < 8} {incr row} {
        lappend majority [expr {[popcount $row] >= 2}]
    }
    set minority {}
    foreach value $majority { lappend minority [expr {1 - $value}] }
    return [expr {$table eq $majority || $table eq $minority}]
}

proc is_parity {table count} {
    if {$count < 2} { return 0 }
    set odd {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        lappend odd [expr {[popcount $row] & 1}]
    }
    set even {}
    foreach value $odd { lappend even [expr {1 - $value}] }
    return [expr {$table eq $odd || $table eq $even}]
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

set compound_pattern {^(AOI?[0-9]+|OAI?[0-9]+|A2O1A1I|A2O1A1O1I|O2A1O1I)x}

set rule_names {
    weak_drive      "logic cell below x1 drive"
    deep_stack      "AND-OR compound cell with three or more in series"
    adder_majority  "full adder, half adder or majority cell"
}
set counts [dict create weak_drive 0 deep_stack 0 adder_majority 0]

set approved {}
set barred {}
set compound_kept {}

foreach vt_tag $flavours {
    set vt [dict get $vt_of $vt_tag]
    foreach family $families {
        set path [liberty_file $platform_dir/lib/NLDM $family $vt]
        dict for {cell data} [read_cells $path] {
            set reasons {}
            set base [regsub {_ASAP7_75t_[A-Z]+$} $cell ""]
            set inputs [dict get $data inputs]
            set count [llength $inputs]

            # Drive strength
            if {[regexp {xp[0-9]+[A-Za-z]*$} $base]} {
                lappend reasons weak_drive
            }

            # Series stack of compound cells
            if {[regexp $compound_pattern $base]} {
                if {[dict size [dict get $data outputs]] != 1} {
                    puts stderr "$cell: compound cell without exactly one output function"
                    exit 1
                }
                set table [truth_table [lindex [dict values [dict get $data outputs]] 0] $inputs]
                set core [monotone_core $table $count]
                if {$core eq ""} {
                    puts stderr "$cell: compound cell whose function is not unate"
                    exit 1
                }
                set stack [series_stack $core $count]
                if {$stack >= 3} {
                    lappend reasons deep_stack
                } elseif {$vt_tag eq "R"} {
                    lappend compound_kept "$base ($stack)"
                }
            }

            # Adders and majority cells
            if {![dict get $data sequential]} {
                set outputs [dict get $data outputs]
                set has_majority 0
                set has_parity 0
                dict for {pin function} $outputs {
                    set table [truth_table $function $inputs]
                    if {[is_majority $table $count]} { set has_majority 1 }
                    if {[is_parity $table $count]} { set has_parity 1 }
                }
                if {$has_majority || ($has_parity && [dict size $outputs] > 1)} {
                    lappend reasons adder_majority
                }
            }

            foreach reason $reasons {
                dict incr counts $reason
            }
            if {[llength $reasons]} {
                lappend barred $cell
            } else {
                lappend approved $cell
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------

# Tap, filler and decap cells have no Liberty view and stay allowed.
set physical {}
foreach vt_tag $flavours {
    set path [glob $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_*.lef]
    set macro ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {$macro ne "" && [regexp {^\s*CLASS\s+CORE\s+(WELLTAP|SPACER)\s*;} $line]} {
            lappend physical $macro
        }
    }
}

# ----------------------------------------------------------------------------
# Kit parts outside the list
# ----------------------------------------------------------------------------

# Whole flavours and placeholder views are barred by pattern, for tools that
# read every LEF of the kit.
set barred_patterns {
    *_ASAP7_75t_SRAM
    DFFHQNV2X*
    DFFHQNV4X*
    DFFHQNH2V2X*
    DFHV2X*
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir $output_dir

set channel [open $output_dir/dont_use.txt w]
foreach cell [lsort $barred] {
    puts $channel $cell
}
foreach pattern $barred_patterns {
    puts $channel $pattern
}
close $channel

set channel [open $output_dir/approved.txt w]
foreach cell [lsort -unique [concat $approved $physical]] {
    puts $channel $cell
}
close $channel

puts "Liberty read: [llength $families] families x [llength $flavours] flavours (SS)"
dict for {rule text} $rule_names {
    puts [format "  %-16s %4d  %s" $rule [dict get $counts $rule] $text]
}
puts [format "  %-16s %4d" "barred cells" [llength $barred]]
puts [format "  %-16s %4d" "barred patterns" [llength $barred_patterns]]
puts [format "  %-16s %4d  (%d logic, %d tap, filler, decap)" "approved cells" \
    [expr {[llength $approved] + [llength [lsort -unique $physical]]}] \
    [llength $approved] [llength [lsort -unique $physical]]]
puts "Compound cells kept, with their stack depth: [join [lsort -unique $compound_kept] {, }]"
puts "Wrote $output_dir/dont_use.txt and $output_dir/approved.txt"
