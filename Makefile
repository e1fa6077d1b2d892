TOP := bayonne_me
.DEFAULT_GOAL := all

# OUTLINES
# The base outline and its derivatives share every script and differ only in
# the floorplan's settings (flow/outlines). Each has its own build, sign-off
# configuration, hand-off views and picture. The 4K derivative also has its
# own design description, whose defines select its smaller line buffers.
OUTLINE ?= base
OUTLINES := base compact 4k
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE must be one of $(OUTLINES))
endif
OUTLINE_SUFFIX := $(if $(filter base,$(OUTLINE)),,_$(OUTLINE))
BUILD := build/$(TOP)$(OUTLINE_SUFFIX)
VIEWS_COMMITTED := views$(if $(OUTLINE_SUFFIX),/$(OUTLINE))

DESIGN_JSON := $(if $(filter 4k,$(OUTLINE)),design_4k.json,design.json)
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
FAST_LIBS := $(call lib_set,FF)
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_MODELS := $(foreach macro,$(MACROS),models/$(macro).v)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come only from the scan
# swap, clock gates only in the size that the RTL's wrapper uses, and the
# weakest sizes are barred to ease routing, as in the platform.
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*

# DESIGN
RTL_FILES ?= $(shell python3 scripts/design_files.py $(DESIGN_JSON))
RTL_DEFINES ?= $(shell python3 scripts/design_files.py --defines $(DESIGN_JSON))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP)$(OUTLINE_SUFFIX).toml

SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

include tools/flow.mk
include tools/sim.mk
include tools/mutant_proofs.mk

export TOP BUILD OUTLINE THREADS PLATFORM_DIR FUNC_SDC SHIFT_SDC TECH_LEF DONT_USE
export FLOW_SLOW_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS) $(MACRO_LIBS)
export FLOW_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

stamp = python3 scripts/stamp.py

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/outlines/$(OUTLINE).tcl flow/macros.tcl flow/pins.tcl \
	flow/pin_places.tcl flow/pin_groups.tcl flow/tracks.tcl flow/pdn.tcl flow/capture.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/outlines/$(OUTLINE).tcl flow/place.tcl flow/scan_stitch.tcl
SPARES_SCRIPTS := flow/setup.tcl flow/spares.tcl
TIMING_SCRIPTS := flow/setup.tcl flow/timing.tcl
CTS_SCRIPTS := flow/setup.tcl flow/outlines/$(OUTLINE).tcl flow/cts.tcl
GLOBAL_ROUTE_SCRIPTS := flow/setup.tcl flow/outlines/$(OUTLINE).tcl flow/global_route.tcl
ROUTE_SCRIPTS := flow/setup.tcl flow/route.tcl
ECO_SCRIPTS := flow/setup.tcl flow/outlines/$(OUTLINE).tcl flow/eco.tcl
SHIFT_ECO_SCRIPTS := flow/setup.tcl flow/outlines/$(OUTLINE).tcl flow/eco_shift.tcl
FINISH_SCRIPTS := flow/setup.tcl flow/finish.tcl

.PHONY: ci-compact ci-4k ci-signoff-4k spares gate-banks gate-banks-test power-breakdown power-breakdown-test ir-report ir-report-test check-scan-enable check-scan-enable-test signoff ci ci-signoff all synth floorplan place timing cts global-route route eco finish measure measure-test gds views views-update gds-test views-test gate-sims layout early equiv check-floorplan check-floorplan-test reset-requests reset-requests-test ci-flow clean FORCE
all: layout

# The whole layout with its own measurements and gate-level runs
layout: gds measure lanes paths gate-sims check-scan-enable

# SYNTHESIS
$(STAMPS)/synth: FORCE
	@$(stamp) $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk --text "$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE)$(if $(RTL_DEFINES), $(RTL_DEFINES))"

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

# SPARE CELLS
$(STAMPS)/spares: $(BUILD)/3_place.odb FORCE
	@$(stamp) $@ $< $(SPARES_SCRIPTS) $(FUNC_SDC) tools/flow.mk

$(BUILD)/3_spares.odb: $(STAMPS)/spares
	$(RUN_LAYOUT) flow/spares.tcl > $(LOGS)/3_spares.log 2>&1 || (tail -30 $(LOGS)/3_spares.log; exit 1)
	@grep "^PLACE spares" $(LOGS)/3_spares.log

spares: $(BUILD)/3_spares.odb

# CLOCK TREES
$(STAMPS)/cts: $(BUILD)/3_spares.odb FORCE
	@$(stamp) $@ $< $(CTS_SCRIPTS) $(FUNC_SDC) tools/flow.mk $(LAYOUT_HOOKS) --text "$(FLOW_FAST_LIBS)"

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(RUN_LAYOUT) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -30 $(LOGS)/4_cts.log; exit 1)
	@grep "^CTS fwd_clk\|^TIMING" $(LOGS)/4_cts.log

cts: $(BUILD)/4_cts.odb

# GLOBAL ROUTE
$(STAMPS)/global_route: $(BUILD)/4_cts.odb FORCE
	@$(stamp) $@ $< $(GLOBAL_ROUTE_SCRIPTS) $(FUNC_SDC) tools/flow.mk $(LAYOUT_HOOKS)

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route
	$(RUN_LAYOUT) flow/global_route.tcl > $(LOGS)/5_global_route.log 2>&1 || (tail -30 $(LOGS)/5_global_route.log; exit 1)
	@grep "^TIMING" $(LOGS)/5_global_route.log
	@$(CHECK_ROUTE_OVERFLOW) $(LOGS)/5_global_route.log || (mv $@ $(BUILD)/5_1_grt_overflow.odb; exit 1)

global-route: $(BUILD)/5_1_grt.odb

# DETAILED ROUTE
$(STAMPS)/route: $(BUILD)/5_1_grt.odb FORCE
	@$(stamp) $@ $< $(ROUTE_SCRIPTS) $(FUNC_SDC) tools/flow.mk $(LAYOUT_HOOKS)

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(RUN_LAYOUT) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -30 $(LOGS)/5_route.log; exit 1)

route: $(BUILD)/5_route.odb

# TIMING ECO ON THE ROUTED DESIGN
$(STAMPS)/eco: $(BUILD)/5_route.odb FORCE
	@$(stamp) $@ $< $(ECO_SCRIPTS) $(FUNC_SDC) tools/flow.mk $(LAYOUT_HOOKS)

$(BUILD)/5_2_eco.odb: $(STAMPS)/eco
	$(RUN_LAYOUT) flow/eco.tcl > $(LOGS)/5_eco.log 2>&1 || (tail -30 $(LOGS)/5_eco.log; exit 1)
	@grep "^TIMING" $(LOGS)/5_eco.log

# The shift mode's hold ECO follows the functional one.
$(STAMPS)/eco_shift: $(BUILD)/5_2_eco.odb FORCE
	@$(stamp) $@ $< $(SHIFT_ECO_SCRIPTS) $(SHIFT_SDC) tools/flow.mk $(LAYOUT_HOOKS)

$(BUILD)/5_3_shift_eco.odb: $(STAMPS)/eco_shift
	$(RUN_LAYOUT) flow/eco_shift.tcl > $(LOGS)/5_eco_shift.log 2>&1 || (tail -30 $(LOGS)/5_eco_shift.log; exit 1)
	@grep "^TIMING" $(LOGS)/5_eco_shift.log

eco: $(BUILD)/5_3_shift_eco.odb

# EXTRACTION AND RESULTS
FINAL_FROM := $(BUILD)/5_3_shift_eco.odb

$(STAMPS)/finish: $(FINAL_FROM) FORCE
	@$(stamp) $@ $< $(FINISH_SCRIPTS) $(FUNC_SDC) tools/flow.mk

$(BUILD)/6_final.odb: $(STAMPS)/finish
	FINISH_DATABASE=$(FINAL_FROM) $(RUN_LAYOUT) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || (tail -30 $(LOGS)/6_finish.log; exit 1)
	@grep "^TIMING" $(LOGS)/6_finish.log

finish: $(BUILD)/6_final.odb

# GDS
# The SRAMs have no layout in the kit, so their cells hold only the outline
# and sign-off takes them as black boxes.
CELL_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_EXE ?= python3
GDS_ARGS = --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
	$(foreach gds,$(CELL_GDS),--gds $(gds)) $(foreach macro,$(MACROS),--abstract $(macro))

$(STAMPS)/gds: $(BUILD)/6_final.odb FORCE
	@$(stamp) $@ $(BUILD)/6_final.def scripts/def_to_gds.py --text "$(GDS_ARGS)"

$(BUILD)/6_final.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/def_to_gds.py $(BUILD)/6_final.def $@ $(GDS_ARGS) --routed > $(LOGS)/6_gds.log 2>&1 || (tail -30 $(LOGS)/6_gds.log; exit 1)
	@grep -A12 "signal vias" $(LOGS)/6_gds.log

gds: $(BUILD)/6_final.gds

# PIN PLACES
# The base keeps every pin's place, and other outlines keep each edge's order.
PIN_CHECK := $(if $(OUTLINE_SUFFIX),--check-order,--check)

# The pins stay where release 1.2 put them. The table is written from that
# release's LEF, which stands at its commit.
RELEASE_1_2 := f3c91ef
.PHONY: pin-places pins-test
pin-places:
	git show $(RELEASE_1_2):views/$(TOP).lef > $(BUILD)/release_1_2.lef
	python3 scripts/pin_places.py $(BUILD)/release_1_2.lef > flow/pin_places.tcl

# The bad cases move one pin, add one, swap two and put one on the wrong edge.
pins-test:
	python3 scripts/pin_places.py tests/cases/pins_moved.lef --check flow/pin_places.tcl \
		--expect-fail "ahb_hsel moved from (153.936, 0.000) to (153.840, 0.000)" \
		--expect-fail "irq_spare is in the LEF but not in the table" \
		--expect-fail "irq is in the table but not in the LEF"
	python3 scripts/pin_places.py tests/cases/pins_order_bad.lef --check-order flow/pin_places.tcl \
		--expect-fail "res_valid is on the north edge, not east" \
		--expect-fail "the south edge order differs at place 2: ahb_hsel comes where the table has ahb_hready"

# HAND-OFF VIEWS
# For each mode, the hand-off SDC is written from the mode's constraints on
# the final layout and then read alone in a second session, which must time
# the layout the same. Each corner's timing model is written in a session
# with that corner alone. The kit has one set of extraction rules, so the
# typical corner reads the slow corner's parasitics.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
view_libs = $(call lib_set,$(1)) $(MACRO_LIBS)
view_spef = $(BUILD)/6_final_$(if $(filter FF,$(1)),FF,SS).spef
COMMITTED_VIEWS := $(TOP).lef $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner).lib))

# step, mode, corner
define RUN_VIEW
VIEW_STEP=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_LIBS="$(call view_libs,$(3))" VIEW_SPEF=$(call view_spef,$(3)) \
	$(RUN_LAYOUT) flow/views.tcl > $(LOGS)/7_views_$(2)_$(1)_$(3).log 2>&1 || (tail -30 $(LOGS)/7_views_$(2)_$(1)_$(3).log; exit 1)
@grep -h "^VIEWS" $(LOGS)/7_views_$(2)_$(1)_$(3).log

endef

$(STAMPS)/views: $(BUILD)/6_final.odb FORCE
	@$(stamp) $@ $< $(BUILD)/6_final.v $(BUILD)/6_final_SS.spef $(BUILD)/6_final_FF.spef flow/setup.tcl flow/views.tcl \
		constraints/func.sdc constraints/shift.sdc tools/flow.mk --text "$(foreach corner,$(VIEW_CORNERS),$(call view_libs,$(corner)))"

$(VIEWS)/passed: $(STAMPS)/views $(BUILD)/6_final.gds
	@rm -f $@
	@mkdir -p $(VIEWS) $(LOGS)
	$(foreach mode,$(VIEW_MODES),$(call RUN_VIEW,sdc,$(mode),SS)$(call RUN_VIEW,check,$(mode),SS)$(foreach corner,$(VIEW_CORNERS),$(call RUN_VIEW,model,$(mode),$(corner))))
	cp $(BUILD)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(BUILD)/6_final.v $(VIEWS)/$(TOP).v
	cp $(BUILD)/6_final_SS.spef $(VIEWS)/$(TOP)_SS.spef
	cp $(BUILD)/6_final_FF.spef $(VIEWS)/$(TOP)_FF.spef
	python3 scripts/pin_places.py $(VIEWS)/$(TOP).lef $(PIN_CHECK) flow/pin_places.tcl
	@touch $@

views: $(VIEWS)/passed

# The LEF, timing models and SDCs are committed in views/, and the sign-off
# compares them with the build's. This copies the build's over them.
views-update: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMITTED)/

# Each bad case breaks one rule on purpose, and the check must catch it.
gds-test:
	@mkdir -p $(BUILD)/gds-test
	$(PYTHON_EXE) scripts/def_to_gds.py tests/cases/gds_routed.def $(BUILD)/gds-test/routed.gds $(GDS_ARGS) --routed
	$(PYTHON_EXE) scripts/def_to_gds.py tests/cases/gds_no_layout.def $(BUILD)/gds-test/no_layout.gds $(GDS_ARGS) \
		--lef $(PLATFORM_DIR)/lef/fakeram_512x8.lef --expect-fail "fakeram_512x8 has no GDS"
	$(PYTHON_EXE) scripts/def_to_gds.py tests/cases/gds_no_lef.def $(BUILD)/gds-test/no_lef.gds $(GDS_ARGS) \
		--expect-fail "INVx1_OTHER_75t_R is in the DEF but in no LEF"
	$(PYTHON_EXE) scripts/def_to_gds.py tests/cases/gds_lost_via.def $(BUILD)/gds-test/lost_via.gds $(GDS_ARGS) \
		--expect-fail "V2 has 2 cut shapes in the GDS"

VIEW_TEST := $(BUILD)/views-test
VIEW_TEST_RUN = VIEW_DATABASE=$(BUILD)/3_place.odb VIEW_OUT=$(VIEW_TEST) VIEW_MODE=func VIEW_CORNER=SS \
	VIEW_LIBS="$(call view_libs,SS)" $(RUN_LAYOUT) flow/views.tcl

# The hand-off SDC check runs first on the file as written, which must pass,
# and then on a copy with one budget moved.
views-test: $(BUILD)/3_place.odb
	@mkdir -p $(VIEW_TEST)
	VIEW_DATABASE=$(BUILD)/3_place.odb VIEW_CHECK_LEF=tests/cases/abstract_m7_blocked.lef \
		$(RUN_LAYOUT) flow/views.tcl > $(VIEW_TEST)/m7.log 2>&1; test $$? -eq 1
	grep "FLOW ERROR: M7 obstructions cover 1280 of the 1280 reserved M7 tracks" $(VIEW_TEST)/m7.log
	VIEW_DATABASE=$(BUILD)/3_place.odb VIEW_CHECK_LEF=tests/cases/abstract_pin_sides.lef \
		$(RUN_LAYOUT) flow/views.tcl > $(VIEW_TEST)/pins.log 2>&1; test $$? -eq 1
	grep "FLOW ERROR: pin clk_core is on the north edge, not the south edge" $(VIEW_TEST)/pins.log
	grep "FLOW ERROR: pin res_valid touches no edge" $(VIEW_TEST)/pins.log
	VIEW_CHECK_CLOCK_OUT="tests/cases/clock_out_SS.lib tests/cases/clock_out_FF_slow.lib" \
		$(RUN_LAYOUT) flow/views.tcl > $(VIEW_TEST)/clock_out.log 2>&1; test $$? -eq 1
	grep "FLOW ERROR: res_valid clock-to-output (late, from clk_core) is 517.4 ps at FF, 100% of the 517.4 ps at SS" $(VIEW_TEST)/clock_out.log
	grep "FLOW ERROR: res_data\[0\] has a late arc from clk_core in clock_out_SS.lib but not in" $(VIEW_TEST)/clock_out.log
	VIEW_STEP=sdc $(VIEW_TEST_RUN) > $(VIEW_TEST)/sdc.log 2>&1 || (tail -30 $(VIEW_TEST)/sdc.log; exit 1)
	VIEW_STEP=check $(VIEW_TEST_RUN) > $(VIEW_TEST)/check.log 2>&1 || (tail -30 $(VIEW_TEST)/check.log; exit 1)
	sed -f tests/cases/handoff_budget_drift.sed $(VIEW_TEST)/$(TOP)_func.sdc > $(VIEW_TEST)/drift.sdc
	VIEW_STEP=check VIEW_HANDOFF_SDC=$(VIEW_TEST)/drift.sdc $(VIEW_TEST_RUN) > $(VIEW_TEST)/drift.log 2>&1; test $$? -eq 1
	grep "FLOW ERROR: the hand-off SDC times the layout differently" $(VIEW_TEST)/drift.log
	grep "FLOW ERROR: with constraints/func.sdc \"port axi_arready setup" $(VIEW_TEST)/drift.log

# GATE-LEVEL SIMULATIONS
# Scan shift through every chain and the four-state reset run, on the final
# netlist, each with its bad case.
gate-sims: $(BUILD)/6_final.odb
	$(MAKE) -s scan-sim scan-sim-test reset-sim reset-sim-test NETLIST=$(BUILD)/6_final.v CHAINS=$(BUILD)/reports/3_scan_chains.rpt

# SCAN ENABLE
# The shift mode drops the hold check at scan flops' D pins, which holds only
# if every SE pin is on scan_en, through buffers and inverter pairs.
check-scan-enable: $(BUILD)/6_final.odb
	python3 scripts/check_scan_enable.py $(BUILD)/6_final.v

# The bad case breaks the rule four ways on purpose.
check-scan-enable-test:
	python3 scripts/check_scan_enable.py tests/cases/scan_enable_bad.v \
		--expect-fail "wrong_enable takes SE from test_mode" --expect-fail "open_enable has no SE connection" \
		--expect-fail "inverted_enable takes SE from se_inverted, the complement" \
		--expect-fail "tied_gate takes SE from tie_low"

# LAYOUT MEASUREMENTS
MEASURE_REPORTS := $(BUILD)/reports/6_measure_SS.rpt $(BUILD)/reports/6_measure_FF.rpt

$(BUILD)/reports/6_measure_%.rpt: $(BUILD)/6_final.odb flow/measure.tcl flow/setup.tcl $(FUNC_SDC)
	@mkdir -p $(LOGS) $(BUILD)/reports
	MEASURE_CORNER=$* MEASURE_DB=$< MEASURE_SPEF=$(BUILD)/6_final_$*.spef MEASURE_REPORT=$@ \
		$(RUN_LAYOUT) flow/measure.tcl > $(LOGS)/6_measure_$*.log 2>&1 || (tail -30 $(LOGS)/6_measure_$*.log; exit 1)

measure: $(MEASURE_REPORTS)
	python3 scripts/check_measure.py --require-spef $(MEASURE_REPORTS)

# The bad reports break each rule on purpose, and measure_absent.rpt stands
# for a measurement that never ran: the check must catch every one.
measure-test:
	python3 scripts/check_measure.py --require-spef tests/cases/measure_bad_SS.rpt tests/cases/measure_bad_FF.rpt \
		tests/cases/measure_absent.rpt \
		--expect-fail "is not understood" --expect-fail "not on an extracted SPEF" \
		--expect-fail "lane0 fwd_clk arrival spread 19.5 ps" --expect-fail "lane1 pin-to-D spread 30.6 ps" \
		--expect-fail "lane1 reports bits" --expect-fail "lane1 has 10 capture flops" \
		--expect-fail "lane1 clock spread 0.805 ps disagrees" \
		--expect-fail "clk_core insertion delay 362.4 ps" --expect-fail "hclk skew 93.4 ps" \
		--expect-fail "SLVT cells are 37.1%" --expect-fail "12 of the 13 SRAM clock pins" \
		--expect-fail "section cells is missing" --expect-fail "the report ends early" \
		--expect-fail "cannot read the report"

# PER-LANE SKEW REPORT
# The hand-off copy is a generated file, rewritten from the measurement
# reports on every call.
LANE_REPORT := $(VIEWS_COMMITTED)/$(TOP)_lanes.rpt

.PHONY: lanes lanes-test
lanes: $(MEASURE_REPORTS)
	python3 scripts/lane_report.py $(MEASURE_REPORTS) --output $(LANE_REPORT)

# Each bad case breaks one rule, and lanes_absent.rpt stands for a
# measurement that never ran.
LANES_TEST := $(BUILD)/lanes-test
lanes-test:
	python3 scripts/lane_report.py tests/cases/lanes_wide_SS.rpt tests/cases/lanes_FF.rpt --output $(LANES_TEST)/wide.rpt \
		--expect-fail "lane0 at SS: fwd_clk arrival spread 19.5 ps" --expect-fail "lane1 at SS: pin-to-D spread 30.6 ps"
	python3 scripts/lane_report.py tests/cases/lanes_missing_flop_SS.rpt tests/cases/lanes_FF.rpt --output $(LANES_TEST)/missing_flop.rpt \
		--expect-fail "lane1 at SS has no capture flop for bit 7" --expect-fail "lane1 at SS has 10 capture flops"
	python3 scripts/lane_report.py tests/cases/lanes_FF.rpt --output $(LANES_TEST)/missing_corner.rpt \
		--expect-fail "no report at corner SS"
	python3 scripts/lane_report.py tests/cases/lanes_absent.rpt tests/cases/lanes_FF.rpt --output $(LANES_TEST)/absent.rpt \
		--expect-fail "cannot read tests/cases/lanes_absent.rpt" --expect-fail "no report at corner SS"

# TIMING REPORTS
# Worst paths by clock, SRAM pin groups, the rotation integrator and the port
# interfaces, in one session for each mode and corner.
PATHS_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD)/reports/6_paths_$(mode)_$(corner).rpt))
paths_mode = $(word 1,$(subst _, ,$(1)))
paths_corner = $(word 2,$(subst _, ,$(1)))

$(BUILD)/reports/6_paths_%.rpt: $(BUILD)/6_final.odb flow/paths.tcl flow/setup.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(LOGS) $(BUILD)/reports
	PATHS_MODE=$(call paths_mode,$*) PATHS_CORNER=$(call paths_corner,$*) PATHS_DB=$< \
		PATHS_SPEF=$(BUILD)/6_final_$(call paths_corner,$*).spef PATHS_REPORT=$@ \
		$(RUN_LAYOUT) flow/paths.tcl > $(LOGS)/6_paths_$*.log 2>&1 || (tail -30 $(LOGS)/6_paths_$*.log; exit 1)

.PHONY: paths
paths: $(PATHS_REPORTS)
	@grep -h "^PATHS" $(PATHS_REPORTS)

# CHECKS
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def -j $(THREADS) --out $(BUILD)/signoff-early

# Spare flops stay off the scan chains, with SI tied low.
SPARE_FLOPS := spare_[0-9]+_flop_[0-9]+

check-floorplan: $(BUILD)/3_spares.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_spares.def $(BUILD)/reports/floorplan.json --unchained '$(SPARE_FLOPS)' \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
	python3 scripts/pin_places.py $(BUILD)/3_spares.def $(PIN_CHECK) flow/pin_places.tcl

# The bad cases break the rules on purpose: the check must catch each of these.
check-floorplan-test:
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def tests/cases/floorplan_bad.json \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--expect-fail "starting utilization 45.6% is outside" --expect-fail "the die is 240.000 x 160.000 um" --expect-fail "not flipped" --expect-fail "on the west edge, not east" \
		--expect-fail "stands 5.96 um" --expect-fail "reserved M7 tracks lack" --expect-fail "routes on" \
		--expect-fail "drives nothing" --unchained '$(SPARE_FLOPS)' --expect-fail "1 scan flops are on no chain" \
		--expect-fail "spare flop spare_0_flop_0 has its SI on no tie cell"
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad_compact.def tests/cases/floorplan_bad_compact.json \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--expect-fail "starting utilization 56.7% is outside 62% to 70%" \
		--expect-fail "line buffer u_pyramid.u_lb0.u_macro on the north edge is S, not MY" \
		--expect-fail "macro u_matcher_ctrl.u_rw0.u_macro on the north edge is N, not flipped"
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad_4k.def tests/cases/floorplan_bad_4k.json \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--expect-fail "starting utilization 55.1% is outside 61% to 69%" \
		--expect-fail "line buffer u_pyramid.u_lb0.u_macro on the north edge is S, not MY" \
		--expect-fail "the channel between u_pyramid.u_lb0.u_macro and u_pyramid.u_lb2.u_macro has no soft blockage" \
		--expect-fail "clk_core enters at 41% of the width, outside 25% to 35%"

# RESET REQUESTS
# A raw reset request may reset or be sampled by a register, never hold one
# that it does not reset or close the clock gate in front of it. Both
# configurations are checked, each in its own folder.
RESET_REQUESTS_BUILD := build/reset_requests
RESET_REQUESTS := --request fwd_rst --request h_rst --request core_rst_req --request axi_rst

reset-requests:
	status=0; \
	for design in design.json design_4k.json; do \
		python3 scripts/check_reset_requests.py $$design --build $(RESET_REQUESTS_BUILD)/$${design%.json} \
			--allow scripts/reset_requests.allow $(RESET_REQUESTS) || status=1; \
	done; \
	exit $$status

# The bad case breaks the rule three ways on purpose.
reset-requests-test:
	python3 scripts/check_reset_requests.py tests/cases/reset_request_bad.json --build $(RESET_REQUESTS_BUILD)/bad \
		--request data_rst --request gate_rst --expect-fail "data_rst qualifies register held" \
		--expect-fail "data_rst qualifies 4 words of memory table_words" --expect-fail "gate_rst closes clock gate u_closed_gate"

$(STAMPS)/equiv: $(BUILD)/3_place.odb FORCE
	@$(stamp) $@ $(BUILD)/3_place_equiv.v $(RTL_FILES) $(MACRO_MODELS) tools/flow.mk tools/equiv.yaml

$(EQUIV_DIR)/passed: $(STAMPS)/equiv
	$(RUN_EQUIV)
	@touch $@

equiv: $(EQUIV_DIR)/passed

ci-flow: timing check-floorplan check-floorplan-test measure-test lanes-test gds-test views-test check-scan-enable-test pins-test hold-off-test \
	gate-banks-test power-breakdown-test ir-report-test overflow-test reset-requests reset-requests-test early equiv

# The compact and 4K outlines through placement, with the checks that read them
ci-compact:
	$(MAKE) OUTLINE=compact timing check-floorplan early equiv

ci-4k:
	$(MAKE) OUTLINE=4k timing check-floorplan early equiv

# CI
# The sign-off checks that need only the sources, and beside them the flow
# through placement with its own checks. The mutants take most of the time,
# and the flow needs few cores. The 4K configuration's RTL runs its own bench
# and coverage; its mutants run in the whole sign-off, which CI leaves out
# to stay near 20 minutes. Misses listed in signoff/pending leave the verdict
# open, not failed.
CI_JOBS := 8
CI_4K_JOBS := 4

ci:
	$(MAKE) -j 5 --output-sync=target ci-signoff ci-signoff-4k ci-flow ci-compact ci-4k

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(BUILD)/signoff-ci

ci-signoff-4k:
	signoff run signoff/$(TOP)_4k.toml --only design,bench,coverage -j $(CI_4K_JOBS) --out build/$(TOP)_4k/signoff-ci

# The whole sign-off on the final layout, in its own folder, one outline
# after the other. SIGNOFF_ARGS takes --record or --release.
SIGNOFF_ARGS ?=

.PHONY: signoff-outline
signoff:
	$(foreach outline,$(OUTLINES),$(MAKE) OUTLINE=$(outline) signoff-outline &&) true

signoff-outline: layout views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff $(SIGNOFF_ARGS)

# CLOCK GATE BANKS
# Gates, gated flops and load fractions by unit, from the final netlist and
# the workload activity of the last sign-off run.
gate-banks:
	python3 scripts/clock_gate_banks.py $(BUILD)/6_final.v $(BUILD)/signoff/activity/activity.tcl

# The bad case breaks the script's input three ways on purpose.
gate-banks-test:
	python3 scripts/clock_gate_banks.py tests/cases/clock_gate_banks_bad.v tests/cases/clock_gate_banks_bad.tcl \
		--expect-fail "line 1 is not understood" --expect-fail "clockgate\$$_1.ENA has no activity" \
		--expect-fail "clockgate\$$_2 drives no flop"

# POWER BREAKDOWN
# Logic power by group, unit and clock level, from the final layout with the
# activity and typical parasitics of the last sign-off run in the build, or
# of the run that POWER_RUN names.
POWER_RUN ?= $(BUILD)/signoff
POWER_DIR := $(BUILD)/power
POWER_LIBS := $(call lib_set,TT) $(MACRO_LIBS)

power-breakdown: $(BUILD)/6_final.def
	mkdir -p $(POWER_DIR) $(LOGS) $(BUILD)/reports
	LEFS="$(FLOW_LEFS)" LIBS="$(POWER_LIBS)" DEF=$(BUILD)/6_final.def CLOCK_PORTS="clk_core hclk fwd_clk" \
		SPEF=$(POWER_RUN)/parasitics/TT.spef ACTIVITY=$(POWER_RUN)/activity/activity.tcl \
		PORTS_SDC=$(POWER_RUN)/power/ports.sdc OUT=$(POWER_DIR) \
		openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl > $(LOGS)/power_breakdown.log 2>&1 \
		|| (tail -30 $(LOGS)/power_breakdown.log; exit 1)
	@grep -q "^POWER written" $(LOGS)/power_breakdown.log || (grep "POWER\|Error" $(LOGS)/power_breakdown.log; exit 1)
	python3 scripts/power_breakdown.py $(POWER_DIR) > $(BUILD)/reports/power_breakdown.rpt || (cat $(BUILD)/reports/power_breakdown.rpt; exit 1)
	@cat $(BUILD)/reports/power_breakdown.rpt

# The bad case's cell table holds a figure that is not a number.
power-breakdown-test:
	python3 scripts/power_breakdown.py tests/cases/power_breakdown_bad --expect-fail "is not a power or capacitance"

# IR DROP
# The worst place of each rail, the rail and via stack that feed it, and the
# loads that set it, from the grid analysis of the last sign-off run.
IR_DIR := $(BUILD)/signoff/ir
IR_LEFS := $(MACRO_LEFS)

ir-report: $(BUILD)/6_final.def
	$(foreach net,VDD VSS,python3 scripts/ir_worst.py $(IR_DIR)/$(net).voltage.csv $(BUILD)/6_final.def && \
		python3 scripts/ir_spot.py $(IR_DIR) $(BUILD)/signoff/power/instances.tsv $(BUILD)/6_final.def --net $(net) --lef $(IR_LEFS) && \
		python3 scripts/ir_hot.py $(IR_DIR) $(BUILD)/signoff/power/instances.tsv $(BUILD)/6_final.def --net $(net) --top 12 &&) true

# The bad case holds a voltage that is not a number.
ir-report-test:
	@out=$$(python3 scripts/ir_worst.py tests/cases/ir_bad/nan.voltage.csv tests/cases/ir_bad/missing.def 2>&1); status=$$?; \
		echo "$$out"; test $$status -ne 0 && echo "$$out" | grep -q "is not a finite number" && echo "IR expected failure seen"

clean:
	rm -rf $(BUILD)

# LAYOUT PICTURE
# The routed layout with its spare groups boxed in yellow. The picture is
# committed.
.PHONY: picture
picture: $(BUILD)/6_final.odb
	LEFS="$(FLOW_LEFS)" DEF=$(BUILD)/6_final.def PNG=$(BUILD)/reports/routed_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -30 $(LOGS)/picture.log; exit 1)
	marks="$$(python3 scripts/spare_marks.py $(BUILD)/6_final.def)" && \
		eval convert $(BUILD)/reports/routed_full.png $$marks -resize 640x -colors 128 doc/img/routed$(OUTLINE_SUFFIX).png
