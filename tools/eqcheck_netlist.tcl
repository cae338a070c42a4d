# ----------------------------------------------------------------------------
# eqcheck_netlist.tcl : Verilog netlist of a layout checkpoint
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(FLOW_INPUT)

# Tap cells have neither logic pins nor a Liberty view, so they stay out.
write_verilog -remove_cells $tap_master $::env(FLOW_OUTPUT)
