# ----------------------------------------------------------------------------
# eco_final.tcl : fill, extraction and hand-off files of the ECO
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_setup.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) 1 $timing_corners
set_propagated_clock [all_clocks]
add_shift_mode

set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
stage_hook eco_final_open

set record [read_start_record $eco_start_record]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Router and antenna results
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
detailed_route -check_only -output_drc $build_dir/reports/eco_final_drc.rpt -verbose 1
set markers [drc_count $build_dir/reports/eco_final_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/eco_final_antenna.rpt]
puts [format "ECO final: %d router violations, %d antenna violations" $markers $antennas]

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
set final_dir $build_dir/final
file mkdir $final_dir
write_verilog -remove_cells $filler_masters $final_dir/$design_top.v
write_sdc $final_dir/$design_top.sdc
write_sdc -mode shift $final_dir/${design_top}_shift.sdc
write_def $final_dir/$design_top.def
report_cell_changes $block $record
save_stage 4_final

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_top.spef
read_spef $final_dir/$design_top.spef

report_clock_skew
report_eco_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/eco_final_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/eco_final_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/eco_final_hold_paths.txt
