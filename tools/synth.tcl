# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for the flat reelfoot_hqs netlist
# ----------------------------------------------------------------------------
#
# Usage: gatesyn tools/synth.tcl RTL_LIST DONT_USE SDC OUTPUT_DIR THREADS

if {[llength $argv] != 5} {
    puts stderr "usage: gatesyn tools/synth.tcl RTL_LIST DONT_USE SDC OUTPUT_DIR THREADS"
    exit 2
}
lassign $argv rtl_list dont_use_list sdc_file output_dir threads

source flow/settings.tcl
set lib_dir $platform_dir/lib/NLDM

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units, and the macros' views come last.
set vt_names {R RVT L LVT SL SLVT}
foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef -library [glob $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
foreach macro $macro_masters {
    read_lef -library $platform_dir/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set barred {}
set channel [open $dont_use_list r]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
        lappend barred [string trim $line]
    }
}
close $channel

# Flip-flops without a scan twin of the same pins, and sequential cells that
# the RTL places itself, stay out of mapping: every inferred register becomes
# DFFHQN so that the scan swap can replace it one for one.
lappend barred DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG* DFFASRHQN*
set_dont_use -quiet $barred

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set top ""
set files {}
set channel [open $rtl_list r]
foreach line [split [read $channel] "\n"] {
    lassign $line kind value
    switch -- $kind {
        top     { set top $value }
        file    { lappend files $value }
        include { read_rtl -include $value }
    }
}
close $channel
read_rtl -top $top {*}$files

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL places stay, also where an enable turns out constant.
set_dont_touch [get_cells -hierarchical *u_gate*]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort medium

file mkdir $output_dir
report_results
report_cell_usage
report_checks -path_count 20 -group_path_count 5
write_netlist -flat $output_dir/synth.v
