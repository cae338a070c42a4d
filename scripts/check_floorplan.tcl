# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
#
# Runs in the layout tool on FLOW_INPUT, a database (.odb) or a DEF (.def),
# and holds it and flow/settings.tcl to the targets below.

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_die_area        31000.0
set target_die_width       220.0
set target_ratio_min       1.3
set target_ratio_max       1.7
set target_row_utilization 0.77
set utilization_tolerance  0.01
set target_pin_channel     6.0
set target_macro_gap       1.0
set target_north_channel   12.0
set target_signal_top      M7
set target_supply_layers   {M8 M9}
set target_tap_distance    30.0
set target_clk_chains      8
set limits_file            signoff/reelfoot_hqs.limits.toml
set tolerance              0.01

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set checkpoint $::env(FLOW_INPUT)
if {[string match *.def $checkpoint]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $checkpoint
    set timing_loaded 0
} else {
    open_stage $checkpoint
    set timing_loaded 1
}

set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set core_xl  [expr {[$core xMin] / $dbu}]
set core_yl  [expr {[$core yMin] / $dbu}]
set core_xh  [expr {[$core xMax] / $dbu}]
set core_yh  [expr {[$core yMax] / $dbu}]
set failures 0

proc verdict {ok item text} {
    global failures
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr failures
    }
}

proc box_um {box} {
    global dbu
    return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

verdict [expr {abs($row_utilization - $target_row_utilization) < 1e-6}] settings \
    "planned row utilization $row_utilization, target $target_row_utilization"

set die_width   [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height  [expr {([$die yMax] - [$die yMin]) / $dbu}]
set die_area    [expr {$die_width * $die_height}]
set ratio       [expr {$die_width / $die_height}]
verdict [expr {$die_area <= $target_die_area}] outline \
    [format "die %.3f x %.3f um, %.1f um2, at most %.0f planned" $die_width $die_height $die_area $target_die_area]
verdict [expr {$die_width <= $target_die_width}] outline \
    [format "die %.3f um wide, at most %.0f planned" $die_width $target_die_width]
verdict [expr {$ratio >= $target_ratio_min && $ratio <= $target_ratio_max}] outline \
    [format "die ratio %.3f, %.1f to %.1f planned" $ratio $target_ratio_min $target_ratio_max]

set core_width  [expr {$core_xh - $core_xl}]
set core_height [expr {$core_yh - $core_yl}]
set core_area   [expr {$core_width * $core_height}]

set cell_property [odb::dbDoubleProperty_find $block floorplan_cell_area]
set row_property  [odb::dbDoubleProperty_find $block floorplan_row_area]
if {$cell_property eq "NULL" || $cell_property eq "" || $row_property eq "NULL" || $row_property eq ""} {
    verdict 0 utilization "the floorplan did not record the cell and row area it was sized for"
} else {
    set start [expr {[$cell_property getValue] * $layout_growth / [$row_property getValue]}]
    verdict [expr {abs($start - $target_row_utilization) <= $utilization_tolerance}] utilization \
        [format "row utilization %.3f at the routed estimate (%.1f um2 cells times %.3f, %.1f um2 rows)" $start \
            [$cell_property getValue] $layout_growth [$row_property getValue]]
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "note  utilization: %.3f placed (cells, taps and macros over the core)" [expr {$placed_area / $core_area}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_centre_x [expr {($core_xl + $core_xh) / 2}]

# Side of the macro on which its signal pins lie, after its orientation
proc pin_side {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $xs]} {
        return none
    }
    set box [$inst getBBox]
    set dx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) >= abs($dy)} {
        return [expr {$dx < 0 ? "west" : "east"}]
    }
    return [expr {$dy < 0 ? "south" : "north"}]
}

proc find_macros {block master_name pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set column_master [dict create bucket_ram fakeram_256x64 rate_ram fakeram_256x64 weight_ram fakeram7_256x32]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 14}] macros "[llength $macros] macros, 14 planned"

foreach column $bank_columns {
    lassign $column bank side position
    set stack {}
    foreach kind $column_order {
        set found [find_macros $block [dict get $column_master $kind] "*${kind}_${bank}*"]
        if {[llength $found] != 1} {
            verdict 0 macros "bank $bank: [llength $found] instances of $kind"
            continue
        }
        set inst [lindex $found 0]
        lappend stack $inst
        lassign [box_um [$inst getBBox]] xl yl xh yh
        set name [$inst getName]

        # Side, orientation and pin edge
        set facing [expr {$side eq "west" ? "east" : "west"}]
        set centre [expr {($xl + $xh) / 2}]
        verdict [expr {($side eq "west") == ($centre < $core_centre_x)}] macros "$name on the $side side"
        verdict [expr {[pin_side $inst] eq $facing}] orientation \
            "$name is [$inst getOrient] with pins on its [pin_side $inst] edge, facing the core centre on the $facing"

        # Back edge flush with the core on the outer columns
        if {$position eq "outer"} {
            set back [expr {$side eq "west" ? $xl - $core_xl : $core_xh - $xh}]
            verdict [expr {abs($back) <= $tolerance}] keepout [format "%s %.3f um from the core edge, flush planned" $name $back]
        }

        # Pin channel: nothing placed within it but standard cells
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            lassign [box_um [$other getBBox]] oxl oyl oxh oyh
            if {$oyl >= $yh || $oyh <= $yl} {
                continue
            }
            set gap [expr {$facing eq "east" ? $oxl - $xh : $xl - $oxh}]
            if {$gap >= 0 && $gap < $target_pin_channel - $tolerance} {
                verdict 0 keepout [format "%s has %s %.3f um off its pin edge, %.1f planned" $name [$other getName] $gap $target_pin_channel]
            }
            set back_gap [expr {$facing eq "east" ? $xl - $oxh : $oxl - $xh}]
            if {$back_gap >= 0 && $back_gap < $target_macro_gap - $tolerance} {
                verdict 0 keepout [format "%s has %s %.3f um off its back edge, %.1f planned" $name [$other getName] $back_gap $target_macro_gap]
            }
        }
    }

    # North to south order and gaps within the column
    for {set index 1} {$index < [llength $stack]} {incr index} {
        set upper [lindex $stack [expr {$index - 1}]]
        set lower [lindex $stack $index]
        set gap [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $dbu}]
        verdict [expr {$gap >= $target_macro_gap - $tolerance}] keepout \
            [format "bank %d: %s %.3f um above %s, at least %.1f planned" $bank [$upper getName] $gap [$lower getName] $target_macro_gap]
    }
}

# North channel above every column
set lowest_channel $core_height
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        set lowest_channel [expr {min($lowest_channel, $core_yh - [[$inst getBBox] yMax] / $dbu)}]
    }
}
verdict [expr {$lowest_channel >= $target_north_channel - $tolerance}] keepout \
    [format "north channel %.3f um above the highest bank macro, %.1f planned" $lowest_channel $target_north_channel]

# Register files at the south centre
foreach name $register_files {
    set found [find_macros $block fakeregfile_64x64 "*$name*"]
    if {[llength $found] != 1} {
        verdict 0 macros "[llength $found] instances of $name"
        continue
    }
    lassign [box_um [[lindex $found 0] getBBox]] xl yl xh yh
    set offset [expr {($xl + $xh) / 2 - $core_centre_x}]
    verdict [expr {abs($offset) < $core_width / 10 && $yl - $core_yl < $macro_keepout + $tolerance}] macros \
        [format "%s at the south centre (%.1f um from the centre line, %.3f um above the core edge)" $name $offset [expr {$yl - $core_yl}]]
}

# No standard cell within a macro's keep-out
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_um [$inst getBBox]] xl yl xh yh
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mxl myl mxh myh
        if {$xl < $mxh + $macro_keepout - $tolerance && $xh > $mxl - $macro_keepout + $tolerance &&
            $yl < $myh + $macro_keepout - $tolerance && $yh > $myl - $macro_keepout + $tolerance} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] lies within the keep-out of [$macro getName]"
            }
        }
    }
}
verdict [expr {$intruders == 0}] keepout "$intruders cells within the ${macro_keepout} um keep-out of a macro"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}

# The east columns' highest edge bounds port_ready from below.
set east_top $core_yl
foreach inst $macros {
    lassign [box_um [$inst getBBox]] xl yl xh yh
    if {$xl > $core_centre_x} {
        set east_top [expr {max($east_top, $yh)}]
    }
}

set misplaced 0
set signal_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_count
    set edge [edge_of $bterm]
    set wanted ""
    foreach {patterns side} [list $north_pins north $east_pins east $south_pins south] {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $wanted eq ""} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        puts "      $name belongs to no edge of the plan"
        incr misplaced
    } elseif {$edge ne $wanted} {
        puts "      $name is on the $edge edge, planned $wanted"
        incr misplaced
    } elseif {$wanted eq "east" && [[$bterm getBBox] yMin] / $dbu < $east_top} {
        puts "      $name enters below the top of the east columns"
        incr misplaced
    }
}
verdict [expr {$misplaced == 0 && $signal_count > 0}] pins "$misplaced of $signal_count signal pins off their planned edge"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend order [$layer getName]
    }
}
verdict [expr {$signal_layer_top eq $target_signal_top}] layers "signals up to $signal_layer_top, planned $target_signal_top"
verdict [expr {[lsearch $order $route_layer_bottom] >= [lsearch $order $signal_layer_bottom] &&
               [lsearch $order $route_layer_bottom] <= [lsearch $order $signal_layer_top]}] layers \
    "routing from $route_layer_bottom within $signal_layer_bottom to $signal_layer_top"
verdict [expr {$supply_layer_top eq [lindex $target_supply_layers end]}] layers "supply pins on $supply_layer_top"

if {[file readable $limits_file]} {
    set channel [open $limits_file r]
    set limits [read $channel]
    close $channel
    if {[regexp {(?n)^\s*top_layer\s*=\s*"([^"]+)"} $limits -> limit_top]} {
        verdict [expr {$limit_top eq $signal_layer_top}] layers "sign-off limit top_layer $limit_top"
    }
} else {
    puts "note  layers: $limits_file not readable, its top_layer was not compared"
}

set top_index [lsearch $order $target_signal_top]
set high_signal 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {!$supply && [lsearch $order $layer] > $top_index} {
                puts "      signal pin [$bterm getName] on $layer"
                incr high_signal
            }
            if {$supply && $layer ne $supply_layer_top} {
                puts "      supply pin [$bterm getName] on $layer"
                incr high_signal
            }
        }
    }
}
# Routed signal wires, shape by shape
set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || $wire eq ""} {
        continue
    }
    incr routed_nets
    set layers {}
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && $layer ne ""} {
            dict set layers [$layer getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        if {[lsearch $order $layer] > $top_index} {
            puts "      signal net [$net getName] routed on $layer"
            incr high_signal
        }
    }
}
puts "note  layers: $routed_nets routed signal nets read"
verdict [expr {$high_signal == 0}] layers "$high_signal signal shapes above $target_signal_top or supply pins off $supply_layer_top"

foreach layer $target_supply_layers {
    set straps 0
    foreach net {VDD VSS} {
        set found [$block findNet $net]
        if {$found eq "NULL" || $found eq ""} {
            continue
        }
        foreach swire [$found getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                    incr straps
                }
            }
        }
    }
    verdict [expr {$straps > 0}] layers "$straps supply shapes on $layer"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

set bad_rows 0
set worst 0.0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] xl yl xh yh
    set centres {}
    if {[dict exists $taps_by_row [[$row getBBox] yMin]]} {
        foreach centre [dict get $taps_by_row [[$row getBBox] yMin]] {
            if {$centre >= $xl && $centre <= $xh} {
                lappend centres $centre
            }
        }
    }
    if {![llength $centres]} {
        incr bad_rows
        if {$bad_rows <= 5} {
            puts [format "      row %s (%.2f to %.2f um at %.2f) has no tap" [$row getName] $xl $xh $yl]
        }
        continue
    }
    set centres [lsort -real $centres]
    set reach [expr {max([lindex $centres 0] - $xl, $xh - [lindex $centres end])}]
    for {set index 1} {$index < [llength $centres]} {incr index} {
        set reach [expr {max($reach, ([lindex $centres $index] - [lindex $centres [expr {$index - 1}]]) / 2)}]
    }
    set worst [expr {max($worst, $reach)}]
    if {$reach > $target_tap_distance} {
        incr bad_rows
        if {$bad_rows <= 5} {
            puts [format "      row %s reaches %.2f um from a tap" [$row getName] $reach]
        }
    }
}
verdict [expr {$bad_rows == 0 && [llength [$block getRows]] > 0}] taps \
    [format "%d of %d row pieces beyond %.0f um of a tap (worst %.2f um)" $bad_rows [llength [$block getRows]] $target_tap_distance $worst]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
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

# Signal and inversions from a pin back through buffers and inverters
proc trace_back {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^BUF} $master]} {
            return [list [$driver getName] $inversions]
        }
        set iterm [$driver findITerm A]
    }
    return [list "" $inversions]
}

set domain [dict create]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        dict set domain $inst [clock_source [$inst findITerm CLK]]
    } elseif {[string match DFFASRHQN* $master]} {
        dict set domain $inst [clock_source [$inst findITerm CLK]]
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        lappend plain_flops $inst
    }
}
verdict [expr {[llength $plain_flops] == 0}] chains \
    "[llength $plain_flops] flip-flops or latches outside the chains besides the reset synchronizers"

source flow/synchronizer_stage.tcl

# SI pins that a net reaches directly or through repair buffers and inverters
proc scan_loads {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

# Follows a net forward through buffers, inverters and the AND gate whose
# other input is test_mode, to the given output port.
proc reaches_output {net bterm depth} {
    if {$net eq "NULL" || $depth == 0} {
        return 0
    }
    if {[lsearch [$net getBTerms] $bterm] >= 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^AND2} $master]} {
            set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
            if {[lindex [trace_back [$inst findITerm $other]] 0] ne "test_mode"} {
                continue
            }
        } elseif {![regexp {^(BUF|INV)} $master]} {
            continue
        }
        if {[reaches_output [[$inst findITerm Y] getNet] $bterm [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

set chained [dict create]
set lengths {}
for {set index 0} {$index <= $target_clk_chains} {incr index} {
    set expected [expr {$index < $target_clk_chains ? "clk" : "reg_clk"}]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        verdict 0 chains "chain $index has no scan_in or scan_out port"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set fault ""
    while {$net ne "NULL" && $fault eq ""} {
        set loads [scan_loads $net 8]
        if {[llength $loads] > 1} {
            set fault "a net feeds [llength $loads] SI pins"
        }
        set next [lindex $loads 0]
        if {$next eq ""} {
            break
        }
        if {[dict exists $chained $next]} {
            set fault "[$next getName] is in two chains"
            break
        }
        dict set chained $next $index
        if {[dict get $domain $next] ne $expected} {
            set fault "[$next getName] is clocked by '[dict get $domain $next]'"
        }
        lassign [trace_back [$next findITerm SE]] source inversions
        if {$source ne "scan_en" || $inversions % 2} {
            set fault "SE of [$next getName] comes from '$source' with $inversions inversions"
        }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }

    # The chain ends through repair buffers and the test_mode gate on its scan_out.
    if {$fault eq "" && $last ne ""} {
        if {![reaches_output $net $scan_out 8]} {
            set fault "its last flip-flop [$last getName] does not reach scan_out\[$index\] through its test_mode gate"
        } elseif {!$timing_loaded} {
            set fault "its end cannot be judged without timing views"
        } elseif {[first_stage $last]} {
            set fault "it ends on the synchronizer first stage [$last getName]"
        }
    }
    if {$length == 0} {
        set fault "no flip-flop"
    }
    verdict [expr {$fault eq ""}] chains "chain $index on $expected: $length flip-flops[expr {$fault eq "" ? "" : ", $fault"}]"
    lappend lengths $length
}

set clk_lengths [lrange $lengths 0 [expr {$target_clk_chains - 1}]]
if {[llength $clk_lengths] == $target_clk_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    verdict [expr {$spread <= 1}] chains "clk chains balanced within $spread flip-flops"
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
verdict [expr {$unchained == 0 && [llength $scan_flops] > 0}] chains \
    "[dict size $chained] of [llength $scan_flops] scan flip-flops in a chain"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FAIL: $failures floorplan or scan targets missed in [file tail $checkpoint]"
    exit 1
}
puts "PASS: floorplan and scan targets held in [file tail $checkpoint]"
