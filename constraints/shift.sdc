# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode, both clocks at 100 MHz
# ----------------------------------------------------------------------------

set sdc_mode          shift
set clk_period        10000
set reg_clk_period    10000

source constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The tester holds test_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/north.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
