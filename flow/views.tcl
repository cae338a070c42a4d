# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of the block for one corner
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Timing views for the chip leave out the port drivers, which the chip's own
# cells replace. Each corner is written in a session of its own, because
# with several corners loaded the fast view took the slow corner's delays.
set ::clock_tree_built 1
set ::timing_model_views 1
set corner $::env(FLOW_CORNER)
open_stage $::env(FLOW_INPUT) 1 [list $corner]
set_propagated_clock [all_clocks]

set final_dir $build_dir/final
read_spef $final_dir/$design_top.spef

set views_dir $build_dir/views
file mkdir $views_dir
write_timing_model -corner $corner -library_name ${design_top}_$corner $views_dir/${design_top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
}
