# ----------------------------------------------------------------------------
# final.tcl : fill, extraction, final timing and hand-off files
# ----------------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) 1 $timing_corners
set_propagated_clock [all_clocks]
add_shift_mode
stage_hook final_open

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose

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
save_stage 10_final

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_top.spef
read_spef $final_dir/$design_top.spef

file mkdir $build_dir/reports
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/final_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/final_hold_paths.txt
