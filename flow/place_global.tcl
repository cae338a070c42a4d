# ----------------------------------------------------------------------------
# place_global.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
open_stage $::env(FLOW_INPUT)

set_routing_layers -signal $route_layer_bottom-$signal_layer_top

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage 4_global_place
