# ----------------------------------------------------------------------------
# setup.tcl : libraries, checkpoint and constraints of a stage
# ----------------------------------------------------------------------------

source flow/settings.tcl

set build_dir     $::env(FLOW_BUILD)
set sdc_file      $::env(FLOW_SDC)
set dont_use_list $::env(FLOW_DONT_USE)

# Reads the kit and the previous checkpoint: the netlist (.v) for the first
# stage, a database (.odb) for the others. From the clock tree on, stages
# time the slow and the fast corner together.
proc open_stage {checkpoint {constraints 1} {corners {}}} {
    global platform_dir flavours macro_masters design_top sdc_file dont_use_list corner_liberty

    set vt_names {R RVT L LVT SL SLVT}
    set corner_libs {slow SS typical TT fast FF}
    if {[llength $corners]} {
        define_corners {*}$corners
    }
    foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
        set process [dict get $corner_libs $corner]
        set where [expr {[llength $corners] ? [list -corner $corner] : {}}]
        set files {}
        foreach flavour $flavours {
            set vt [dict get $vt_names $flavour]
            foreach family {INVBUF SIMPLE AO OA SEQ} {
                # Where the kit has two releases of a library, the platform's older one is read
                lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_*.lib*]] 0]
            }
        }
        # The macros have one view, used at both corners
        foreach macro $macro_masters {
            lappend files $platform_dir/lib/NLDM/$macro.lib
        }
        foreach file $files {
            read_liberty {*}$where $file
        }
        dict set corner_liberty $corner $files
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

# Adds the scan shift mode to a stage that times both corners, so that
# repairs also see hold on the scan paths and the scan enable.
proc add_shift_mode {} {
    global corner_liberty timing_corners sdc_file
    # The first named mode takes over the unnamed one and its scenes, and
    # drops its constraints, so mode func is read again by name.
    read_sdc -mode func $sdc_file
    read_sdc -mode shift constraints/shift.sdc
    foreach corner $timing_corners {
        define_scene shift_$corner -mode shift -liberty [dict get $corner_liberty $corner]
    }
    set_mode func
}

# Writes the stage's database and its DEF.
proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Sources the tool's own additions for a point of the flow, where the
# make include names a folder of them.
proc stage_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}
