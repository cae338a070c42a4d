# ----------------------------------------------------------------------------
# tools.mk : how each flow step calls its tool
# ----------------------------------------------------------------------------

# Synthesis: gatesyn with the project's script, one run per netlist
SYNTH_RUN     = gatesyn tools/synth.tcl

# Layout stages and layout checks: laypnr on OpenROAD Tcl scripts
LAYOUT_RUN    = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS  = tools/hooks

# Sign-off
SIGNOFF_RUN   = signoff run

# Equivalence of the placed netlist with the RTL: eqcheck, on a reference
# that gatesyn writes
include tools/eqcheck.mk
include tools/sim.mk
include tools/gate_sim.mk
include tools/power.mk
