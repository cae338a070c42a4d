# ----------------------------------------------------------------------------
# eco_setup.tcl : names, start record and counts of the ECO steps
# ----------------------------------------------------------------------------

set eco_start_record $build_dir/start_cells.txt
set eco_nets_file    $build_dir/eco_nets.txt
set eco_cells_file   $build_dir/eco_cells.txt

# Empty sites kept beside each new cell in placement, for wires to its pins
# among the packed start cells
set eco_padding      1

# The database escapes the brackets inside a name, but not those of a port
# bit, so both forms are tried.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {block name} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    return $net
}

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

# ----------------------------------------------------------------------------
# Start record
# ----------------------------------------------------------------------------

# Every cell of the start database but fill, with its master and place
proc write_start_record {block path} {
    global filler_masters
    set lines {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $filler_masters} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend lines [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    write_lines $path $lines
}

proc read_start_record {path} {
    set record [dict create]
    foreach line [read_lines $path] {
        dict set record [lindex $line 0] [lrange $line 1 end]
    }
    return $record
}

# Start cells that are still in the block, as instance objects
proc start_insts {block record} {
    set insts {}
    dict for {name fields} $record {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    return $insts
}

# Cells added, removed, resized and moved against the start, fill aside
proc report_cell_changes {block record} {
    global filler_masters
    set added 0
    set resized 0
    set moved 0
    set present 0
    set moved_names {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $filler_masters} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $record $name]} {
            incr added
            continue
        }
        incr present
        lassign [dict get $record $name] start_master x y orient
        lassign [$inst getLocation] now_x now_y
        if {$start_master ne $master} {
            incr resized
        }
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            incr moved
            if {[llength $moved_names] < 10} {
                lappend moved_names $name
            }
        }
    }
    set removed [expr {[dict size $record] - $present}]
    puts [format "ECO cells added %d, removed %d, resized %d, moved %d" $added $removed $resized $moved]
    if {$moved} {
        puts "ECO moved cells include: $moved_names"
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Placement with the start cells held
# ----------------------------------------------------------------------------

# Start cells are LOCKED while the placer or the repair works, and get their
# own status back afterwards. A start cell that still moved stops the step.
proc hold_start_cells {block record} {
    set held {}
    foreach inst [start_insts $block $record] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend held [list $inst $status [$inst getLocation]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}

proc release_start_cells {held} {
    set moved {}
    foreach item $held {
        lassign $item inst status location
        if {[$inst getLocation] ne $location} {
            lappend moved [$inst getName]
        }
        $inst setPlacementStatus $status
    }
    if {[llength $moved]} {
        error "[llength $moved] start cells moved, such as [lrange $moved 0 4]"
    }
}

# Start cells and clock nets become dont_touch while a step may size or
# buffer; release_design takes back what hold_design set.
proc hold_design {block record} {
    set held {}
    foreach inst [start_insts $block $record] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release_design {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

proc place_new_cells {block record} {
    set held [hold_start_cells $block $record]
    detailed_placement
    release_start_cells $held
    check_placement -verbose
}

# Markers in a router report written with -output_drc
proc drc_count {path} {
    if {![file exists $path]} {
        error "no router report $path"
    }
    set channel [open $path r]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

# Setup in mode func at SS, hold in both modes at FF
proc report_eco_timing {label} {
    set figures {}
    foreach {kind scene} {-max slow -min fast -min shift_fast} {
        if {[catch {worst_slack $kind -scene $scene} slack]} {
            continue
        }
        set tns [total_negative_slack $kind -scene $scene]
        lappend figures [format "%s %s WNS %.1f TNS %.1f" [expr {$kind eq "-max" ? "setup" : "hold"}] $scene \
            [expr {min($slack, 0.0)}] $tns]
        puts [format "ECO %-6s %-5s %-10s worst slack %8.1f ps, TNS %9.1f ps" $label \
            [expr {$kind eq "-max" ? "setup" : "hold"}] $scene $slack $tns]
    }
    return $figures
}
