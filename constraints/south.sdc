# ----------------------------------------------------------------------------
# south.sdc : register port on reg_clk
# ----------------------------------------------------------------------------

set csr_inputs   [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs  [get_ports {csr_ack csr_rdata[*]}]
set reg_outside  [at_mean_arrival reg_clk]

set_input_delay  {*}$reg_outside -max 4500 $csr_inputs
set_input_delay  {*}$reg_outside -min 0    $csr_inputs
set_output_delay {*}$reg_outside -max 4500 $csr_outputs
set_output_delay {*}$reg_outside -min 0    $csr_outputs
