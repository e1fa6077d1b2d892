SIM_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))
SIM_THREADS ?= 4
PYTHON ?= python3

# FILE LISTS FROM THE DESIGN DESCRIPTION
# The base configuration's design.json builds into build/bench, and
# design_4k.json builds the same bench with its defines into build/bench_4k.
DESIGN_JSON ?= design.json
DESIGN_VARIANT = $(patsubst design%,%,$(basename $(notdir $(DESIGN_JSON))))
SIM_BUILD ?= $(SIM_ROOT)/build/bench$(DESIGN_VARIANT)

design_list = $(shell cd $(SIM_ROOT) && $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
DESIGN_FILES ?= $(call design_list,d["files"])
BENCH_FILES ?= $(call design_list,d["bench"]["files"])
BENCH_TOP ?= $(call design_list,[d["bench"]["top"]])
BENCH_RUNS ?= $(call design_list,[a.split()[0].split("=")[1] for a in d["bench"]["plusargs"]])
BENCH_DEFINES ?= $(call design_list,sorted(set(d.get("defines") or []) | set(d["bench"].get("defines") or [])))
MODEL_FILES ?= $(wildcard $(SIM_ROOT)/models/*.v)
CELL_FILES ?= $(SIM_ROOT)/tb/icg_cell.sv
CORE_PERIOD ?= 0.833
SEED ?= 1

SIM_SOURCES = $(CELL_FILES) $(MODEL_FILES) $(addprefix $(SIM_ROOT)/,$(DESIGN_FILES) $(BENCH_FILES))

# VERILATOR BUILD
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
  --top-module $(BENCH_TOP) --timescale 1ns/1ps --x-initial unique --x-assign unique $(addprefix -D,$(BENCH_DEFINES)) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -I$(SIM_ROOT)/rtl -I$(SIM_ROOT)/tb --MAKEFLAGS "OPT_FAST=$(SIM_OPT) OPT_GLOBAL=$(SIM_OPT) OPT_SLOW=-O0"

# Sign-off builds at -O1; -O0 builds the bench several times faster for debugging.
SIM_OPT ?= -O1

BENCH_BINARY = $(SIM_BUILD)/verilator/obj/bench

$(BENCH_BINARY): $(SIM_SOURCES) $(wildcard $(SIM_ROOT)/tb/*.svh) $(SIM_ROOT)/$(DESIGN_JSON)
	mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(SIM_BUILD)/verilator/obj -o bench $(SIM_SOURCES) \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || { tail -30 $(SIM_BUILD)/verilator/build.log; exit 1; }

.PHONY: bench-build bench-run bench-all bench-four-state bench-clean

bench-build: $(BENCH_BINARY)

# One run: make bench-run TEST=workload
bench-run: $(BENCH_BINARY)
	mkdir -p $(SIM_BUILD)/runs
	cd $(SIM_ROOT) && start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +verilator+seed+$(SEED) +test=$(TEST) +period_ns=$(CORE_PERIOD) > $(SIM_BUILD)/runs/$(TEST).log 2>&1; \
	  status=$$?; verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $(SIM_BUILD)/runs/$(TEST).log | tail -n 1); \
	  printf '%-14s %-10s %6.2f s  %s\n' $(TEST) "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc) \
	    "$$(grep '^FIGURE' $(SIM_BUILD)/runs/$(TEST).log | tr '\n' ' ')"; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]

# Every run of the design description, side by side
bench-all: $(BENCH_BINARY)
	$(MAKE) -s -f $(SIM_ROOT)/tools/sim.mk -k -j $(SIM_THREADS) $(addprefix bench-run-,$(BENCH_RUNS))

bench-run-%: $(BENCH_BINARY)
	$(MAKE) -s -f $(SIM_ROOT)/tools/sim.mk bench-run TEST=$*

# Four-state runs: make bench-four-state FOUR_STATE_TESTS="registers h_reset"
POPPY ?= poppy
FOUR_STATE_TESTS ?= registers
bench-four-state:
	mkdir -p $(SIM_BUILD)/poppy
	printf '%s\n' $(SIM_SOURCES) > $(SIM_BUILD)/poppy/files.f
	cd $(SIM_ROOT) && for test in $(FOUR_STATE_TESTS); do \
	  $(POPPY) sim -f $(SIM_BUILD)/poppy/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(SEED) $(addprefix -D,$(BENCH_DEFINES)) \
	    --threads 1 --build-threads $(SIM_THREADS) -I$(SIM_ROOT)/rtl -I$(SIM_ROOT)/tb +test=$$test +period_ns=$(CORE_PERIOD) \
	    > $(SIM_BUILD)/poppy/$$test.log 2>&1; status=$$?; \
	  verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $(SIM_BUILD)/poppy/$$test.log | tail -n 1); \
	  echo "$$test: $${verdict:-no verdict} (exit $$status)"; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; [ -z "$$failed" ]

bench-clean:
	rm -rf $(SIM_BUILD)/verilator $(SIM_BUILD)/runs $(SIM_BUILD)/poppy

# GATE-LEVEL RUNS
# Scan shift and four-state reset on a netlist, with the kit's cell models:
# make scan-sim NETLIST=build/bayonne_me/3_place.v
NETLIST ?= build/bayonne_me/6_final.v
CHAINS ?= build/bayonne_me/reports/3_scan_chains.rpt
GATE_BUILD ?= $(SIM_BUILD)/gate
GATE_THREADS ?= 1
GATE_TIMEOUT ?= 600
KIT_MODELS ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
SCAN_CASE ?= $(SIM_ROOT)/tests/cases/scan_cut_chain
RESET_CASE ?= $(SIM_ROOT)/tests/cases/reset_gated_valid
CUT_CHAIN ?= 4

GATE_NETLIST = $(abspath $(NETLIST))
GATE_CHAINS = $(abspath $(CHAINS))

# The kit has models of its RVT cells alone. The LVT and SLVT cells have the
# same function, so their models are the RVT ones under the other names, and
# the filler, tap and decap cells of the routed netlist are empty modules.
# The kit's own clock gate model is used, not tb/icg_cell.sv.
KIT_FILES = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
GATE_CELLS = $(GATE_BUILD)/asap7_cells.v

$(GATE_CELLS): $(KIT_FILES)
	@mkdir -p $(GATE_BUILD)
	@for vt in R L SL; do \
	  for file in $(KIT_FILES); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; \
	  done; \
	done > $@.tmp
	@mv $@.tmp $@

# The cell models carry no delays, so the netlist runs with specify blocks off.
GATE_SIM = $(POPPY) sim $(GATE_CELLS) $(MODEL_FILES) --timescale 1ns/1ps -nospecify \
  --threads 1 --build-threads $(GATE_THREADS)

# One bench run: $(1) netlist, $(2) bench file under tb/, $(3) log, $(4) plusargs.
# Prints the verdict and the run time, and leaves the exit code in status. A
# run past GATE_TIMEOUT seconds is stopped and counts as failed.
define gate_run
test -f $(1) || { echo "no netlist $(1)"; exit 1; }; \
mkdir -p $(dir $(3)); start=$$(date +%s.%N); \
timeout $(GATE_TIMEOUT) $(GATE_SIM) $(1) $(SIM_ROOT)/tb/$(2) --top $(basename $(notdir $(2))) $(4) > $(3) 2>&1; status=$$?; \
printf '%s: %s (exit %d, %.1f s)\n' $(notdir $(3)) "$$(grep -x '[A-Z]* PASS\|[A-Z]* FAIL' $(3) | tail -n 1)" \
  $$status $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

# A bad case passes only when its run fails, every line of $(2) is found in
# an error, and every error holds a line of $(3).
define expect_failures
{ [ $$status -ne 0 ] && grep -qx '[A-Z]* FAIL' $(1); } || { echo "$(1): the bad case was not caught"; exit 1; }; \
grep '^ERROR: ' $(1) | sed 's/^ERROR: [^ ]* //' > $(1).errors; \
while read -r expected; do \
  grep -qF -- "$$expected" $(1).errors || { echo "$(1): expected error missing: $$expected"; exit 1; }; \
done < $(2); \
if grep -vF -f $(3) $(1).errors; then echo "$(1): errors beyond $(notdir $(3))"; exit 1; fi; \
echo "$(notdir $(1)): $$(wc -l < $(1).errors) errors, as expected"
endef

.PHONY: scan-sim scan-sim-test reset-sim reset-sim-test

scan-sim: $(GATE_CELLS)
	@test -f $(GATE_CHAINS) || { echo "no chain report $(GATE_CHAINS)"; exit 1; }
	@$(call gate_run,$(GATE_NETLIST),scan/scan_shift_tb.sv,$(GATE_BUILD)/scan_shift.log,+chains=$(GATE_CHAINS)); \
	  grep '^chain\|^ERROR' $(GATE_BUILD)/scan_shift.log; \
	  [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(GATE_BUILD)/scan_shift.log

# The case netlist in tests/cases, then the given netlist with one chain cut.
scan-sim-test: $(GATE_CELLS)
	@$(call gate_run,$(SCAN_CASE).v,scan/scan_shift_tb.sv,$(GATE_BUILD)/scan_case.log,+chains=$(SCAN_CASE).rpt); \
	  $(call expect_failures,$(GATE_BUILD)/scan_case.log,$(SCAN_CASE).expect,$(SCAN_CASE).expect)
	@test -f $(GATE_NETLIST) && test -f $(GATE_CHAINS) || { echo "no netlist or chain report"; exit 1; }
	@awk -v chain=$(CUT_CHAIN) -v expect=$(GATE_BUILD)/scan_cut.expect -f $(SIM_ROOT)/scripts/scan_cut_chain.awk \
	  $(GATE_CHAINS) $(GATE_NETLIST) > $(GATE_BUILD)/scan_cut.v
	@$(call gate_run,$(GATE_BUILD)/scan_cut.v,scan/scan_shift_tb.sv,$(GATE_BUILD)/scan_cut.log,+chains=$(GATE_CHAINS)); \
	  $(call expect_failures,$(GATE_BUILD)/scan_cut.log,$(GATE_BUILD)/scan_cut.expect,$(GATE_BUILD)/scan_cut.expect)

reset-sim: $(GATE_CELLS)
	@$(call gate_run,$(GATE_NETLIST),reset/reset_four_state_tb.sv,$(GATE_BUILD)/reset_four_state.log,); \
	  grep 'known since\|edges checked\|^ERROR' $(GATE_BUILD)/reset_four_state.log; \
	  [ $$status -eq 0 ] && grep -qx 'RESET PASS' $(GATE_BUILD)/reset_four_state.log

# The case netlist in tests/cases, then the given netlist with every clock gate
# closed, which must leave res_valid unknown.
reset-sim-test: $(GATE_CELLS)
	@$(call gate_run,$(RESET_CASE).v,reset/reset_four_state_tb.sv,$(GATE_BUILD)/reset_case.log,); \
	  $(call expect_failures,$(GATE_BUILD)/reset_case.log,$(RESET_CASE).expect,$(RESET_CASE).expect)
	@test -f $(GATE_NETLIST) || { echo "no netlist $(GATE_NETLIST)"; exit 1; }
	@awk -f $(SIM_ROOT)/scripts/reset_close_gates.awk $(GATE_NETLIST) > $(GATE_BUILD)/reset_closed.v
	@echo 'res_valid is x' > $(GATE_BUILD)/reset_closed.expect
	@echo ' is x at ' > $(GATE_BUILD)/reset_closed.allowed
	@$(call gate_run,$(GATE_BUILD)/reset_closed.v,reset/reset_four_state_tb.sv,$(GATE_BUILD)/reset_closed.log,); \
	  $(call expect_failures,$(GATE_BUILD)/reset_closed.log,$(GATE_BUILD)/reset_closed.expect,$(GATE_BUILD)/reset_closed.allowed)

# RESULT PORT HOLD-OFF
# The unit bench on the RTL, then on a copy with the hold-off one cycle short,
# which must fail.
HOLD_OFF_BUILD ?= $(SIM_BUILD)/hold_off
HOLD_OFF_SIM = $(POPPY) sim $(SIM_ROOT)/rtl/bayonne_pkg.sv $(1) $(SIM_ROOT)/tests/units/result_arb_hold_off_tb.sv \
  --top result_arb_hold_off_tb --timescale 1ns/1ps --seed 1 --threads 1

.PHONY: hold-off-test
hold-off-test:
	@mkdir -p $(HOLD_OFF_BUILD)
	@$(call HOLD_OFF_SIM,$(SIM_ROOT)/rtl/result_arb.sv) > $(HOLD_OFF_BUILD)/rtl.log 2>&1; status=$$?; \
	  tail -n 2 $(HOLD_OFF_BUILD)/rtl.log; [ $$status -eq 0 ] && grep -qx 'HOLD-OFF PASS' $(HOLD_OFF_BUILD)/rtl.log
	@cp $(SIM_ROOT)/rtl/result_arb.sv $(HOLD_OFF_BUILD)/result_arb.sv
	@patch -s $(HOLD_OFF_BUILD)/result_arb.sv $(SIM_ROOT)/tests/cases/hold_off_23.patch
	@$(call HOLD_OFF_SIM,$(HOLD_OFF_BUILD)/result_arb.sv) > $(HOLD_OFF_BUILD)/short.log 2>&1; status=$$?; \
	  { [ $$status -ne 0 ] && grep -qx 'HOLD-OFF FAIL' $(HOLD_OFF_BUILD)/short.log && \
	    grep -q '23 cycles before the expected marker' $(HOLD_OFF_BUILD)/short.log; } || \
	  { echo "hold-off of 23 cycles was not caught"; exit 1; }; \
	  echo "hold-off of 23 cycles caught: $$(grep -c '^ERROR' $(HOLD_OFF_BUILD)/short.log) errors"
