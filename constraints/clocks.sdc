# ----------------------------------------------------------------------------
# clocks.sdc : clk and reg_clk with their uncertainty
# ----------------------------------------------------------------------------

# Times in ps, loads in fF
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]
