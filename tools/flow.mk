# Synthesis, layout and equivalence tools, and the options that the stages
# give them. The Makefile holds the stages and reads only the variables below.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Files carry no version line or key, so that a rerun on the same inputs gives
# the same bytes and the content stamps hold.
export EDA_NO_STAMP := 1

# SYNTHESIS
RUN_SYNTH = SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) TOP=$(TOP) SDC=$(FUNC_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" DONT_USE="$(DONT_USE)" \
	RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" \
	$(SYNTH_TOOL) tools/synth.tcl

# LAYOUT
# The layout tool takes OpenROAD's Tcl; each stage script runs in a session
# of its own and ends with exit.
RUN_LAYOUT = $(LAYOUT_TOOL) -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# ROUTE OVERFLOW
# The router prints a final congestion report after each global route of the
# stage, the first and the repaired one. The check reads their total
# overflow, and fails where the repaired route, from which detailed routing
# starts, has any, or where a report is missing or unread.
CHECK_ROUTE_OVERFLOW = python3 tools/route_overflow.py

.PHONY: overflow-test
overflow-test:
	python3 tools/route_overflow.py tools/log_excerpts/global_route_overflow.log \
		--expect-fail "the repaired global route ends with 12 tracks of overflow"
	python3 tools/route_overflow.py tools/log_excerpts/global_route_one_report.log \
		--expect-fail "1 congestion reports in the log, 2 expected"
	python3 tools/route_overflow.py tools/log_excerpts/global_route_unread.log \
		--expect-fail "the total row of the congestion report at line 11 is not understood"

# EQUIVALENCE
# The reference is the RTL as written, in word-level cells, with the SRAMs as
# black boxes and the scan outputs taken off, as they are off the netlist's
# copy. The checker refuses inputs in its working folder and paths through
# links, so it runs in the real folder with its inputs one folder below.
EQUIV_DIR := $(shell readlink -f build)/$(notdir $(BUILD))/equiv
comma := ,
space := $(subst ,, )
EQUIV_LIBS = $(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))

define RUN_EQUIV
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs $(LOGS)
$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	$(foreach macro,$(MACROS),--blackbox $(macro)) $(foreach define,$(RTL_DEFINES),-D $(define)) --remove-port scan_out \
	--findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v \
	$(RTL_FILES) $(MACRO_MODELS) > $(LOGS)/4_reference.log 2>&1 || (tail -30 $(LOGS)/4_reference.log; exit 1)
cp $(BUILD)/3_place_equiv.v $(EQUIV_DIR)/inputs/netlist.v
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
for stage in $(EQUIV_DIR)/inputs/stages/*.v; do cat $(EQUIV_DIR)/inputs/reference.v.boxes >> $$stage; done
sed -e "s|@LIBS@|$(EQUIV_LIBS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > $(abspath $(LOGS))/4_equiv.log 2>&1 || (tail -30 $(abspath $(LOGS))/4_equiv.log; exit 1)
tail -3 $(LOGS)/4_equiv.log
endef
