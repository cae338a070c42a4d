# ----------------------------------------------------------------------------
# floorplan.tcl : outline, bank columns, pins and taps
# ----------------------------------------------------------------------------

source flow/setup.tcl
open_stage $::env(FLOW_INPUT)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL" && $found ne ""} {
        set site $found
    }
}
set site_width   [expr {[$site getWidth] / double($dbu)}]
set row_height    [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Outline from the measured cell area
# ----------------------------------------------------------------------------

# Flip-flops that the scan stage swaps are counted at the scan cell's area.
set scan_area [expr {[[[ord::get_db] findMaster $scan_master] getArea] / double($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getArea] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Bank column height, with the north channel above it, sets the core height.
set column_master [dict create bucket_ram fakeram_256x64 rate_ram fakeram_256x64 weight_ram fakeram7_256x32]
set column_height 0.0
set column_width  0.0
foreach kind $column_order {
    set master [[ord::get_db] findMaster [dict get $column_master $kind]]
    set column_height [expr {$column_height + [$master getHeight] / double($dbu) + $macro_gap}]
    set column_width  [expr {max($column_width, [$master getWidth] / double($dbu))}]
}
set column_height [expr {$column_height - $macro_gap}]
set core_height   [expr {ceil(($column_height + $north_channel) / $row_height) * $row_height}]

# Area the macros and their keep-outs take from the rows. Each macro takes
# its keep-out on its sides away from the core edge and one gap or keep-out
# above it; the register files stand side by side on the south edge with a
# keep-out round the pair. The log gives the row area that cut_rows leaves.
set rf_master [[ord::get_db] findMaster fakeregfile_64x64]
set rf_width  [expr {[$rf_master getWidth] / double($dbu)}]
set rf_height [expr {[$rf_master getHeight] / double($dbu)}]
set blocked 0.0
foreach column $bank_columns {
    lassign $column bank side position
    set sides [expr {$position eq "outer" ? 1 : 2}]
    foreach kind $column_order {
        set master [[ord::get_db] findMaster [dict get $column_master $kind]]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set blocked [expr {$blocked + ($width + $sides * $macro_keepout) * ($height + max($macro_gap, $macro_keepout))}]
    }
}
set blocked [expr {$blocked + (2 * $rf_width + $macro_gap + 2 * $macro_keepout) * ($rf_height + $macro_keepout)}]

# Rows for the cells at the planned row utilization, counting the growth
# from this netlist to the routed layout that release 1.0 measured.
set row_need    [expr {$cell_area * $layout_growth / $row_utilization}]
set core_width  [expr {($row_need + $blocked) / $core_height}]

set derived_rows  [expr {int(round($core_height / $row_height))}]
set derived_sites [expr {int(ceil($core_width / $site_width))}]

# The outline is fixed in the settings from this derivation. It is repeated
# here so that the log shows how far the netlist has moved since.
set rows         $core_rows
set sites        $core_sites
set core_width   [expr {$sites * $site_width}]
set core_height  [expr {$rows * $row_height}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]
set row_area     [expr {$core_width * $core_height - $blocked}]

puts "Outline derivation"
puts [format "  standard cells     %9.1f um2  (%d flip-flops at %.4f um2 as scan cells)" $cell_area $flop_count $scan_area]
puts [format "  routed estimate    %9.1f um2  (growth %.3f)" [expr {$cell_area * $layout_growth}] $layout_growth]
puts [format "  macros             %9.1f um2" $macro_area]
puts [format "  bank column        %9.3f um high, %.3f um wide" $column_height $column_width]
puts [format "  macros and keep-out%9.1f um2 out of the rows" $blocked]
puts [format "  row utilization    %9.3f planned" $row_utilization]
puts [format "  derived core       %9d rows of %d sites" $derived_rows $derived_sites]
puts [format "  fixed core         %9d rows of %d sites, row utilization %.3f" $rows $sites \
    [expr {$cell_area * $layout_growth / $row_area}]]
puts [format "  core area          %9.1f um2" [expr {$core_width * $core_height}]]
puts [format "  core               %9.3f x %.3f um (%d rows of %d sites), ratio %.3f" \
    $core_width $core_height $rows $sites [expr {$core_width / $core_height}]]
puts [format "  die                %9.3f x %.3f um, %.1f um2, ratio %.3f" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
if {$derived_rows != $rows || $derived_sites != $sites} {
    puts "  the netlist has moved from the fixed outline's derivation"
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Starting utilization, kept for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area  $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_xl  [expr {[$core xMin] / double($dbu)}]
set core_yl  [expr {[$core yMin] / double($dbu)}]
set core_xh  [expr {[$core xMax] / double($dbu)}]
set core_yh  [expr {[$core yMax] / double($dbu)}]

proc find_macro {block master_name pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# place_macro snaps the origin to the pin grid, which can take up to a grid
# step off the gap below; the macro then moves up until the gap holds.
proc place_above {inst x y orientation} {
    global dbu
    set least $y
    for {set try 0} {$try < 10} {incr try} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box yMin] / double($dbu) >= $least - 1e-6} {
            return [expr {[$box yMax] / double($dbu)}]
        }
        set y [expr {$y + $least - [$box yMin] / double($dbu) + 0.001}]
    }
    error "[$inst getName] cannot be placed at or above $least um"
}

# Pins are on each macro's west edge at R0. West columns are mirrored so that
# their pins face the core centre. A column aligns its macros on the back
# edge, so the outer columns are flush with the core edge.
foreach column $bank_columns {
    lassign $column bank side position
    if {$side eq "west"} {
        set back [expr {$position eq "outer" ? $core_xl : $core_xl + $column_width + $pin_channel}]
        set orientation MY
    } else {
        set back [expr {$position eq "outer" ? $core_xh : $core_xh - $column_width - $pin_channel}]
        set orientation R0
    }
    set next_y $core_yl
    foreach kind [lreverse $column_order] {
        set inst   [find_macro $block [dict get $column_master $kind] "*${kind}_${bank}*"]
        set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set x [expr {$side eq "west" ? $back : $back - $width}]
        set next_y [expr {[place_above $inst $x $next_y $orientation] + $macro_gap}]
    }
}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Side by side at the south centre, pins facing away from each other, so the
# parent pipeline can sit on both sides.
set core_centre [expr {($core_xl + $core_xh) / 2}]
set level_rf [find_macro $block fakeregfile_64x64 "*[lindex $register_files 0]*"]
set rate_rf  [find_macro $block fakeregfile_64x64 "*[lindex $register_files 1]*"]
place_macro -macro_name [$level_rf getName] \
    -location [list [expr {$core_centre - $macro_gap / 2 - $rf_width}] $core_yl] -orientation R0
place_macro -macro_name [$rate_rf getName] \
    -location [list [expr {$core_centre + $macro_gap / 2}] $core_yl] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

set row_sites 0
foreach row [$block getRows] {
    incr row_sites [$row getSiteCount]
}
set row_area [expr {$row_sites * $site_width * $row_height}]
puts [format "Rows after the keep-outs: %.1f um2, row utilization %.3f at the routed estimate" \
    $row_area [expr {$cell_area * $layout_growth / $row_area}]]
odb::dbDoubleProperty_create $block floorplan_row_area $row_area

# Every row piece gets taps at equal steps no longer than the tap pitch, so
# the short rows in the channels between columns are tapped too.
set tap      [[ord::get_db] findMaster $tap_master]
set tap_width    [$tap getWidth]
set tap_count 0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set xl     [$box xMin]
    set xh     [$box xMax]
    set length [expr {($xh - $xl) / double($dbu)}]
    set pieces [expr {max(1, int(ceil($length / $tap_pitch)))}]
    set step   [$row getSpacing]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set centre [expr {$xl + ($piece + 0.5) * ($xh - $xl) / $pieces}]
        set x [expr {$xl + int(round(($centre - $tap_width / 2.0 - $xl) / $step)) * $step}]
        set x [expr {min(max($x, $xl), $xh - $tap_width)}]
        set inst [odb::dbInst_create $block $tap "TAP_[incr tap_count]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
    }
}
puts "Placed $tap_count taps in [llength [$block getRows]] row pieces"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports matching each pattern in turn, in bus order within a pattern
proc port_names {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach term [$block getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
                regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base index
                lappend matched [list $base [expr {$index eq "" ? -1 : $index}] $name]
            }
        }
        foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

# North and south pins stay between the inner columns' channels, and
# port_ready enters the east edge above the east columns' keep-out.
set logic_xl [expr {$core_xl + 2 * ($column_width + $pin_channel)}]
set logic_xh [expr {$core_xh - 2 * ($column_width + $pin_channel)}]
set column_top $core_yl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] / double($dbu) > $core_centre} {
        set column_top [expr {max($column_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}

# Pins are spread evenly over their ranges in port order, on the nearest
# track, because the pin placer runs before any cell is placed and crowds
# them at one end of a range. clk stands at the north centre, so that the
# root buffer and the root gate bands under it are central to every
# register.
proc nearest_track {block layer position {low ""} {high ""}} {
    global dbu
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set best ""
    foreach track $tracks {
        if {($low ne "" && $track < $low * $dbu) || ($high ne "" && $track > $high * $dbu)} {
            continue
        }
        if {$best eq "" || abs($track - $position * $dbu) < abs($best - $position * $dbu)} {
            set best $track
        }
    }
    return [expr {$best / double($dbu)}]
}

proc spread_pins {block names edge ranges layer_name} {
    global dbu pin_length
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set die   [$block getDieArea]
    set total 0.0
    foreach range $ranges {
        set total [expr {$total + [lindex $range 1] - [lindex $range 0]}]
    }
    set step  [expr {$total / [llength $names]}]
    set index 0
    foreach range $ranges {
        lassign $range low high
        for {set along [expr {$low + $step / 2}]} {$along < $high && $index < [llength $names]} {set along [expr {$along + $step}]} {
            set position [nearest_track $block $layer $along $low $high]
            switch $edge {
                north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width $pin_length] }
                south { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size [list $width $pin_length] }
                east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $pin_length $width] }
            }
            place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location \
                -pin_size $size -force_to_die_boundary
            incr index
        }
    }
    if {$index != [llength $names]} {
        error "placed $index of [llength $names] pins on the $edge edge"
    }
}

set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
set clock_x    [nearest_track $block [[[ord::get_db] getTech] findLayer $pin_layer_vertical] $die_centre]
place_pin -pin_name clk -layer $pin_layer_vertical \
    -location [list $clock_x [expr {[[$block getDieArea] yMax] / double($dbu)}]] \
    -pin_size [list [expr {[[[[ord::get_db] getTech] findLayer $pin_layer_vertical] getWidth] / double($dbu)}] $pin_length] \
    -force_to_die_boundary

# Queue-manager pins west of clk, and the grant pins and rst_n east of it.
# With the grant pins west, the SS view's hold check at gnt_ready came out
# 3.2 ps more generous than flat timing.
spread_pins $block [port_names $block $north_west_pins] north [list [list $logic_xl [expr {$clock_x - 1}]]] $pin_layer_vertical
spread_pins $block [port_names $block $north_east_pins] north [list [list [expr {$clock_x + 1}] $logic_xh]] $pin_layer_vertical

spread_pins $block [port_names $block $east_pins] east \
    [list [list [expr {$column_top + $macro_keepout}] $core_yh]] $pin_layer_horizontal

# The south pins keep clear of the register files' pin edges, whose rows
# already hold the write-mask ties and the hold buffers of their inputs.
set rf_xl [expr {$core_centre - $macro_gap / 2 - $rf_width - $rf_pin_clearance}]
set rf_xh [expr {$core_centre + $macro_gap / 2 + $rf_width + $rf_pin_clearance}]
spread_pins $block [port_names $block $south_pins] south \
    [list [list $logic_xl $rf_xl] [list $rf_xh $logic_xh]] $pin_layer_vertical

save_stage 1_floorplan
