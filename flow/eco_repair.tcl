# ----------------------------------------------------------------------------
# eco_repair.tcl : timing repair of the patch on extracted wires
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_setup.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) 1 $timing_corners
set_propagated_clock [all_clocks]
add_shift_mode

set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
stage_hook eco_repair_open

set record [read_start_record $eco_start_record]

# ----------------------------------------------------------------------------
# Extracted timing before repair
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/eco_before.spef
read_spef $build_dir/reports/eco_before.spef
report_eco_timing before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Start cells and clock nets are dont_touch, so that the repair mends the
# patch's own cells and nets and leaves the release's logic and clock tree
# as they are. New buffers may still go on a start cell's net. A second
# round on the extracted wires of the first mends the slew limits that
# routing broke again (four at SS after one round).
proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

set before [llength [$block getInsts]]
for {set round 1} {$round <= 2} {incr round} {
    set held [hold_design $block $record]
    set placed [hold_start_cells $block $record]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    release_start_cells $placed
    check_placement -verbose
    release_design $held
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer $route_layer_bottom \
        -top_routing_layer $signal_layer_top \
        -droute_end_iter $route_end_iteration \
        -output_drc $build_dir/reports/eco_repair_drc.rpt \
        -verbose 1
    check_antennas -report_file $build_dir/reports/eco_repair_antenna.rpt

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/reports/eco_after.spef
    read_spef $build_dir/reports/eco_after.spef
    set limits [limit_violations]
    puts [format "ECO repair round %d: %d cells more in all, %d router violations, %d slew, load and fanout violations" \
        $round [expr {[llength [$block getInsts]] - $before}] [drc_count $build_dir/reports/eco_repair_drc.rpt] $limits]
    if {$limits == 0 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
        break
    }
}
report_cell_changes $block $record

save_stage 3_repair

# ----------------------------------------------------------------------------
# Extracted timing after repair
# ----------------------------------------------------------------------------

report_eco_timing after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/eco_hold_paths.txt
