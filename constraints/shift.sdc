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

# The tester drives no traffic while the chains shift. It holds the
# functional inputs low, so only the scan and register ports are timed.
set_case_analysis 0 [get_ports {qm_valid qm_subscriber[*] qm_length[*] qm_backlog gnt_ready port_ready[*]}]
# The functional outputs keep their budgets at the shift period.
set shift_outputs [get_ports {qm_ready gnt_valid gnt_subscriber[*] gnt_port[*] gnt_committed}]
set clk_outside   [at_mean_arrival clk]
set_output_delay {*}$clk_outside -max 560 $shift_outputs
set_output_delay {*}$clk_outside -min 0   $shift_outputs
source constraints/south.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
