# ----------------------------------------------------------------------------
# scan.sdc : scan enable, chain inputs and outputs
# ----------------------------------------------------------------------------

set scan_clk_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_reg_inputs   [get_ports {scan_in[8]}]
set scan_reg_outputs  [get_ports {scan_out[8]}]
set clk_outside       [at_mean_arrival clk]
set reg_outside       [at_mean_arrival reg_clk]

if {$sdc_mode eq "func"} {
    # The tester holds the scan inputs low outside scan. Only SI pins read
    # them, and the scan mux ignores SI while scan_en is low. The scan
    # outputs are gated by test_mode, so they need no delay here.
    set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
    # Chains 0 to 7 shift on clk, chain 8 on reg_clk
    set_input_delay  {*}$clk_outside -max 4500 $scan_clk_inputs
    set_input_delay  {*}$clk_outside -min 0    $scan_clk_inputs
    set_input_delay  {*}$reg_outside -max 4500 $scan_reg_inputs
    set_input_delay  {*}$reg_outside -min 0    $scan_reg_inputs
    set_output_delay {*}$clk_outside -max 4500 $scan_clk_outputs
    set_output_delay {*}$clk_outside -min 0    $scan_clk_outputs
    set_output_delay {*}$reg_outside -max 4500 $scan_reg_outputs
    set_output_delay {*}$reg_outside -min 0    $scan_reg_outputs

    # scan_en is launched against clk alone. A second delay against reg_clk
    # put the early reg_clk tree in front of every clk flip-flop's hold check.
    # The reg_clk flip-flops still see scan_en, from clk, with ten
    # nanoseconds of setup and the clk tree's latency of hold margin.
    set_input_delay  {*}$clk_outside -max 4500 [get_ports scan_en]
    set_input_delay  {*}$clk_outside -min 0    [get_ports scan_en]
}
