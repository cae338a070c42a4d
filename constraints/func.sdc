# ----------------------------------------------------------------------------
# func.sdc : functional mode, clk at 800 MHz
# ----------------------------------------------------------------------------

set sdc_mode          func
set clk_period        1250
set reg_clk_period    10000

source constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# No scan shift in this mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use, scan outputs held low
set_case_analysis 0 [get_ports test_mode]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/north.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
