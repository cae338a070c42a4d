# ----------------------------------------------------------------------------
# sim.mk : the testbench in the four-state simulator
# ----------------------------------------------------------------------------

# Every run of design.json's bench in Poppy, from unknown start values, with
# the kit's sequential cell models for the clock gates and reset
# synchronizers. A run passes only when its last line is BENCH PASS. A run
# listed as open in the sign-off pending list must fail, and then stands
# open; one that passes while listed fails, so that the row is removed.
SIM_BUILD   ?= build/sim
SIM_PENDING ?= signoff/pending
SIM_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS  := $(wildcard models/*.v)

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(SIM_BUILD)
	@tclsh scripts/design_files.tcl $(DESIGN_JSON) $(SIM_BUILD)/design.txt
	@awk '$$1 == "file" { print $$2 }' $(SIM_BUILD)/design.txt > $(SIM_BUILD)/files.f
	@printf '%s\n' $(SIM_MODELS) $(SIM_CELLS) tb/hqs_model_pkg.sv tb/hqs_tb.sv >> $(SIM_BUILD)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(SIM_BUILD)/runs.txt
	@failed=0; while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); \
	    poppy sim -nospecify -f $(SIM_BUILD)/files.f --top hqs_tb $$run +period_ns=1.25 > $(SIM_BUILD)/$$name.log 2>&1; \
	    status=$$?; \
	    open=$$(awk -v key="$(DESIGN_TOP):bench:run/$${run#+}" '$$1 == key' $(SIM_PENDING) 2>/dev/null); \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_BUILD)/$$name.log)" = "BENCH PASS" ]; then \
	        if [ -n "$$open" ]; then echo "FAIL  $$run passes but is listed open in $(SIM_PENDING)"; failed=1; \
	        else echo "PASS  $$run"; fi; \
	    elif [ -n "$$open" ]; then \
	        echo "OPEN  $$run, listed in $(SIM_PENDING), see $(SIM_BUILD)/$$name.log"; \
	    else \
	        echo "FAIL  $$run, see $(SIM_BUILD)/$$name.log"; failed=1; \
	    fi; \
	done < $(SIM_BUILD)/runs.txt; exit $$failed
