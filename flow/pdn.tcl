# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M9 mesh
# ----------------------------------------------------------------------------

source flow/setup.tcl
open_stage $::env(FLOW_INPUT)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M5 strap offset
# ----------------------------------------------------------------------------

# An M5 strap pair across a macro's side edge loses its vias to the macro's
# M4 supply pins. The pair's offset is put in the middle of the widest span,
# within one pitch, that no macro edge crosses.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core_xl [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set edges   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach x [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] {
            lappend edges [expr {fmod($x / double($dbu) - $core_xl, $m5_pitch)}]
        }
    }
}
set edges [lsort -real -unique $edges]
lappend edges [expr {[lindex $edges 0] + $m5_pitch}]
set pair  [expr {2 * $m5_width + $m5_spacing}]
set widest 0.0
for {set index 1} {$index < [llength $edges]} {incr index} {
    set low  [lindex $edges [expr {$index - 1}]]
    set span [expr {[lindex $edges $index] - $low}]
    if {$span > $widest} {
        set widest $span
        set m5_offset [expr {fmod($low + ($span - $pair) / 2, $m5_pitch)}]
    }
}
if {$widest < $pair + 0.2} {
    error "no span of [format %.3f $widest] um between macro edges holds the M5 strap pair"
}
set m5_offset [expr {round($m5_offset / 0.012) * 0.012}]
puts [format "M5 strap offset %.3f um, in a span of %.3f um free of macro edges" $m5_offset $widest]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer_top

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The M5 straps of the core grid cross the macros and drop onto their M4
# supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform, which the grid analysis needs.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_pdn
