# ----------------------------------------------------------------------------
# eqcheck.mk : equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# Netlist, reference and proof
EQUIV_NETLIST_SCRIPT   = tools/eqcheck_netlist.tcl
EQUIV_REFERENCE_SCRIPT = tools/eqcheck_reference.tcl
EQUIV_NETLIST_RUN      = $(LAYOUT_RUN) $(EQUIV_NETLIST_SCRIPT)
EQUIV_REFERENCE_RUN    = gatesyn $(EQUIV_REFERENCE_SCRIPT)
EQUIV_RUN              = bash tools/eqcheck.sh

# The check under the tool's name
.PHONY: eqcheck
eqcheck: equivalence

# This file is read before the Makefile's first rule. Clearing the default
# goal that the rule above took leaves `all` the default.
.DEFAULT_GOAL :=
