# ----------------------------------------------------------------------------
# eco_route.tcl : incremental routing of the nets that the patch changed
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_setup.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) 1 $timing_corners
set_propagated_clock [all_clocks]
add_shift_mode

set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
stage_hook eco_route_open

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

# Wires of the changed nets go, so that the router lays them anew; every
# other wire stays and is loaded as it is.
global_route -start_incremental
set rerouted 0
foreach name [read_lines $eco_nets_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
puts [format "ECO nets given to the router %d" $rerouted]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
detailed_route \
    -bottom_routing_layer $route_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/eco_route_drc.rpt \
    -verbose 1
set violations [detailed_route -check_only]
set antennas [check_antennas -report_file $build_dir/reports/eco_route_antenna.rpt]
puts [format "ECO route: %s router violations, %s antenna violations" $violations $antennas]

save_stage 2_route
