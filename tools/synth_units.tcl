# ----------------------------------------------------------------------------
# synth_units.tcl : gatesyn run with the units' borders kept
# ----------------------------------------------------------------------------
#
# Usage: gatesyn tools/synth_units.tcl RTL_LIST DONT_USE SDC OUTPUT_DIR THREADS SUBSCRIBERS MODE

if {[llength $argv] != 7} {
    puts stderr "usage: gatesyn tools/synth_units.tcl RTL_LIST DONT_USE SDC OUTPUT_DIR THREADS SUBSCRIBERS MODE"
    exit 2
}
lassign $argv rtl_list dont_use_list sdc_file output_dir threads subscribers mode
if {$mode ni {flat borders}} {
    puts stderr "mode must be flat or borders, not $mode"
    exit 2
}
set argv [lrange $argv 0 4]

set unit_modules {hqs_select hqs_sub_pipe hqs_parent_pipe hqs_bank_arb hqs_csr hqs_event_in}

# The flow's script runs unchanged, with two of its commands wrapped. Reading
# the design sets the size and, in mode borders, keeps the six units whole,
# so that nothing but constants is shared across them. The netlist is then
# written with the unit's path in front of every cell name.
rename read_rtl flow_read_rtl
proc read_rtl {args} {
    if {"-top" in $args} {
        if {$::mode eq "borders"} {
            set_keep_hierarchy {*}$::unit_modules
        }
        set args [linsert $args 0 -parameter SUBSCRIBERS_PER_CLASS=$::subscribers]
    }
    flow_read_rtl {*}$args
}

rename write_netlist flow_write_netlist
proc write_netlist {args} {
    if {$::mode eq "borders"} {
        flow_write_netlist -flat -paths [lindex $args end]
    } else {
        flow_write_netlist {*}$args
    }
}

source tools/synth.tcl
