# ----------------------------------------------------------------------------
# eco_rules.mk : functional ECO rules, kept out of the build
# ----------------------------------------------------------------------------

# These rules laid release 1.2's register-port change into release 1.1's
# routed database, and were kept to lay a later change into the current
# release's. The layout of 2.1 was made afresh and needs none of them, so
# the Makefile no longer includes this file or tools/eco.mk, and CI runs no
# ECO case. They run as written at commit 4fec468, whose Makefile holds
# them; from a later Makefile they need this file included after it.

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

# The RTL with the patches in eco/ is synthesized alone, and only the logic
# that changed is laid into the current release's routed database, whose own
# stages stay as they are. Synthesis keeps the release's thread count
# whatever THREADS says, so that unchanged logic maps as it did.
ECO_BUILD         ?= build/eco
ECO_PATCHES       ?= $(sort $(wildcard eco/*.patch))
ECO_SRC           := $(ECO_BUILD)/src
ECO_NETLIST       := $(ECO_BUILD)/synth/$(DESIGN_TOP).v
ECO_PATCH         := $(ECO_BUILD)/patch/$(DESIGN_TOP).eco
ECO_FINAL         := $(ECO_BUILD)/final
ECO_LOGS          := $(ECO_BUILD)/logs
ECO_START         := $(BUILD)/10_final.odb
# The start's netlist is named from $(FINAL), because the sub-makes of the
# ECO's gate-level checks set FINAL_NETLIST to the ECO's own final netlist,
# on which the patch would then depend.
ECO_START_NETLIST := $(FINAL)/$(DESIGN_TOP).v
ECO_SYNTH_THREADS := 4
# Solver runs of the netlist patch's proofs, pinned so that its
# counterexamples, and so the patch, repeat whatever THREADS says. The
# patch is always made afresh, with Python's hash seed fixed, so that a
# clean build repeats it.
ECO_PROOF_JOBS    := 8
ECO_LIBERTY       := $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ, \
                         $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))))) \
                     $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECO_LAYOUT_ENV     = FLOW_BUILD=$(ECO_BUILD) FLOW_DONT_USE=$(CELLS)/dont_use.txt FLOW_HOOKS=$(LAYOUT_HOOKS) \
                     ECO_PATCH=$(ECO_PATCH) ECO_START=$(ECO_START)

.PHONY: eco-src eco-synth eco-patch eco eco-check eco-cases

# $(call eco_stamp,NAME,FILES) is the content stamp of an ECO step.
define eco_stamp
	@mkdir -p $(ECO_BUILD) $(ECO_LOGS)
	@sha256sum $(2) | cut -d " " -f 1 | sha256sum > $(ECO_BUILD)/$(1).hash.new
	@if cmp -s $(ECO_BUILD)/$(1).hash.new $(ECO_BUILD)/$(1).hash; then rm $(ECO_BUILD)/$(1).hash.new; \
	 else mv $(ECO_BUILD)/$(1).hash.new $(ECO_BUILD)/$(1).hash; fi
endef

# Patched sources
$(ECO_BUILD)/src.hash: $(BUILD)/rtl_files.txt FORCE
	$(call eco_stamp,src,$(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES) $(BUILD)/rtl_files.txt scripts/eco_apply.sh)

$(ECO_SRC)/rtl_files.txt: $(ECO_BUILD)/src.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -a rtl tb $(ECO_SRC)/
	$(call run,$(ECO_LOGS)/src.log,bash scripts/eco_apply.sh $(ECO_SRC) $(ECO_PATCHES))
	@awk '$$1 == "file" || $$1 == "include" { $$2 = "$(ECO_SRC)/" $$2 } { print }' $(BUILD)/rtl_files.txt > $@
	@grep -h '^[^ ]*: ' $(ECO_LOGS)/src.log

eco-src: $(ECO_SRC)/rtl_files.txt

# Synthesis of the patched copy
$(ECO_BUILD)/synth.hash: $(ECO_SRC)/rtl_files.txt $(CELLS)/dont_use.txt FORCE
	$(call eco_stamp,synth,$< $$(awk '$$1 == "file" {print $$2}' $<) tools/synth.tcl tools/tools.mk flow/settings.tcl $(CELLS)/dont_use.txt $(SDC_FILES))

$(ECO_NETLIST): $(ECO_BUILD)/synth.hash $(CELLS)/dont_use.txt
	$(call run,$(ECO_LOGS)/synth.log,$(SYNTH_RUN) $(ECO_SRC)/rtl_files.txt $(CELLS)/dont_use.txt constraints/func.sdc $(ECO_BUILD)/synth.tmp $(ECO_SYNTH_THREADS))
	@mkdir -p $(dir $@) && mv $(ECO_BUILD)/synth.tmp/synth.v $@ && rm -rf $(ECO_BUILD)/synth.tmp

eco-synth: $(ECO_NETLIST)

# Netlist patch: the changed registers' new cones, cut at nets that the
# start's routed netlist already holds
$(ECO_PATCH): $(ECO_NETLIST) $(ECO_START_NETLIST) scripts/eco_patch.py scripts/netlist_reader.py
	@mkdir -p $(dir $@)
	$(call run,$(ECO_LOGS)/patch.log,PYTHONHASHSEED=0 $(PYTHON_EXE) scripts/eco_patch.py --old $(ECO_START_NETLIST) --new $(ECO_NETLIST) \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --work $(dir $@) --jobs $(ECO_PROOF_JOBS) --reuse --out $@)
	@sed -n '/^ECO patch/,$$p' $(ECO_LOGS)/patch.log

eco-patch: $(ECO_PATCH)

# $(call eco_stage,NAME,SCRIPT,INPUT) runs one ECO step on the previous
# checkpoint.
define eco_stage
$(ECO_BUILD)/$(1).hash: $(3) $(ECO_PATCH) $(CELLS)/dont_use.txt FORCE
	$$(call eco_stamp,$(1),$(3) $(2) $(ECO_PATCH) flow/eco_setup.tcl $(FLOW_COMMON))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).hash $(CELLS)/dont_use.txt
	$$(call run,$(ECO_LOGS)/$(1).log,$(ECO_LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(3) $(LAYOUT_RUN) $(2))
	@grep -h '^ECO ' $(ECO_LOGS)/$(1).log || true
endef

$(eval $(call eco_stage,1_patch,flow/eco_patch.tcl,$(ECO_START)))
$(eval $(call eco_stage,2_route,flow/eco_route.tcl,$(ECO_BUILD)/1_patch.odb))
$(eval $(call eco_stage,3_repair,flow/eco_repair.tcl,$(ECO_BUILD)/2_route.odb))
$(eval $(call eco_stage,4_final,flow/eco_final.tcl,$(ECO_BUILD)/3_repair.odb))

$(addprefix $(ECO_FINAL)/$(DESIGN_TOP),.def .v .spef .sdc _shift.sdc): $(ECO_BUILD)/4_final.odb

$(ECO_FINAL)/$(DESIGN_TOP).gds: $(ECO_BUILD)/4_final.odb scripts/gds_merge.py
	$(call run,$(ECO_LOGS)/gds.log,$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_FINAL)/$(DESIGN_TOP).def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN_TOP) $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake*' --out $@.tmp)
	@mv $@.tmp $@

eco: $(ECO_BUILD)/4_final.odb $(ECO_FINAL)/$(DESIGN_TOP).gds

# Approved cells at every ECO checkpoint, and the floorplan of the last
ECO_CHECKPOINTS := $(ECO_NETLIST) $(foreach step,1_patch 2_route 3_repair 4_final,$(ECO_BUILD)/$(step).def) \
                   $(ECO_FINAL)/$(DESIGN_TOP).def $(ECO_FINAL)/$(DESIGN_TOP).v

eco-check: $(CELLS)/approved.txt $(ECO_BUILD)/4_final.odb
	$(call run,$(ECO_LOGS)/check_cells.log,tclsh scripts/check_cells.tcl $(CELLS)/approved.txt "$(MACROS)" $(SLVT_MAX_PCT) $(ECO_CHECKPOINTS))
	@tail -q -n 1 $(ECO_LOGS)/check_cells.log
	$(call run,$(ECO_LOGS)/check_floorplan.log,$(ECO_LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(ECO_BUILD)/4_final.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl)
	@tail -q -n 1 $(ECO_LOGS)/check_floorplan.log

# The patch applier must refuse a hunk that lands off its lines, and the
# check of the frozen exceptions a list with one name left out.
eco-cases:
	@rm -rf $(ECO_BUILD)/cases && mkdir -p $(ECO_BUILD)/cases/offset && cp -a rtl tb $(ECO_BUILD)/cases/offset/
	$(call expect_failure,$(ECO_BUILD)/cases/offset.log,bash scripts/eco_apply.sh $(ECO_BUILD)/cases/offset tests/cases/eco_offset.patch)
	@grep -q 'only with an offset' $(ECO_BUILD)/cases/offset.log || { echo "$(ECO_BUILD)/cases/offset.log: failed for another reason"; exit 1; }
	$(call run,$(ECO_BUILD)/cases/except.log,$(PYTHON_EXE) scripts/eco_except.py --patch tests/cases/eco_except_patch.eco \
	    --flops tests/cases/eco_except_start.v --out $(ECO_BUILD)/cases/except.toml)
	@grep -q '(1 flip-flops), 1 new flip-flops' $(ECO_BUILD)/cases/except.log || { echo "$(ECO_BUILD)/cases/except.log: wrong counts"; exit 1; }
	@grep -v 'u_x.q_reg' $(ECO_BUILD)/cases/except.toml > $(ECO_BUILD)/cases/except_bad.toml
	$(call expect_failure,$(ECO_BUILD)/cases/except_bad.log,$(PYTHON_EXE) scripts/eco_except.py --patch tests/cases/eco_except_patch.eco \
	    --flops tests/cases/eco_except_start.v --check $(ECO_BUILD)/cases/except_bad.toml)
	@grep -q '1 names missing' $(ECO_BUILD)/cases/except_bad.log || { echo "$(ECO_BUILD)/cases/except_bad.log: failed for another reason"; exit 1; }

# Frozen exceptions for an ECO's sign-off configuration, which includes the
# list from the build folder. The check compares a list already written with
# the current netlist patch and does not rewrite it, to catch a list left
# from an earlier patch.
ECO_EXCEPT := $(ECO_BUILD)/except.toml
.PHONY: eco-except eco-except-check
eco-except: $(ECO_PATCH) $(ECO_START_NETLIST) scripts/eco_except.py
	$(PYTHON_EXE) scripts/eco_except.py --patch $(ECO_PATCH) --flops $(ECO_START_NETLIST) --out $(ECO_EXCEPT)

eco-except-check: $(ECO_PATCH) $(ECO_START_NETLIST)
	@$(PYTHON_EXE) scripts/eco_except.py --patch $(ECO_PATCH) --flops $(ECO_START_NETLIST) --check $(ECO_EXCEPT)

# The ECO's gate-level checks, on the block's rules with the ECO's files
ECO_FILES_VARS = FINAL_NETLIST=$(ECO_FINAL)/$(DESIGN_TOP).v FINAL_SPEF=$(ECO_FINAL)/$(DESIGN_TOP).spef \
                 FINAL_SDC=$(ECO_FINAL)/$(DESIGN_TOP).sdc
ECO_POWER_BENCH := $(ECO_SRC)/tb/hqs_model_pkg.sv $(ECO_SRC)/tb/hqs_tb.sv $(ECO_SRC)/tb/hqs_activity_tb.sv

.PHONY: eco-power-ratio eco-power-cases eco-gate-sim-cases

# The patched bench comes with the patched sources.
$(ECO_POWER_BENCH): | $(ECO_SRC)/rtl_files.txt

eco-power-ratio eco-power-cases: eco
	@$(MAKE) --no-print-directory $(subst eco-,,$@) $(ECO_FILES_VARS) POWER_BUILD=$(ECO_BUILD)/power POWER_BENCH="$(ECO_POWER_BENCH)"

eco-gate-sim-cases: eco
	@$(MAKE) --no-print-directory gate-sim-cases $(ECO_FILES_VARS) GATE_SIM_BUILD=$(ECO_BUILD)/gate_sim

# Equivalence and scan shift of the ECO's netlist. This include stays out of
# tools.mk, whose contents are part of every stage's stamp.
include tools/eco.mk
