# ----------------------------------------------------------------------------
# eco.mk : equivalence and scan shift of the ECO's netlist
# ----------------------------------------------------------------------------

# eqcheck proves the ECO's final netlist equal to the patched RTL, on a
# reference that gatesyn writes from the patched copy, as the release's
# proof does. The scan shift runs poppy on every chain of the final netlist.
ECO_EQUIV        := $(ECO_BUILD)/equivalence
ECO_EQUIV_WALL_S := 600
ECO_NETLIST_RUN   = $(LAYOUT_RUN) tools/eco_netlist.tcl
ECO_GATE_SIM      := $(ECO_BUILD)/gate_sim

.PHONY: eco-equivalence eco-scan-shift eco-xprop

$(ECO_EQUIV)/inputs/reference.v: $(ECO_NETLIST) $(CELLS)/dont_use.txt $(EQUIV_REFERENCE_SCRIPT)
	@rm -rf $(ECO_EQUIV)/inputs && mkdir -p $(ECO_EQUIV)/inputs
	$(call run,$(ECO_LOGS)/equivalence_reference.log,$(EQUIV_REFERENCE_RUN) $(ECO_SRC)/rtl_files.txt $(CELLS)/dont_use.txt constraints/func.sdc $(ECO_EQUIV)/inputs $(ECO_SYNTH_THREADS))
	@cmp -s $(ECO_EQUIV)/inputs/synth.v $(ECO_NETLIST) || echo "note: the reference run built another netlist than $(ECO_NETLIST)"

$(ECO_BUILD)/4_final.v: $(ECO_BUILD)/4_final.odb tools/eco_netlist.tcl
	$(call run,$(ECO_LOGS)/4_final_netlist.log,FLOW_INPUT=$< FLOW_OUTPUT=$@ $(ECO_NETLIST_RUN))

eco-equivalence: $(ECO_EQUIV)/inputs/reference.v $(ECO_BUILD)/4_final.v
	$(call run,$(ECO_LOGS)/equivalence.log,$(EQUIV_RUN) $(ECO_EQUIV) $(ECO_BUILD)/4_final.v eco_final $(THREADS) $(ECO_EQUIV_WALL_S))
	@tail -n 1 $(ECO_LOGS)/equivalence.log

eco-scan-shift: $(ECO_FINAL)/$(DESIGN_TOP).v
	@$(GATE_SIM_RUN) scan $(ECO_FINAL)/$(DESIGN_TOP).v $(ECO_GATE_SIM)/scan $(GATE_SIM_THREADS) "$(SCAN_CHAIN_CLOCKS)"

eco-xprop: $(ECO_FINAL)/$(DESIGN_TOP).v
	@$(GATE_SIM_RUN) xprop $(ECO_FINAL)/$(DESIGN_TOP).v $(ECO_GATE_SIM)/xprop $(GATE_SIM_THREADS)

# The proof must refuse the release's placed netlist against the patched RTL.
# With no patch that changes logic the two are equal, and the case fails.
.PHONY: eco-equivalence-case
eco-equivalence-case: $(ECO_EQUIV)/inputs/reference.v $(BUILD)/6_detail_place.v
	$(call expect_failure,$(ECO_LOGS)/case_equivalence.log,$(EQUIV_RUN) $(ECO_EQUIV) $(BUILD)/6_detail_place.v release_placed $(THREADS) $(ECO_EQUIV_WALL_S))
	@grep -q '^FAIL: .* not equivalent' $(ECO_LOGS)/case_equivalence.log || { echo "$(ECO_LOGS)/case_equivalence.log: failed without a difference"; exit 1; }
