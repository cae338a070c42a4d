# ----------------------------------------------------------------------------
# eqcheck_reference.tcl : RTL reference and synthesis stages for eqcheck
# ----------------------------------------------------------------------------
#
# Usage: gatesyn tools/eqcheck_reference.tcl RTL_LIST DONT_USE SDC OUTPUT_DIR THREADS

if {[llength $argv] != 5} {
    puts stderr "usage: gatesyn tools/eqcheck_reference.tcl RTL_LIST DONT_USE SDC OUTPUT_DIR THREADS"
    exit 2
}
lassign $argv rtl_list dont_use_list sdc_file output_dir threads

# The sources can change while the flow runs. Synthesis and the reference
# therefore read one copy, taken here, of the files in the list.
set snapshot_dir  $output_dir/rtl
set snapshot_list $output_dir/rtl_files.txt
file mkdir $snapshot_dir
set lines {}
set channel [open $rtl_list r]
foreach line [split [read $channel] "\n"] {
    lassign $line kind value
    if {$kind in {file include}} {
        set copy $snapshot_dir/$value
        file mkdir [file dirname $copy]
        file copy -force $value $copy
        set value $copy
    }
    if {$kind ne ""} {
        lappend lines "$kind $value"
    }
}
close $channel
set channel [open $snapshot_list w]
puts $channel [join $lines "\n"]
close $channel
set argv [lreplace $argv 0 0 $snapshot_list]

# The synthesis script runs unchanged, so that this run rebuilds the flow's
# netlist and its stages describe that netlist. Two of its commands are
# wrapped: one records the libraries for the job, the other adds the stages.
set liberty_files {}
rename read_liberty flow_read_liberty
proc read_liberty {args} {
    foreach path [concat {*}$args] {
        lappend ::liberty_files [file normalize $path]
    }
    flow_read_liberty {*}$args
}

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::output_dir/stages
}

source tools/synth.tcl

# ----------------------------------------------------------------------------
# Reference and libraries
# ----------------------------------------------------------------------------

write_reference -findings $output_dir/reference.findings $output_dir/reference.v

set channel [open $output_dir/liberty.txt w]
puts $channel [join $liberty_files "\n"]
close $channel
