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

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# Kind of a master by its Liberty view: buffer, inverter, gate (a clock
# gate), register, memory or logic.
proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {[info exists cell_kinds($name)]} {
        return $cell_kinds($name)
    }
    set kind logic
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell ne ""} {
        foreach {property value} {is_buffer buffer is_inverter inverter is_clock_gate gate is_sequential register is_memory memory} {
            if {[get_property $lib_cell $property]} {
                set kind $value
                break
            }
        }
    }
    set cell_kinds($name) $kind
    return $kind
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The register that drives a pin through buffers and inverters, followed by
# those cells, or an empty list if logic or a port drives it.
proc register_behind {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        switch [cell_kind [$driver getMaster]] {
            register {
                return [linsert $chain 0 $driver]
            }
            buffer - inverter {
                lappend chain $driver
                set net [[signal_input $driver] getNet]
            }
            default {
                return {}
            }
        }
    }
    return {}
}

# Root gates by name, each as {gate register cells}, where cells are the
# buffers and inverters between the register and the gate's enable.
proc root_gate_pairs {} {
    global root_gates root_gate_enable
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $root_gates [$inst getName]]} {
            continue
        }
        set path [register_behind [$inst findITerm $root_gate_enable]]
        if {![llength $path]} {
            error "[$inst getName]: no register drives $root_gate_enable through buffers and inverters"
        }
        lappend pairs [list $inst [lindex $path 0] [lrange $path 1 end]]
    }
    if {![llength $pairs]} {
        error "no instance matches $root_gates"
    }
    return [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]
}

# The port that a clock pin is reached from through buffers and inverters.
proc clock_port_behind {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [lindex $ports 0]
        }
        set driver [net_driver $net]
        if {$driver eq "" || [cell_kind [$driver getMaster]] ni {buffer inverter}} {
            return ""
        }
        set net [[signal_input $driver] getNet]
    }
    return ""
}
