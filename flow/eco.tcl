# ----------------------------------------------------------------------------
# eco.tcl : timing repair on extracted wires of the routed design
# ----------------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) 1 $timing_corners
set_propagated_clock [all_clocks]
add_shift_mode

set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
stage_hook eco_open

# ----------------------------------------------------------------------------
# Extracted timing before repair
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/eco_before.spef
read_spef $build_dir/reports/eco_before.spef
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair and incremental routing
# ----------------------------------------------------------------------------

# New and moved cells are routed again; every other wire stays. A long net
# that met its slew limit by the router's estimate can miss it once routed
# (r37: 0.335 ns against 0.32 at a hold buffer 130 um from its driver), so
# slew and capacitance are repaired on the extracted wires first.
set eco_slew_margin 5
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $route_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/eco_drc.rpt \
    -verbose 1
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

# ----------------------------------------------------------------------------
# Extracted timing after repair
# ----------------------------------------------------------------------------

save_stage 9_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/eco_after.spef
read_spef $build_dir/reports/eco_after.spef
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/eco_hold_paths.txt
