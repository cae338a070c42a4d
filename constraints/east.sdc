# ----------------------------------------------------------------------------
# east.sdc : MAC port ready on clk
# ----------------------------------------------------------------------------

set east_inputs  [get_ports {port_ready[*]}]
set clk_outside  [at_mean_arrival clk]

set_input_delay {*}$clk_outside -max 680 $east_inputs
set_input_delay {*}$clk_outside -min 0   $east_inputs
