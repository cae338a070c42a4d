# ----------------------------------------------------------------------------
# setup.tcl : libraries, checkpoint and constraints of a stage
# ----------------------------------------------------------------------------

source flow/settings.tcl

set build_dir     $::env(FLOW_BUILD)
set sdc_file      $::env(FLOW_SDC)
set dont_use_list $::env(FLOW_DONT_USE)

# Reads the kit and the previous checkpoint: the netlist (.v) for the first
# stage, a database (.odb) for the others.
proc open_stage {checkpoint {constraints 1}} {
    global platform_dir flavours macro_masters design_top sdc_file dont_use_list

    set vt_names {R RVT L LVT SL SLVT}
    foreach flavour $flavours {
        set vt [dict get $vt_names $flavour]
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }

    if {[string match *.v $checkpoint]} {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach flavour $flavours {
            read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
        }
        foreach macro $macro_masters {
            read_lef $platform_dir/lef/$macro.lef
        }
        read_verilog $checkpoint
        link_design $design_top
    } else {
        read_db $checkpoint
    }

    set channel [open $dont_use_list r]
    set barred {}
    foreach pattern [split [read $channel] "\n"] {
        if {$pattern ne "" && [llength [get_lib_cells -quiet $pattern]]} {
            lappend barred $pattern
        }
    }
    close $channel
    set_dont_use $barred

    if {$constraints} {
        read_sdc $sdc_file
    }
    source $platform_dir/setRC.tcl
}

# Writes the stage's database and its DEF.
proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}
