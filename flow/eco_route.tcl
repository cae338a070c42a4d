# ----------------------------------------------------------------------------
# eco_route.tcl : routing of the patched database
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
# Global route
# ----------------------------------------------------------------------------

# Every signal and clock wire is routed anew. An incremental route of only
# the changed nets (33,203 of them with the register-port patch) around the
# kept wires left 2,147 router violations after two rounds of about half
# an hour, and its global route 7,799 tracks of overflow; routed afresh, the
# same placement came out clean in about two minutes.
file mkdir $build_dir/reports
set changed [llength [read_lines $eco_nets_file]]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set_global_routing_layer_adjustment $route_layer_bottom-$signal_layer_top $route_adjustment
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/eco_congestion.rpt
puts [format "ECO nets given to the router %d, %d of them with changed pins" $rerouted $changed]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A route that ends with violations is run again from where it stopped, up
# to twice, before the step gives up on it.
for {set round 1} {$round <= 3} {incr round} {
    detailed_route \
        -bottom_routing_layer $route_layer_bottom \
        -top_routing_layer $signal_layer_top \
        -droute_end_iter $route_end_iteration \
        -output_drc $build_dir/reports/eco_route_drc.rpt \
        -verbose 1
    set violations [drc_count $build_dir/reports/eco_route_drc.rpt]
    puts [format "ECO route round %d: %d router violations" $round $violations]
    if {$violations == 0} {
        break
    }
}
set antennas [check_antennas -report_file $build_dir/reports/eco_route_antenna.rpt]
puts [format "ECO route: %d router violations, %d antenna violations" $violations $antennas]

save_stage 2_route
