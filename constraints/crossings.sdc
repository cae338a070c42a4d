# ----------------------------------------------------------------------------
# crossings.sdc : clk and reg_clk crossings
# ----------------------------------------------------------------------------

set clk_registers [all_registers -clock clk]
set reg_registers [all_registers -clock reg_clk]

# clk and reg_clk are asynchronous. Every crossing goes through a synchronizer
# or is held stable by the request and acknowledge handshake, so its delay is
# bounded by one clk period instead of timed against either clock.
set_max_delay 1250 -ignore_clock_latency -from $clk_registers -to $reg_registers
set_max_delay 1250 -ignore_clock_latency -from $reg_registers -to $clk_registers
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from $clk_registers -to $reg_registers
set_false_path -hold -from $reg_registers -to $clk_registers
