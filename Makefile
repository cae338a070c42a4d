# ----------------------------------------------------------------------------
# Makefile : synthesis, layout, sign-off and the project checks
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON  ?= design.json
BUILD        ?= build/flow
THREADS      ?= 4
SIGNOFF_TOML ?= signoff/reelfoot_hqs.toml
MACROS       := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
SLVT_MAX_PCT := 28

CELLS        := $(BUILD)/cells
FINAL        := $(BUILD)/final
DESIGN_TOP   := reelfoot_hqs
PYTHON_EXE   ?= python3
NETLIST      := $(BUILD)/synth/reelfoot_hqs.v
LOGS         := $(BUILD)/logs
SDC_FILES    := $(wildcard constraints/*.sdc)
FLOW_COMMON  := flow/settings.tcl flow/setup.tcl flow/synchronizer_stage.tcl tools/tools.mk $(CELLS)/dont_use.txt $(SDC_FILES)
LAYOUT_ENV    = FLOW_BUILD=$(BUILD) FLOW_DONT_USE=$(CELLS)/dont_use.txt FLOW_HOOKS=$(LAYOUT_HOOKS)

# Final netlist, parasitics and constraints for the gate-level checks
FINAL_NETLIST := $(FINAL)/$(DESIGN_TOP).v
FINAL_SPEF    := $(FINAL)/$(DESIGN_TOP).spef
FINAL_SDC     := $(FINAL)/$(DESIGN_TOP).sdc

include tools/tools.mk
.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(BUILD)/NAME.hash changes only when the contents of a stage's inputs do,
# so make reruns a stage for a real change and not for a newer date or
# another build folder.
define stamp
	@mkdir -p $(BUILD) $(LOGS)
	@sha256sum $(2) | cut -d " " -f 1 | sha256sum > $(BUILD)/$(1).hash.new
	@if cmp -s $(BUILD)/$(1).hash.new $(BUILD)/$(1).hash; then rm $(BUILD)/$(1).hash.new; \
	 else mv $(BUILD)/$(1).hash.new $(BUILD)/$(1).hash; fi
endef

# $(call run,LOG,COMMAND) keeps the whole log and shows its end on failure.
define run
	@echo "$(notdir $(1)): $(2)"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }
endef

.PHONY: all synth floorplan pdn scan place cts route final handoff views-check check check-cells check-design check-floorplan check-read-registers check-cases early clean FORCE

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
$(eval $(call stage,7_cts,flow/cts.tcl,$(BUILD)/6_detail_place.odb))
$(eval $(call stage,8_global_route,flow/route_global.tcl,$(BUILD)/7_cts.odb))
$(eval $(call stage,9_detail_route,flow/route_detail.tcl,$(BUILD)/8_global_route.odb))
$(eval $(call stage,9_eco,flow/eco.tcl,$(BUILD)/9_detail_route.odb))
$(eval $(call stage,10_final,flow/final.tcl,$(BUILD)/9_eco.odb))

floorplan: $(BUILD)/1_floorplan.odb
pdn:       $(BUILD)/2_pdn.odb
scan:      $(BUILD)/3_scan_swap.odb
place:     $(BUILD)/6_detail_place.odb
cts:       $(BUILD)/7_cts.odb
route:     $(BUILD)/9_detail_route.odb
final:     $(BUILD)/10_final.odb $(FINAL)/$(DESIGN_TOP).gds

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Cells by unit at each size. This include stays out of tools.mk, whose
# contents are part of every stage's stamp.
include tools/units.mk

# Cells that each layout stage adds to the synthesized netlist. The rule
# reads the checkpoints as they stand and builds none of them.
LAYOUT_CHECKPOINTS := $(foreach stage,1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
                          7_cts 8_global_route 9_detail_route 9_eco,$(BUILD)/$(stage).def)

.PHONY: placed-growth
placed-growth:
	@$(PYTHON_EXE) scripts/placed_growth.py $(NETLIST) $(LAYOUT_CHECKPOINTS) \
	    --platform $(PLATFORM_DIR) $(addprefix --macro ,$(MACROS))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The routed DEF with the cell layouts merged in. The kit's memories have
# abstract views only, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,R L SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_*.lef)) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS    := $(foreach flavour,R L SL,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_*.gds))

$(FINAL)/$(DESIGN_TOP).gds: $(BUILD)/10_final.odb scripts/gds_merge.py
	$(call run,$(LOGS)/gds.log,$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL)/$(DESIGN_TOP).def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN_TOP) $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake*' --out $@.tmp)
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# A timing view for each mode and corner, each in a session of its own, with
# the clock arrivals that the port budgets count from. The abstract comes
# with the func view at SS.
VIEWS        := $(BUILD)/views
VIEWS_ODB    := $(BUILD)/10_final.odb
VIEW_MODES   := func shift
VIEW_CORNERS := slow typical fast
VIEW_NAMES   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(mode)_$(corner)))

# $(call views,PREFIX) adds the views of a database. PREFIX is empty for the
# block, and another database's PREFIX names its own VIEWS, VIEWS_ODB, LOGS
# and LAYOUT_ENV.
define view
$($(1)VIEWS)/$(DESIGN_TOP)_$(2)_$(3).lib $($(1)VIEWS)/$(DESIGN_TOP)_$(2)_$(3)_reference.txt &: $($(1)VIEWS_ODB) flow/views.tcl $(FLOW_COMMON)
	$$(call run,$($(1)LOGS)/views_$(2)_$(3).log,$($(1)LAYOUT_ENV) FLOW_SDC=constraints/$(2).sdc FLOW_INPUT=$($(1)VIEWS_ODB) FLOW_CORNER=$(3) $(LAYOUT_RUN) flow/views.tcl)
endef
define views
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,$(1),$(mode),$(corner)))))
$(eval $($(1)VIEWS)/$(DESIGN_TOP).lef: $($(1)VIEWS)/$(DESIGN_TOP)_func_slow.lib)
endef
$(call views,)
$(addprefix $(FINAL)/$(DESIGN_TOP),.def .v .spef .sdc _shift.sdc): $(BUILD)/10_final.odb

# The hand-off set, copied into one folder with its checksums. The func
# constraints take the mode's name there.
HANDOFF       := $(BUILD)/handoff
HANDOFF_FILES := $(FINAL)/$(DESIGN_TOP).gds $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v \
                 $(FINAL)/$(DESIGN_TOP).spef $(FINAL)/$(DESIGN_TOP).sdc $(FINAL)/$(DESIGN_TOP)_shift.sdc \
                 $(VIEWS)/$(DESIGN_TOP).lef $(foreach name,$(VIEW_NAMES),$(VIEWS)/$(name).lib $(VIEWS)/$(name)_reference.txt)

handoff: final $(HANDOFF_FILES)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@cp $(HANDOFF_FILES) $(HANDOFF)/
	@mv $(HANDOFF)/$(DESIGN_TOP).sdc $(HANDOFF)/$(DESIGN_TOP)_func.sdc
	@cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF)

# ----------------------------------------------------------------------------
# Views against the flat block
# ----------------------------------------------------------------------------

# Port timing of each view in a wrapper and of the flat block, each mode and
# corner in a session of its own, and the table of the two
VIEWS_CHECK     := $(BUILD)/views_check
VIEWS_TOLERANCE ?= 3.0

# $(call views_checks,PREFIX) adds the reports of a database's views, with
# the PREFIX of $(call views) and its VIEWS_CHECK.
define views_check
$($(1)VIEWS_CHECK)/$(2)_$(3)_$(4).tsv: $($(1)VIEWS)/$(DESIGN_TOP)_$(2)_$(3).lib $($(1)VIEWS)/$(DESIGN_TOP).lef $($(1)VIEWS_ODB) scripts/check_views.tcl
	@mkdir -p $($(1)VIEWS_CHECK)
	$$(call run,$($(1)LOGS)/views_check_$(2)_$(3)_$(4).log,$($(1)LAYOUT_ENV) FLOW_SDC=constraints/$(2).sdc FLOW_CORNER=$(3) VIEW_SIDE=$(4) VIEW_REPORT=$$@ $(LAYOUT_RUN) scripts/check_views.tcl)
endef
views_reports = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,view flat,$($(1)VIEWS_CHECK)/$(mode)_$(corner)_$(side).tsv)))
views_checks  = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,view flat,$(eval $(call views_check,$(1),$(mode),$(corner),$(side))))))
$(call views_checks,)

VIEWS_REPORTS := $(call views_reports,)

views-check: $(VIEWS_REPORTS) scripts/compare_views.tcl
	$(call run,$(LOGS)/views_check.log,tclsh scripts/compare_views.tcl $(VIEWS_TOLERANCE) $(VIEWS_CHECK)/table.txt $(VIEWS_REPORTS))
	@cat $(VIEWS_CHECK)/table.txt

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

check: check-cells check-design check-floorplan check-read-registers check-cases

PLACED_CHECKPOINTS := $(NETLIST) $(foreach stage,1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place,$(BUILD)/$(stage).def)
ROUTED_CHECKPOINTS := $(foreach stage,7_cts 8_global_route 9_detail_route 9_eco,$(BUILD)/$(stage).def) $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v

check-cells: $(CELLS)/approved.txt $(NETLIST) $(BUILD)/6_detail_place.odb
	$(call run,$(LOGS)/check_cells.log,tclsh scripts/check_cells.tcl $(CELLS)/approved.txt "$(MACROS)" $(SLVT_MAX_PCT) $(PLACED_CHECKPOINTS))
	@tail -q -n 1 $(LOGS)/check_cells.log

# The same on every checkpoint from synthesis to the final layout
check-cells-routed: $(CELLS)/approved.txt $(NETLIST) $(BUILD)/10_final.odb
	$(call run,$(LOGS)/check_cells_routed.log,tclsh scripts/check_cells.tcl $(CELLS)/approved.txt "$(MACROS)" $(SLVT_MAX_PCT) $(PLACED_CHECKPOINTS) $(ROUTED_CHECKPOINTS))
	@tail -q -n 1 $(LOGS)/check_cells_routed.log

check-design: $(BUILD)/5_scan_stitch.odb
	$(call run,$(LOGS)/check_design_func.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(BUILD)/5_scan_stitch.odb $(LAYOUT_RUN) flow/check_design.tcl)
	$(call run,$(LOGS)/check_design_shift.log,$(LAYOUT_ENV) FLOW_SDC=constraints/shift.sdc FLOW_INPUT=$(BUILD)/5_scan_stitch.odb $(LAYOUT_RUN) flow/check_design.tcl)
	@tail -q -n 1 $(LOGS)/check_design_func.log $(LOGS)/check_design_shift.log

check-floorplan: $(BUILD)/6_detail_place.odb
	$(call run,$(LOGS)/check_floorplan.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(BUILD)/6_detail_place.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl)
	@tail -q -n 1 $(LOGS)/check_floorplan.log

check-read-registers: $(BUILD)/6_detail_place.odb
	$(call run,$(LOGS)/check_read_registers.log,$(READ_REGISTERS_RUN) $(BUILD)/6_detail_place.def)
	@grep -h '^PASS\|^FAIL' $(LOGS)/check_read_registers.log

check-floorplan-routed: $(BUILD)/10_final.odb
	$(call run,$(LOGS)/check_floorplan_routed.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(BUILD)/10_final.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl)
	@tail -q -n 1 $(LOGS)/check_floorplan_routed.log

# Each check must fail on its bad input in tests/cases.
define expect_failure
	@echo "$(notdir $(1)): must fail"
	@if $(2) > $(1) 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '^FAIL' $(1) || { echo "$(1): no FAIL line"; exit 1; }
	@grep -c '^FAIL' $(1) | sed 's/^/  FAIL lines: /'
endef

check-cases: $(CELLS)/approved.txt $(BUILD)/5_scan_stitch.odb $(BUILD)/6_detail_place.odb $(EQUIV)/inputs/reference.v $(BUILD)/6_detail_place.v
	$(call expect_failure,$(LOGS)/case_cells.log,tclsh scripts/check_cells.tcl $(CELLS)/approved.txt "$(MACROS)" $(SLVT_MAX_PCT) tests/cases/barred_cell.v)
	$(call expect_failure,$(LOGS)/case_slvt.log,tclsh scripts/check_cells.tcl $(CELLS)/approved.txt "$(MACROS)" $(SLVT_MAX_PCT) tests/cases/slvt_heavy.v)
	@grep -q 'SLVT, above' $(LOGS)/case_slvt.log || { echo "$(LOGS)/case_slvt.log: failed for another reason"; exit 1; }
	$(call expect_failure,$(LOGS)/case_design.log,$(LAYOUT_ENV) FLOW_SDC=tests/cases/bad_constraints.sdc FLOW_INPUT=$(BUILD)/5_scan_stitch.odb $(LAYOUT_RUN) flow/check_design.tcl)
	$(call expect_failure,$(LOGS)/case_floorplan.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=tests/cases/bad_floorplan.def $(LAYOUT_RUN) scripts/check_floorplan.tcl)
	$(call expect_failure,$(LOGS)/case_outline.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=tests/cases/bad_outline.def $(LAYOUT_RUN) scripts/check_floorplan.tcl)
	@grep -q '^FAIL  outline: die .* at most' $(LOGS)/case_outline.log || { echo "$(LOGS)/case_outline.log: the outline was not failed"; exit 1; }
	@grep -q '^FAIL  outline: die 240.000 um wide' $(LOGS)/case_outline.log || { echo "$(LOGS)/case_outline.log: the width was not failed"; exit 1; }
	$(call expect_failure,$(LOGS)/case_read_registers.log,$(READ_REGISTERS_RUN) tests/cases/far_read_register.def)
	@grep -q '^FAIL  bank 1: worst read register 40.3 um' $(LOGS)/case_read_registers.log || { echo "$(LOGS)/case_read_registers.log: failed for another reason"; exit 1; }
	$(call expect_failure,$(LOGS)/case_congestion.log,$(PYTHON_EXE) scripts/congestion_map.py --guides tests/cases/bad_guides.guide \
	    --def $(BUILD)/6_detail_place.def $(CONGESTION_CELLS) --png $(BUILD)/case_congestion.png --text $(BUILD)/case_congestion.txt)
	@grep -q '^FAIL .*unparsed guide line' $(LOGS)/case_congestion.log || { echo "$(LOGS)/case_congestion.log: failed for another reason"; exit 1; }
	@tclsh tests/cases/inverted_gate.tcl gnt_valid $(BUILD)/6_detail_place.v $(EQUIV)/inputs/inverted_gate.v
	$(call expect_failure,$(LOGS)/case_equivalence.log,$(EQUIV_RUN) $(EQUIV) $(EQUIV)/inputs/inverted_gate.v inverted_gate $(THREADS) $(EQUIV_WALL_S))
	@grep -q '^FAIL: .* not equivalent' $(LOGS)/case_equivalence.log || { echo "$(LOGS)/case_equivalence.log: failed without a difference"; exit 1; }

early: $(BUILD)/6_detail_place.odb
	$(SIGNOFF_RUN) $(SIGNOFF_TOML) -j $(THREADS) --early $(BUILD)/6_detail_place.def --out build/signoff/early

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The bench, its coverage and its mutants on the RTL, the design description
# and the locked limits
TEST_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test
test:
	$(SIGNOFF_RUN) $(SIGNOFF_TOML) -j $(THREADS) --only $(TEST_CHECKS) --out build/signoff/test

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The committed pictures are generated here from the placed and the final
# checkpoints.
PICTURE        ?= doc/images/placement.png
ROUTED_PICTURE ?= doc/images/routed.png

.PHONY: picture routed-picture
picture: $(BUILD)/6_detail_place.odb
	@mkdir -p $(dir $(PICTURE)) $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_detail_place.def PICTURE_PNG=$(PICTURE) \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

routed-picture: $(BUILD)/10_final.odb
	@mkdir -p $(dir $(ROUTED_PICTURE)) $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/$(DESIGN_TOP).def PICTURE_PNG=$(ROUTED_PICTURE) PICTURE_WIRES=1 \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(LOGS)/routed_picture.log 2>&1

# ----------------------------------------------------------------------------
# Layout reports
# ----------------------------------------------------------------------------

# These read a finished run's checkpoints as they stand and never rebuild
# them, so that any build folder can be reported on.
REPORTS         := $(BUILD)/reports
PATH_REPORTS    := $(addprefix $(REPORTS)/,paths_setup_func_ss.txt paths_setup_shift_ss.txt paths_hold_func_ff.txt paths_hold_shift_ff.txt)
UNIT_PICTURE    ?= doc/images/units.png
DENSITY_PICTURE ?= doc/images/density.png
PICTURE_CELLS   := --platform $(PLATFORM_DIR) $(addprefix --macro ,$(MACROS))

# $(call need,FILES) stops when a checkpoint file is missing.
define need
	@for file in $(1); do test -f $$file || { echo "$$file: missing, build it with make final"; exit 1; }; done
	@mkdir -p $(REPORTS) $(LOGS)
endef

.PHONY: paths-report unit-picture density-map congestion-map read-registers

# Each bank's worst read register from its macro's pin edge, on any
# checkpoint's DEF (READ_REGISTERS_DEF), the final one by default
READ_REGISTERS_DEF   ?= $(FINAL)/$(DESIGN_TOP).def
READ_REGISTERS_LIMIT := 20
READ_REGISTERS_RUN    = $(PYTHON_EXE) scripts/read_registers.py --platform $(PLATFORM_DIR) $(addprefix --macro ,$(MACROS)) --limit $(READ_REGISTERS_LIMIT)

read-registers:
	$(call need,$(READ_REGISTERS_DEF))
	@$(READ_REGISTERS_RUN) $(READ_REGISTERS_DEF)

# One session per corner: setup at the slow one, hold in both modes at the
# fast one.
paths-report:
	$(call need,$(BUILD)/10_final.odb $(FINAL_SPEF) $(CELLS)/dont_use.txt)
	@rm -f $(PATH_REPORTS) $(REPORTS)/paths_summary.txt
	$(call run,$(LOGS)/paths_slow.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(BUILD)/10_final.odb FLOW_CORNER=slow $(LAYOUT_RUN) scripts/paths_report.tcl)
	$(call run,$(LOGS)/paths_fast.log,$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(BUILD)/10_final.odb FLOW_CORNER=fast $(LAYOUT_RUN) scripts/paths_report.tcl)
	$(call run,$(LOGS)/paths_summary.log,$(PYTHON_EXE) scripts/paths_summary.py $(PATH_REPORTS) --out $(REPORTS)/paths_summary.txt)
	@grep -h ': path ' $(LOGS)/paths_slow.log $(LOGS)/paths_fast.log

unit-picture:
	$(call need,$(FINAL)/$(DESIGN_TOP).def $(FINAL_NETLIST))
	$(call run,$(LOGS)/unit_picture.log,$(PYTHON_EXE) scripts/unit_picture.py --def $(FINAL)/$(DESIGN_TOP).def \
	    --netlist $(FINAL_NETLIST) $(PICTURE_CELLS) --out $(UNIT_PICTURE))
	@cat $(LOGS)/unit_picture.log

density-map:
	$(call need,$(BUILD)/6_detail_place.def $(FINAL)/$(DESIGN_TOP).def)
	$(call run,$(LOGS)/density_map.log,$(PYTHON_EXE) scripts/density_map.py --def placed=$(BUILD)/6_detail_place.def \
	    --def final=$(FINAL)/$(DESIGN_TOP).def $(PICTURE_CELLS) --png $(DENSITY_PICTURE) --text $(REPORTS)/density.txt)
	@cat $(REPORTS)/density.txt

# Guide demand against track capacity in every gcell of the global route.
# The layer adjustment is the router's own, read from the flow settings.
CONGESTION_PICTURE ?= doc/images/congestion.png
CONGESTION_CELLS   := --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PICTURE_CELLS)
ROUTE_ADJUSTMENT   := $(shell awk '$$1 == "set" && $$2 == "route_adjustment" {print $$3}' flow/settings.tcl)

congestion-map:
	$(call need,$(BUILD)/8_global_route.guide $(BUILD)/8_global_route.def)
	@rm -f $(REPORTS)/congestion.txt
	$(call run,$(LOGS)/congestion_map.log,$(PYTHON_EXE) scripts/congestion_map.py --guides $(BUILD)/8_global_route.guide \
	    --def $(BUILD)/8_global_route.def $(CONGESTION_CELLS) --adjustment $(ROUTE_ADJUSTMENT) \
	    --png $(CONGESTION_PICTURE) --text $(REPORTS)/congestion.txt)
	@cat $(LOGS)/congestion_map.log

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# The report reads the build folder as it stands and rebuilds nothing, so a
# finished build elsewhere can be reported too. With GATE_SPEF empty it times
# an earlier checkpoint, such as GATE_INPUT=$(BUILD)/8_global_route.odb, on
# placement estimates.
GATE_INPUT  ?= $(BUILD)/10_final.odb
GATE_SPEF   ?= $(FINAL_SPEF)
GATE_REPORT ?= $(BUILD)/reports/clock_gates.txt

.PHONY: gate-report
gate-report:
	@mkdir -p $(dir $(GATE_REPORT))
	$(call run,$(GATE_REPORT:.txt=.log),$(LAYOUT_ENV) FLOW_SDC=constraints/func.sdc FLOW_INPUT=$(GATE_INPUT) GATE_SPEF=$(GATE_SPEF) GATE_REPORT=$(GATE_REPORT) $(LAYOUT_RUN) scripts/clock_gate_report.tcl)
	@cat $(GATE_REPORT)



# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run on the final layout, then the project's own checks,
# each on the same build. Every check runs, and the target fails if any did.
# SIGNOFF_FLAGS (such as --release or --record) go to the sign-off run.
SIGNOFF_OUT   ?= build/signoff/reelfoot_hqs
SIGNOFF_FLAGS ?=
OWN_CHECKS    := check-cells-routed check-floorplan-routed read-registers scan-shift xprop power-ratio \
                 check-cases gate-sim-cases power-cases handoff views-check

.PHONY: signoff
signoff: final
	@failed=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_TOML) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed=1; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory BUILD=$(BUILD) $$check; then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; failed=1; fi; \
	done; \
	exit $$failed
