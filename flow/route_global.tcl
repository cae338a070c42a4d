# ----------------------------------------------------------------------------
# route_global.tcl : global routing and repair on routed estimates
# ----------------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) 1 $timing_corners
set_propagated_clock [all_clocks]
add_shift_mode

set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set_wire_rc -clock -layer $clock_wire_layer
stage_hook route_global_open

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
set_global_routing_layer_adjustment $route_layer_bottom-$signal_layer_top $route_adjustment
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

repair_antennas
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/route_global_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/route_global_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/route_global_hold_paths.txt

save_stage 8_global_route
write_guides $build_dir/8_global_route.guide
