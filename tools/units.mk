# ----------------------------------------------------------------------------
# units.mk : cell counts by unit from gatesyn
# ----------------------------------------------------------------------------

# At each size the flow's synthesis runs twice: flat as the flow builds it,
# and with the six units' borders kept (mode borders). Every cell name of the
# second netlist begins with the path of its unit.
UNITS       := $(BUILD)/units
UNIT_SIZES  ?= 12 16
UNIT_MODES  := flat borders
UNITS_RUN    = gatesyn tools/synth_units.tcl
UNIT_LIBERTY = $(foreach family,INVBUF SIMPLE AO OA SEQ,$(foreach vt,RVT LVT SLVT, \
                   $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
               $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: cell-units

# $(call unit_synthesis,MODE,SIZE)
define unit_synthesis
$(UNITS)/$(1)$(2)/synth.v: $(BUILD)/synth.hash $(CELLS)/dont_use.txt tools/synth_units.tcl
	@mkdir -p $(UNITS) $(LOGS)
	$$(call run,$(LOGS)/units_$(1)$(2).log,$(UNITS_RUN) $(BUILD)/rtl_files.txt $(CELLS)/dont_use.txt constraints/func.sdc $(UNITS)/$(1)$(2) $(THREADS) $(2) $(1))
endef

$(foreach size,$(UNIT_SIZES),$(foreach mode,$(UNIT_MODES),$(eval $(call unit_synthesis,$(mode),$(size)))))

$(UNITS)/units%.txt: $(UNITS)/borders%/synth.v $(UNITS)/flat%/synth.v scripts/unit_cells.py scripts/netlist_reader.py
	$(PYTHON_EXE) scripts/unit_cells.py $< $(UNIT_LIBERTY) $(addprefix --macro ,$(MACROS)) --flat $(word 2,$^) --groups 40 > $@

cell-units: $(foreach size,$(UNIT_SIZES),$(UNITS)/units$(size).txt)
	@for size in $(UNIT_SIZES); do echo "SUBSCRIBERS_PER_CLASS $$size"; sed -n '/^Unit/,/^flat netlist/p' $(UNITS)/units$$size.txt; done
