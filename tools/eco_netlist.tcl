# ----------------------------------------------------------------------------
# eco_netlist.tcl : Verilog netlist of an ECO checkpoint for eqcheck
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(FLOW_INPUT)

# Tap and fill cells have neither logic pins nor a Liberty view.
write_verilog -remove_cells [concat $tap_master $filler_masters] $::env(FLOW_OUTPUT)
