# ----------------------------------------------------------------------------
# gate_sim.mk : scan shift and reset simulation of the final netlist
# ----------------------------------------------------------------------------

FINAL_NETLIST     ?= build/flow/final/reelfoot_hqs.v
GATE_SIM_BUILD    ?= build/gate_sim
GATE_SIM_THREADS  ?= $(or $(THREADS),4)
GATE_SIM_RUN       = bash tools/gate_sim.sh
SCAN_CHAIN_CLOCKS := clk clk clk clk clk clk clk clk reg_clk

gate_sim_default_goal := $(.DEFAULT_GOAL)

.PHONY: scan-shift xprop gate-sim-cases

scan-shift:
	@$(GATE_SIM_RUN) scan $(FINAL_NETLIST) $(GATE_SIM_BUILD)/scan $(GATE_SIM_THREADS) "$(SCAN_CHAIN_CLOCKS)"

xprop:
	@$(GATE_SIM_RUN) xprop $(FINAL_NETLIST) $(GATE_SIM_BUILD)/xprop $(GATE_SIM_THREADS)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

GATE_SIM_CASES := $(GATE_SIM_BUILD)/cases

# $(call gate_sim_must_fail,NAME,COMMAND,REASON) runs a check that must fail
# with a line matching REASON.
define gate_sim_must_fail
	@echo "$(1): must fail"
	@if $(2) > $(GATE_SIM_CASES)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '^FAIL' $(GATE_SIM_CASES)/$(1).log || { echo "$(1): no FAIL line"; exit 1; }
	@grep -q -E '$(3)' $(GATE_SIM_CASES)/$(1).log || { echo "$(1): failed for another reason, see $(GATE_SIM_CASES)/$(1).log"; exit 1; }
	@grep -E '$(3)' $(GATE_SIM_CASES)/$(1).log | head -n 2 | sed 's/^/  /'
endef

gate-sim-cases:
	@mkdir -p $(GATE_SIM_CASES)
	@python3 tests/cases/break_scan_chain.py swap $(FINAL_NETLIST) $(GATE_SIM_CASES)/swapped_inputs.v
	$(call gate_sim_must_fail,swapped_inputs,$(GATE_SIM_RUN) scan $(GATE_SIM_CASES)/swapped_inputs.v $(GATE_SIM_CASES)/swapped_inputs $(GATE_SIM_THREADS) "$(SCAN_CHAIN_CLOCKS)",chain 3 ends at scan_out\[5\])
	@python3 tests/cases/break_scan_chain.py enable $(FINAL_NETLIST) $(GATE_SIM_CASES)/enable_low.v
	$(call gate_sim_must_fail,enable_low,$(GATE_SIM_RUN) scan $(GATE_SIM_CASES)/enable_low.v $(GATE_SIM_CASES)/enable_low $(GATE_SIM_THREADS) "$(SCAN_CHAIN_CLOCKS)",^chain 3 .*FAIL$$)
	@python3 tests/cases/unreset_output.py gnt_valid $(FINAL_NETLIST) $(GATE_SIM_CASES)/unreset_gnt_valid.v
	$(call gate_sim_must_fail,unreset_gnt_valid,$(GATE_SIM_RUN) xprop $(GATE_SIM_CASES)/unreset_gnt_valid.v $(GATE_SIM_CASES)/unreset_gnt_valid $(GATE_SIM_THREADS),^gnt_valid .*FAIL$$)
	$(call gate_sim_must_fail,missing_netlist,$(GATE_SIM_RUN) scan $(GATE_SIM_CASES)/missing.v $(GATE_SIM_CASES)/missing $(GATE_SIM_THREADS) "$(SCAN_CHAIN_CLOCKS)",the netlist is missing)

# Included ahead of the Makefile's first rule or after it, this file leaves
# the default goal as it found it.
.DEFAULT_GOAL := $(gate_sim_default_goal)
