# ----------------------------------------------------------------------------
# design_files.tcl : RTL file list from the design description
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/design_files.tcl DESIGN_JSON OUTPUT_LIST
# Writes one word a line: "top NAME", "file PATH" or "include DIR".

package require json

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh design_files.tcl DESIGN_JSON OUTPUT_LIST"
    exit 2
}
lassign $argv design_path output_path

set channel [open $design_path r]
set design [json::json2dict [read $channel]]
close $channel

foreach key {top files} {
    if {![dict exists $design $key] || [dict get $design $key] eq "null"} {
        puts stderr "$design_path has no $key"
        exit 1
    }
}

set lines [list "top [dict get $design top]"]
foreach path [dict get $design files] {
    if {![file exists $path]} {
        puts stderr "$design_path names $path, which does not exist"
        exit 1
    }
    lappend lines "file $path"
}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach folder [dict get $design inc] {
        lappend lines "include $folder"
    }
}

set channel [open $output_path w]
puts $channel [join $lines "\n"]
close $channel
puts "[llength [dict get $design files]] RTL files of [dict get $design top] listed in $output_path"
