# ----------------------------------------------------------------------------
# place_global.tcl : root gate bands and timing-driven global placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
open_stage $::env(FLOW_INPUT)

set_routing_layers -signal $route_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Root gate bands
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set pairs [root_gate_pairs]

set clock_port [clock_port_behind [[lindex $pairs 0 0] findITerm CLK]]
if {$clock_port eq ""} {
    error "the root gates are not reached from a clock port"
}
lassign [$clock_port getFirstPinLocation] found pin_x pin_y

# Each gate, its enable register and the cells between them are fenced in a
# band of their own, and the bands are stacked down from the core's north
# edge under the clk pin, where the tree's root buffer is placed. The cells
# are fenced and not fixed, so that the repair can still size each gate for
# the tree it drives (ICGx1 as synthesized, ICGx3 to ICGx8DC after it).
set band_width  [expr {$root_band_sites * [$site getWidth]}]
set band_height [expr {$root_band_rows * [$site getHeight]}]
set band_left   [expr {$pin_x - $band_width / 2}]
set band_left   [expr {[$core xMin] + ($band_left - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
set band_top    [$core yMax]

# A tap inside a band splits its rows into pieces too short for the largest
# gate, so each band moves along its rows, a site at a time and nearest
# first, until no tap lies inside it.
proc taps_inside {block xl yl xh yh} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
            incr count
        }
    }
    return $count
}

proc clear_of_taps {block left bottom width height step} {
    for {set shift 0} {$shift < 200} {incr shift} {
        foreach sign {1 -1} {
            set xl [expr {$left + $sign * $shift * $step}]
            if {![taps_inside $block $xl $bottom [expr {$xl + $width}] [expr {$bottom + $height}]]} {
                return $xl
            }
        }
    }
    error "no tap-free band within 200 sites of [expr {double($left) / [$block getDbUnitsPerMicron]}] um"
}

foreach pair $pairs {
    lassign $pair gate register cells
    set band_left [clear_of_taps $block $band_left [expr {$band_top - $band_height}] $band_width $band_height [$site getWidth]]
    set name [regsub {\.u_cell$} [$gate getName] {}]
    set region [odb::dbRegion_create $block band_$name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $band_left [expr {$band_top - $band_height}] \
        [expr {$band_left + $band_width}] $band_top
    foreach inst [list $gate $register {*}$cells] {
        $region addInst $inst
    }
    puts [format "%-22s %-32s %d cell(s) between, band at %.3f %.3f um" $name [$register getName] \
        [llength $cells] [expr {double($band_left) / $dbu}] [expr {double($band_top - $band_height) / $dbu}]]
    set band_top [expr {$band_top - $band_height}]
}

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

# Registers reached from a pin through at most DEPTH cells
proc registers_after {iterm depth} {
    set found {}
    set frontier [list [$iterm getNet]]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                    if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $found $inst] < 0} {
                        lappend found $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# The registers behind each bank macro's read data (stage G1) are held in
# the rows beside its pin edge through global placement, each level with
# its pin, and then left to the legalizer. Read data then crosses the block
# only from a register. Macros that face a pin channel get one column of
# registers, since the channel's far keep-out leaves no room for a second.
set row_height  [$site getHeight]
set site_width  [$site getWidth]
set column_step [expr {2 * [[[ord::get_db] findMaster $scan_master] getWidth]}]
set keepout     [expr {round($macro_keepout * $dbu)}]
set held        {}
set taken       [dict create]
set row_orient  [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![string match fakeram* [[$macro getMaster] getName]]} {
        continue
    }
    set box    [$macro getBBox]
    set facing [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    set edge   [expr {$facing > 0 ? [$box xMax] : [$box xMin]}]
    set channel [expr {($facing > 0 && [$box xMin] - [$core xMin] < $keepout) || ($facing < 0 && [$core xMax] - [$box xMax] < $keepout)}]
    set columns [expr {$channel ? 1 : 3}]
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach register [registers_after $iterm 3] {
            lappend registers [list $pin_y $register]
        }
    }
    set count 0
    set far   0
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry pin_y register
        if {[lsearch -exact $held $register] >= 0} {
            continue
        }
        set width [[$register getMaster] getWidth]
        set home  [expr {int(($pin_y - [$core yMin]) / $row_height)}]
        set spot  ""
        for {set column 0} {$column < $columns && $spot eq ""} {incr column} {
            set offset [expr {$keepout + $column * $column_step}]
            set x [expr {$facing > 0 ? $edge + $offset : $edge - $offset - $width}]
            set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
            for {set step 0} {$step < 40 && $spot eq ""} {incr step} {
                foreach row [list [expr {$home + $step}] [expr {$home - $step}]] {
                    set y [expr {[$core yMin] + $row * $row_height}]
                    if {$y < [$box yMin] || $y + $row_height > [$box yMax] || [dict exists $taken $x,$row]
                        || ![dict exists $row_orient $y]} {
                        continue
                    }
                    set spot [list $x $y $row]
                    break
                }
            }
        }
        if {$spot eq ""} {
            error "no row beside [$macro getName] for [$register getName]"
        }
        lassign $spot x y row
        dict set taken $x,$row 1
        $register setLocation $x $y
        $register setOrient [dict get $row_orient $y]
        $register setPlacementStatus FIRM
        lappend held $register
        incr count
        set far [expr {max($far, abs($x + ($facing > 0 ? 0 : $width) - $edge))}]
    }
    puts [format "%-26s %3d read registers held beside its pin edge, at most %.3f um from it" \
        [$macro getName] $count [expr {double($far) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

foreach register $held {
    $register setPlacementStatus PLACED
}

save_stage 4_global_place
