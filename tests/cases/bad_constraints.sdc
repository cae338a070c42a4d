# ----------------------------------------------------------------------------
# bad_constraints.sdc : mode func without grant budgets, one name unmatched
# ----------------------------------------------------------------------------

set sdc_mode          func
set clk_period        1250
set reg_clk_period    10000

source constraints/clocks.sdc

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/east.sdc
source constraints/south.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc

# Misspelt port
set_false_path -from [get_ports gnt_redy]
