# ----------------------------------------------------------------------------
# place_detail.tcl : scan enable tree, legal placement and timing
# ----------------------------------------------------------------------------

source flow/setup.tcl
open_stage $::env(FLOW_INPUT)

set_routing_layers -signal $route_layer_bottom-$signal_layer_top
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over inputs held by case analysis and outputs that are
# constant in mode func, which are the scan and test ports. Each of those
# that still meets logic gets its buffer here, beside its pin.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $net eq "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    set label  [regsub -all {[\[\]]} $name _]
    set buffer [odb::dbInst_create $block $master port_buffer_$label]
    set inner  [odb::dbNet_create $block port_net_$label]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer added on $name"
}
global_connect

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in mode func, and only -case_ports lets
# the repair build its buffer tree.
repair_design -case_ports

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build_dir/reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/place_paths.txt

save_stage 6_detail_place
