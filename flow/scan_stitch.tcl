# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/setup.tcl
open_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Placement may have resized scan flip-flops, so every SDFH cell counts.
set domain [dict create]
set flops_of [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set scan [string match SDFH* $master]
    if {![string match DFF* $master] && !$scan} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    dict set domain $inst $source
    if {$scan} {
        if {![dict exists $flops_of $source]} {
            error "scan flip-flop [$inst getName] is clocked from '$source'"
        }
        dict lappend flops_of $source $inst
    }
}

source flow/synchronizer_stage.tcl

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Orders flip-flops in bands of rows from south to north, alternating the
# direction in each band.
set band [expr {int(5.0 * $dbu)}]
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Moves a synchronizer's first stage away from the end of a chain.
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    set keep [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $keep]]
}

# clk flip-flops in eight vertical strips of equal count
set clk_flops {}
foreach inst [dict get $flops_of clk] {
    lappend clk_flops [list [lindex [$inst getLocation] 0] $inst]
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set total     [llength $clk_flops]
set chains    {}
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_clk_chains}]
    set last  [expr {($chain + 1) * $total / $scan_clk_chains - 1}]
    set strip {}
    foreach item [lrange $clk_flops $first $last] {
        lappend strip [lindex $item 1]
    }
    lappend chains [safe_end [snake_order $strip $band]]
}
lappend chains [safe_end [snake_order [dict get $flops_of reg_clk] $band]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

set gate_master   [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]
set core          [$block getCoreArea]

for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain    [lindex $chains $index]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }

    # The output was tied low until now; its tie cell goes once unused.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }

    # test_mode gates each scan output, which so stays low in mode func as
    # the RTL ties it, and carries no functional path to the pin.
    set gate     [odb::dbInst_create $block $gate_master "u_scan_out_gate_$index"]
    set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $gate_net
    $scan_out connect $gate_net
    set pin [$scan_out getBBox]
    $gate setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$gate_master getWidth])}] [$core yMin]
    $gate setPlacementStatus PLACED

    set last [lindex $chain end]
    puts [format "Chain %d: %5d flip-flops on %-7s from %s to %s" $index [llength $chain] \
        [dict get $domain [lindex $chain 0]] [[lindex $chain 0] getName] [$last getName]]
}

global_connect

save_stage 5_scan_stitch
