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

# ----------------------------------------------------------------------------
# Share probe
# ----------------------------------------------------------------------------

# The shares run once for each of the 64 classes, with every second grant of
# one subscriber of that class left uncounted. Each run must fail on the
# share check of its own class and on nothing else. It takes several
# minutes, so CI leaves it out.
SIM_PROBE_JOBS ?= 3

.PHONY: share-probe
share-probe:
	@mkdir -p $(SIM_BUILD)/probe
	@tclsh scripts/design_files.tcl $(DESIGN_JSON) $(SIM_BUILD)/probe/design.txt
	@awk '$$1 == "file" { print $$2 }' $(SIM_BUILD)/probe/design.txt > $(SIM_BUILD)/probe/files.f
	@printf '%s\n' $(SIM_MODELS) $(SIM_CELLS) tb/hqs_model_pkg.sv tb/hqs_tb.sv >> $(SIM_BUILD)/probe/files.f
	@seq 0 63 | xargs -P $(SIM_PROBE_JOBS) -I CLASS sh -c \
	    'poppy sim --threads 1 --build-threads 1 -nospecify -f $(SIM_BUILD)/probe/files.f --top hqs_tb \
	        +test=shares +halve_class=CLASS +period_ns=1.25 > $(SIM_BUILD)/probe/class_CLASS.log 2>&1; true'
	@caught=0; missed=""; for class in $$(seq 0 63); do \
	    log=$(SIM_BUILD)/probe/class_$$class.log; \
	    own=$$(grep -c "^ERROR .*: subscribers of class $$class served" $$log); \
	    all=$$(grep -c "^ERROR" $$log); \
	    if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ $$own -eq 1 ] && [ $$all -eq 1 ]; then \
	        caught=$$((caught + 1)); \
	    else \
	        missed="$$missed $$class"; echo "MISS  class $$class: $$all errors, $$own on its own shares, see $$log"; \
	    fi; \
	done; \
	echo "share probe: $$caught of 64 classes caught"; \
	[ $$caught -eq 64 ]
