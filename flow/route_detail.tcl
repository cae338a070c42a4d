# ----------------------------------------------------------------------------
# route_detail.tcl : detailed routing and antenna repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) 1 $timing_corners
set_propagated_clock [all_clocks]
add_shift_mode

set_routing_layers -signal $route_layer_bottom-$signal_layer_top
read_guides $build_dir/8_global_route.guide
stage_hook route_detail_open

file mkdir $build_dir/reports
detailed_route \
    -bottom_routing_layer $route_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1

check_antennas -report_file $build_dir/reports/antenna.rpt

save_stage 9_detail_route
