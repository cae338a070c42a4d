# ----------------------------------------------------------------------------
# resets.sdc : asynchronous reset inputs
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n reg_rst_n}]

# Both resets assert asynchronously and are released through the reset
# synchronizers, so they carry a bound of one clk period instead of a budget.
set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
# No hold relation exists to an asynchronous source.
set_false_path -hold -from $reset_inputs
