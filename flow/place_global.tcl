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
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage 4_global_place
