TOP := bayonne_me
.DEFAULT_GOAL := all
BUILD := build/$(TOP)
THREADS := 6

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
lib_set = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call lib_set,SS)
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_MODELS := $(foreach macro,$(MACROS),models/$(macro).v)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops and clock gates come only
# from the scan swap and the RTL, and the weakest sizes are barred to ease
# routing, as in the platform.
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# DESIGN
RTL_FILES ?= $(shell python3 scripts/design_files.py design.json)
FUNC_SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

include tools/flow.mk
-include tools/sim.mk

export TOP BUILD THREADS PLATFORM_DIR FUNC_SDC TECH_LEF DONT_USE
export FLOW_SLOW_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
export FLOW_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

stamp = python3 scripts/stamp.py

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/tracks.tcl \
	flow/pdn.tcl flow/capture.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl
TIMING_SCRIPTS := flow/setup.tcl flow/timing.tcl

.PHONY: ci all synth floorplan place timing early equiv check-floorplan check-floorplan-test ci-flow clean FORCE
all: timing

# SYNTHESIS
$(STAMPS)/synth: FORCE
	@$(stamp) $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk --text "$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE)"

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(RUN_SYNTH) > $(LOGS)/1_synth.log 2>&1 || (tail -30 $(LOGS)/1_synth.log; exit 1)
	@grep -h "FLOW-040" $(LOGS)/1_synth.log || true

synth: $(SYNTH_DIR)/synth.v

# FLOORPLAN
$(STAMPS)/floorplan: $(SYNTH_DIR)/synth.v FORCE
	@$(stamp) $@ $< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC) tools/flow.mk --text "$(FLOW_SLOW_LIBS)"

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(RUN_LAYOUT) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -30 $(LOGS)/2_floorplan.log; exit 1)

floorplan: $(BUILD)/2_floorplan.odb

# PLACEMENT
$(STAMPS)/place: $(BUILD)/2_floorplan.odb FORCE
	@$(stamp) $@ $< $(PLACE_SCRIPTS) $(FUNC_SDC) tools/flow.mk

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(RUN_LAYOUT) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -30 $(LOGS)/3_place.log; exit 1)

place: $(BUILD)/3_place.odb

# PLACED TIMING
$(STAMPS)/timing: $(BUILD)/3_place.odb FORCE
	@$(stamp) $@ $< $(TIMING_SCRIPTS) $(FUNC_SDC)

$(BUILD)/reports/3_timing.rpt: $(STAMPS)/timing
	$(RUN_LAYOUT) flow/timing.tcl > $(LOGS)/3_timing.log 2>&1 || (tail -30 $(LOGS)/3_timing.log; exit 1)
	@grep -A12 "^SUMMARY" $@

timing: $(BUILD)/reports/3_timing.rpt

# CHECKS
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def -j $(THREADS)

check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def $(BUILD)/reports/floorplan.json \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

# The bad case breaks the rules on purpose: the check must catch each of these.
check-floorplan-test:
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def tests/cases/floorplan_bad.json \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--expect-fail "starting utilization" --expect-fail "not flipped" --expect-fail "on the west edge, not east" \
		--expect-fail "stands 5.96 um" --expect-fail "reserved M7 tracks lack" --expect-fail "routes on" \
		--expect-fail "drives nothing"

$(STAMPS)/equiv: $(BUILD)/3_place.odb FORCE
	@$(stamp) $@ $(BUILD)/3_place_equiv.v $(RTL_FILES) $(MACRO_MODELS) tools/flow.mk tools/equiv.yaml

$(EQUIV_DIR)/passed: $(STAMPS)/equiv
	$(RUN_EQUIV)
	@touch $@

equiv: $(EQUIV_DIR)/passed

ci-flow: timing check-floorplan check-floorplan-test early equiv

# CI
# The sign-off checks that need only the sources, then the flow through
# placement with its own checks. Misses listed in signoff/pending leave the
# verdict open, not failed.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-ci
	$(MAKE) ci-flow

clean:
	rm -rf $(BUILD)
