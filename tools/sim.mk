SIM_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))
SIM_BUILD ?= $(SIM_ROOT)/build/bench
SIM_THREADS ?= 4
PYTHON ?= python3

# FILE LISTS FROM DESIGN.JSON
design_list = $(shell cd $(SIM_ROOT) && $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
DESIGN_FILES ?= $(call design_list,d["files"])
BENCH_FILES ?= $(call design_list,d["bench"]["files"])
BENCH_TOP ?= $(call design_list,[d["bench"]["top"]])
BENCH_RUNS ?= $(call design_list,[a.split()[0].split("=")[1] for a in d["bench"]["plusargs"]])
MODEL_FILES ?= $(wildcard $(SIM_ROOT)/models/*.v)
CELL_FILES ?= $(SIM_ROOT)/tb/icg_cell.sv
CORE_PERIOD ?= 1.0
SEED ?= 1

SIM_SOURCES = $(CELL_FILES) $(MODEL_FILES) $(addprefix $(SIM_ROOT)/,$(DESIGN_FILES) $(BENCH_FILES))

# VERILATOR BUILD
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
  --top-module $(BENCH_TOP) --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -I$(SIM_ROOT)/rtl -I$(SIM_ROOT)/tb --MAKEFLAGS "OPT_FAST=$(SIM_OPT) OPT_GLOBAL=$(SIM_OPT) OPT_SLOW=-O0"

# Sign-off builds at -O1; -O0 builds the bench several times faster for debugging.
SIM_OPT ?= -O1

BENCH_BINARY = $(SIM_BUILD)/verilator/obj/bench

$(BENCH_BINARY): $(SIM_SOURCES)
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

# Every run of design.json, side by side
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
	  $(POPPY) sim -f $(SIM_BUILD)/poppy/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(SEED) \
	    --threads 1 --build-threads $(SIM_THREADS) -I$(SIM_ROOT)/rtl -I$(SIM_ROOT)/tb +test=$$test +period_ns=$(CORE_PERIOD) \
	    > $(SIM_BUILD)/poppy/$$test.log 2>&1; status=$$?; \
	  verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $(SIM_BUILD)/poppy/$$test.log | tail -n 1); \
	  echo "$$test: $${verdict:-no verdict} (exit $$status)"; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; [ -z "$$failed" ]

bench-clean:
	rm -rf $(SIM_BUILD)/verilator $(SIM_BUILD)/runs $(SIM_BUILD)/poppy
