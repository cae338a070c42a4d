# ----------------------------------------------------------------------------
# power.mk : idle and full-load power of the final netlist
# ----------------------------------------------------------------------------

FINAL_NETLIST ?= build/flow/final/reelfoot_hqs.v
FINAL_SPEF    ?= build/flow/final/reelfoot_hqs.spef
FINAL_SDC     ?= build/flow/final/reelfoot_hqs.sdc
POWER_BUILD   ?= build/power

POWER_IDLE_MAX_PCT      := 15
POWER_ANNOTATED_MIN_PCT := 95
POWER_MACROS            := 14
POWER_SCOPE             := hqs_activity_tb/bench/dut
POWER_CELL_MODELS       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_BENCH             := tb/hqs_model_pkg.sv tb/hqs_tb.sv tb/hqs_activity_tb.sv

.PHONY: power-ratio power-cases

# ----------------------------------------------------------------------------
# Gate-level runs
# ----------------------------------------------------------------------------

# The kit has behavioural models of the R cells only. The L and SL cells
# have the same functions, so the simulated copy of the netlist names R cells.
$(POWER_BUILD)/netlist_sim.v: $(FINAL_NETLIST)
	@mkdir -p $(dir $@)
	@sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

$(POWER_BUILD)/files.f: $(POWER_BUILD)/netlist_sim.v $(wildcard models/*.v) $(POWER_BENCH)
	@printf '%s\n' $< $(wildcard models/*.v) $(wildcard $(POWER_CELL_MODELS)/asap7sc7p5t_*.v) \
	    $(POWER_CELL_MODELS)/empty.v $(POWER_BENCH) > $@

.SECONDARY: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.vcd

# The log stays beside the dump when the run fails.
$(POWER_BUILD)/%.vcd: $(POWER_BUILD)/files.f
	@echo "$*: gate-level run with the net dump"
	@poppy sim -nospecify -f $< --top hqs_activity_tb +test=$* +period_ns=1.25 +vcd=$@ \
	    > $(POWER_BUILD)/$*_bench.log 2>&1 \
	    || { tail -20 $(POWER_BUILD)/$*_bench.log; echo "FAIL $*: the simulator stopped, see $(POWER_BUILD)/$*_bench.log"; exit 1; }

# ----------------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------------

# $(call power_report,RUN,BENCH_LOG,DUMP,RESULT)
power_report = POWER_RUN=$(1) POWER_LOG=$(2) POWER_VCD=$(3) POWER_OUT=$(4) POWER_SCOPE=$(POWER_SCOPE) \
    POWER_NETLIST=$(FINAL_NETLIST) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(FINAL_SDC) \
    POWER_ANNOTATED_MIN_PCT=$(POWER_ANNOTATED_MIN_PCT) POWER_MACROS=$(POWER_MACROS) \
    $(LAYOUT_RUN) scripts/power_report.tcl

$(POWER_BUILD)/%.power: $(POWER_BUILD)/%.vcd scripts/power_report.tcl $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_SDC)
	@echo "$*: power at the typical corner"
	@$(call power_report,$*,$(POWER_BUILD)/$*_bench.log,$<,$@) > $(POWER_BUILD)/$*_power.log 2>&1 \
	    || { grep '^FAIL\|ERROR' $(POWER_BUILD)/$*_power.log; echo "see $(POWER_BUILD)/$*_power.log"; exit 1; }

power-ratio: $(POWER_BUILD)/idle.power $(POWER_BUILD)/workload.power scripts/power_ratio.tcl
	@tclsh scripts/power_ratio.tcl $(POWER_IDLE_MAX_PCT) $(POWER_BUILD)/idle.power $(POWER_BUILD)/workload.power \
	    > $(POWER_BUILD)/ratio.log; status=$$?; cat $(POWER_BUILD)/ratio.log; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# $(call power_case,LOG,COMMAND) passes when COMMAND fails with a FAIL line.
define power_case
	@echo "$(notdir $(1)): must fail"
	@if $(2) > $(1) 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep '^FAIL' $(1) | sed 's/^/  /' | grep . || { echo "$(1): no FAIL line"; exit 1; }
endef

# The last case gives the workload's result for both runs, as if idle power
# were that of full load.
power-cases: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.power
	$(call power_case,$(POWER_BUILD)/case_bench_fail.log,$(call power_report,idle,tests/cases/power_bench_fail.log,$(POWER_BUILD)/idle.vcd,$(POWER_BUILD)/case_bench_fail.power))
	$(call power_case,$(POWER_BUILD)/case_no_window.log,$(call power_report,idle,tests/cases/power_no_window.log,$(POWER_BUILD)/idle.vcd,$(POWER_BUILD)/case_no_window.power))
	$(call power_case,$(POWER_BUILD)/case_clock_only.log,$(call power_report,idle,$(POWER_BUILD)/idle_bench.log,tests/cases/power_clock_only.vcd,$(POWER_BUILD)/case_clock_only.power))
	$(call power_case,$(POWER_BUILD)/case_idle_busy.log,tclsh scripts/power_ratio.tcl $(POWER_IDLE_MAX_PCT) $(POWER_BUILD)/workload.power $(POWER_BUILD)/workload.power)
