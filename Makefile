# ----------------------------------------------------------------------------
# Makefile : synthesis, layout through placement and the project checks
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN_JSON  ?= design.json
BUILD        ?= build/flow
THREADS      ?= 4
SIGNOFF_TOML ?= signoff/reelfoot_hqs.toml
MACROS       := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
SLVT_MAX_PCT := 28

CELLS        := $(BUILD)/cells
NETLIST      := $(BUILD)/synth/reelfoot_hqs.v
LOGS         := $(BUILD)/logs
SDC_FILES    := $(wildcard constraints/*.sdc)
FLOW_COMMON  := flow/settings.tcl flow/setup.tcl flow/synchronizer_stage.tcl tools/tools.mk $(CELLS)/dont_use.txt $(SDC_FILES)
LAYOUT_ENV    = FLOW_BUILD=$(BUILD) FLOW_DONT_USE=$(CELLS)/dont_use.txt

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(BUILD)/NAME.hash changes only when the contents of a stage's inputs do,
# so make reruns a stage for a real change and not for a newer date.
define stamp
	@mkdir -p $(BUILD) $(LOGS)
	@sha256sum $(2) | sha256sum > $(BUILD)/$(1).hash.new
	@if cmp -s $(BUILD)/$(1).hash.new $(BUILD)/$(1).hash; then rm $(BUILD)/$(1).hash.new; \
	 else mv $(BUILD)/$(1).hash.new $(BUILD)/$(1).hash; fi
endef

# $(call run,LOG,COMMAND) keeps the whole log and shows its end on failure.
define run
	@echo "$(notdir $(1)): $(2)"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }
endef

.PHONY: all synth floorplan pdn scan place check check-cells check-design check-floorplan check-cases early clean FORCE

all: place check

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

$(BUILD)/cells.hash: FORCE
	$(call stamp,cells,scripts/derive_dont_use.tcl)

$(CELLS)/dont_use.txt $(CELLS)/approved.txt &: $(BUILD)/cells.hash
	$(call run,$(LOGS)/cells.log,tclsh scripts/derive_dont_use.tcl $(CELLS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/rtl.hash: FORCE
	$(call stamp,rtl,$(DESIGN_JSON) scripts/design_files.tcl)

$(BUILD)/rtl_files.txt: $(BUILD)/rtl.hash
	$(call run,$(LOGS)/rtl_files.log,tclsh scripts/design_files.tcl $(DESIGN_JSON) $@)

$(BUILD)/synth.hash: $(BUILD)/rtl_files.txt $(CELLS)/dont_use.txt FORCE
	$(call stamp,synth,$< $$(awk '$$1 == "file" {print $$2}' $<) tools/synth.tcl tools/tools.mk flow/settings.tcl $(CELLS)/dont_use.txt $(SDC_FILES))

$(NETLIST): $(BUILD)/synth.hash $(CELLS)/dont_use.txt
	$(call run,$(LOGS)/synth.log,$(SYNTH_RUN) $(BUILD)/rtl_files.txt $(CELLS)/dont_use.txt constraints/func.sdc $(BUILD)/synth.tmp $(THREADS))
	@mkdir -p $(dir $@) && mv $(BUILD)/synth.tmp/synth.v $@ && rm -rf $(BUILD)/synth.tmp

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call stage,NAME,SCRIPT,INPUT) runs one layout stage on the previous checkpoint.
define stage
$(BUILD)/$(1).hash: $(3) $(CELLS)/dont_use.txt FORCE
	$$(call stamp,$(1),$(3) $(2) $(FLOW_COMMON))

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash $(CELLS)/dont_use.txt
	$$(call run,$(LOGS)/$(1).log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(3) $(LAYOUT_RUN) $(2))
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call stage,2_pdn,flow/pdn.tcl,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_scan_swap,flow/scan_swap.tcl,$(BUILD)/2_pdn.odb))
$(eval $(call stage,4_global_place,flow/place_global.tcl,$(BUILD)/3_scan_swap.odb))
$(eval $(call stage,5_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/4_global_place.odb))
$(eval $(call stage,6_detail_place,flow/place_detail.tcl,$(BUILD)/5_scan_stitch.odb))

floorplan: $(BUILD)/1_floorplan.odb
pdn:       $(BUILD)/2_pdn.odb
scan:      $(BUILD)/3_scan_swap.odb
place:     $(BUILD)/6_detail_place.odb

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

EQUIV        := $(BUILD)/equivalence
EQUIV_WALL_S := 300

.PHONY: equivalence ci-flow

# A second run of the synthesis script writes the reference, the stages that
# guide the proof and the list of libraries. It should rebuild $(NETLIST)
# byte for byte. Where it does not, the proof still holds but may take longer.
$(EQUIV)/inputs/reference.v: $(BUILD)/synth.hash $(NETLIST) $(CELLS)/dont_use.txt $(EQUIV_REFERENCE_SCRIPT)
	@rm -rf $(EQUIV)/inputs && mkdir -p $(EQUIV)/inputs
	$(call run,$(LOGS)/equivalence_reference.log,$(EQUIV_REFERENCE_RUN) $(BUILD)/rtl_files.txt $(CELLS)/dont_use.txt constraints/func.sdc $(EQUIV)/inputs $(THREADS))
	@cmp -s $(EQUIV)/inputs/synth.v $(NETLIST) || echo "note: the reference run built another netlist than $(NETLIST)"

$(BUILD)/6_detail_place.v: $(BUILD)/6_detail_place.odb $(EQUIV_NETLIST_SCRIPT)
	$(call run,$(LOGS)/6_detail_place_netlist.log,FLOW_INPUT=$< FLOW_OUTPUT=$@ $(EQUIV_NETLIST_RUN))

equivalence: $(EQUIV)/inputs/reference.v $(BUILD)/6_detail_place.v
	$(call run,$(LOGS)/equivalence.log,$(EQUIV_RUN) $(EQUIV) $(BUILD)/6_detail_place.v placed $(THREADS) $(EQUIV_WALL_S))
	@tail -n 1 $(LOGS)/equivalence.log

ci-flow: all equivalence early

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check: check-cells check-design check-floorplan check-cases

check-cells: $(CELLS)/approved.txt $(NETLIST) $(BUILD)/6_detail_place.odb
	$(call run,$(LOGS)/check_cells.log,tclsh scripts/check_cells.tcl $(CELLS)/approved.txt "$(MACROS)" $(SLVT_MAX_PCT) \
	    $(NETLIST) $(BUILD)/1_floorplan.def $(BUILD)/2_pdn.def $(BUILD)/3_scan_swap.def $(BUILD)/4_global_place.def \
	    $(BUILD)/5_scan_stitch.def $(BUILD)/6_detail_place.def)
	@tail -q -n 1 $(LOGS)/check_cells.log

check-design: $(BUILD)/5_scan_stitch.odb
	$(call run,$(LOGS)/check_design_func.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(BUILD)/5_scan_stitch.odb $(LAYOUT_RUN) flow/check_design.tcl)
	$(call run,$(LOGS)/check_design_shift.log,$(LAYOUT_ENV) FLOW_SDC=constraints/shift.sdc FLOW_INPUT=$(BUILD)/5_scan_stitch.odb $(LAYOUT_RUN) flow/check_design.tcl)
	@tail -q -n 1 $(LOGS)/check_design_func.log $(LOGS)/check_design_shift.log

check-floorplan: $(BUILD)/6_detail_place.odb
	$(call run,$(LOGS)/check_floorplan.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(BUILD)/6_detail_place.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl)
	@tail -q -n 1 $(LOGS)/check_floorplan.log

# Each check must fail on its bad input in tests/cases.
define expect_failure
	@echo "$(notdir $(1)): must fail"
	@if $(2) > $(1) 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '^FAIL' $(1) || { echo "$(1): no FAIL line"; exit 1; }
	@grep -c '^FAIL' $(1) | sed 's/^/  FAIL lines: /'
endef

check-cases: $(CELLS)/approved.txt $(BUILD)/5_scan_stitch.odb $(EQUIV)/inputs/reference.v $(BUILD)/6_detail_place.v
	$(call expect_failure,$(LOGS)/case_cells.log,tclsh scripts/check_cells.tcl $(CELLS)/approved.txt "$(MACROS)" $(SLVT_MAX_PCT) tests/cases/barred_cell.v)
	$(call expect_failure,$(LOGS)/case_design.log,$(LAYOUT_ENV) FLOW_SDC=tests/cases/bad_constraints.sdc FLOW_INPUT=$(BUILD)/5_scan_stitch.odb $(LAYOUT_RUN) flow/check_design.tcl)
	$(call expect_failure,$(LOGS)/case_floorplan.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=tests/cases/bad_floorplan.def $(LAYOUT_RUN) scripts/check_floorplan.tcl)
	@tclsh tests/cases/inverted_gate.tcl gnt_valid $(BUILD)/6_detail_place.v $(EQUIV)/inputs/inverted_gate.v
	$(call expect_failure,$(LOGS)/case_equivalence.log,$(EQUIV_RUN) $(EQUIV) $(EQUIV)/inputs/inverted_gate.v inverted_gate $(THREADS) $(EQUIV_WALL_S))
	@grep -q '^FAIL: .* not equivalent' $(LOGS)/case_equivalence.log || { echo "$(LOGS)/case_equivalence.log: failed without a difference"; exit 1; }

early: $(BUILD)/6_detail_place.odb
	$(SIGNOFF_RUN) $(SIGNOFF_TOML) -j $(THREADS) --early $(BUILD)/6_detail_place.def --out build/signoff/early

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The bench and its mutants on the RTL, the design description and the locked limits
TEST_CHECKS ?= lock,design,bench,mutants

.PHONY: test
test:
	$(SIGNOFF_RUN) $(SIGNOFF_TOML) -j $(THREADS) --only $(TEST_CHECKS) --out build/signoff/test

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The committed picture is generated here from the placed checkpoint.
PICTURE ?= doc/images/placement.png

.PHONY: picture
picture: $(BUILD)/6_detail_place.odb
	@mkdir -p $(dir $(PICTURE)) $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_detail_place.def PICTURE_PNG=$(PICTURE) \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1
