# ----------------------------------------------------------------------------
# north.sdc : queue manager events and grants on clk
# ----------------------------------------------------------------------------

set north_inputs  [get_ports {qm_valid qm_subscriber[*] qm_length[*] qm_backlog gnt_ready}]
set north_outputs [get_ports {qm_ready gnt_valid gnt_subscriber[*] gnt_port[*] gnt_committed}]
set clk_outside   [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max 500 $north_inputs
set_input_delay  {*}$clk_outside -min 0   $north_inputs
set_output_delay {*}$clk_outside -max 560 $north_outputs
set_output_delay {*}$clk_outside -min 0   $north_outputs
