# Proofs that a surviving mutant of the sign-off changes no output, with each
# mutant a patch in tests/cases that is applied to a copy of rtl/. A unit is
# the smallest module that holds both the change and what hides it, and the
# modules that play no part are black boxes, compared at their pins.

MUTANT_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))
MUTANT_BUILD ?= $(shell readlink -f $(MUTANT_ROOT)/build)/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET ?= 900
MUTANT_SYNTH ?= gatesyn
MUTANT_EQUIV ?= eqcheck
MUTANT_PYTHON ?= python3

MUTANT_LIB_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
MUTANT_SEQ_LIB := $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MUTANT_LIBS := $(MUTANT_SEQ_LIB) \
	$(MUTANT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(MUTANT_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(MUTANT_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	$(MUTANT_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
mutant_comma := ,
mutant_space := $(subst ,, )
MUTANT_JOB_LIBS := $(subst $(mutant_space),$(mutant_comma) ,$(strip $(foreach lib,$(MUTANT_LIBS),'$(lib)')))

MUTANT_RTL := $(shell cd $(MUTANT_ROOT) && $(MUTANT_PYTHON) scripts/design_files.py design.json)
MUTANT_MODELS := $(addprefix models/,fakeram_256x128.v fakeram_256x64.v fakeregfile_128x64.v)

# UNITS AND THEIR BLACK BOXES
MUTANT_SRAMS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MUTANT_TOP_1 := matcher_feed
MUTANT_BOXES_1 := $(MUTANT_SRAMS)
MUTANT_TOP_111 := matcher_ctrl
MUTANT_BOXES_111 := $(MUTANT_SRAMS) matcher_fetch matcher_feed sad_column best_select
MUTANT_TOP_100 := traj_tracker
MUTANT_BOXES_100 := $(MUTANT_SRAMS) traj_recip
MUTANT_TOP_101 := matcher_ctrl
MUTANT_BOXES_101 := $(MUTANT_BOXES_111)
# Mutant 104 (103 before release 1.1) is hidden only by the stream
# controller, which never offers a pixel outside a frame, and by the
# pyramid's writer, so the unit is the top with both kept.
MUTANT_TOP_104 := bayonne_me
MUTANT_BOXES_104 := $(MUTANT_SRAMS) ahb_regs cfg_handshake event_sync sync_bits ring_ram_128x64 \
	link_capture link_fifo trajectory matcher_ctrl axi_master result_arb

mutant_synth_flags = --top $(MUTANT_TOP_$(1)) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	$(foreach box,$(MUTANT_BOXES_$(1)),--blackbox $(box)) --boxes-by-parameters

# References of the RTL and of its mutated copy, and the mutated copy
# synthesized with its stages. The checker refuses paths through links and
# inputs in its working folder, so the folder is the real one and the inputs
# lie one folder below.
define mutant_inputs
@echo "mutant $(1): references and netlist in $(MUTANT_BUILD)/$(1)"
@rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1)/inputs $(MUTANT_BUILD)/$(1)/copy
@cp -r $(MUTANT_ROOT)/rtl $(MUTANT_BUILD)/$(1)/copy/
@cd $(MUTANT_BUILD)/$(1)/copy && patch -s -p1 < $(MUTANT_ROOT)/tests/cases/mutant_$(1).patch
@cd $(MUTANT_ROOT) && $(MUTANT_SYNTH) ref $(call mutant_synth_flags,$(1)) \
	--findings $(MUTANT_BUILD)/$(1)/inputs/reference.findings -o $(MUTANT_BUILD)/$(1)/inputs/reference.v \
	$(MUTANT_RTL) $(MUTANT_MODELS) > $(MUTANT_BUILD)/$(1)/reference.out 2>&1 || { tail -20 $(MUTANT_BUILD)/$(1)/reference.out; exit 1; }
@cd $(MUTANT_BUILD)/$(1)/copy && $(MUTANT_SYNTH) ref $(call mutant_synth_flags,$(1)) \
	--findings $(MUTANT_BUILD)/$(1)/inputs/mutant_reference.findings -o $(MUTANT_BUILD)/$(1)/inputs/mutant_reference.v \
	$(MUTANT_RTL) $(addprefix $(MUTANT_ROOT)/,$(MUTANT_MODELS)) > $(MUTANT_BUILD)/$(1)/mutant_reference.out 2>&1 || { tail -20 $(MUTANT_BUILD)/$(1)/mutant_reference.out; exit 1; }
@cd $(MUTANT_BUILD)/$(1)/copy && $(MUTANT_SYNTH) $(call mutant_synth_flags,$(1)) --same-polarity --registers keep \
	--threads $(MUTANT_THREADS) --stages $(MUTANT_BUILD)/$(1)/inputs/stages -o $(MUTANT_BUILD)/$(1)/inputs/netlist.v \
	$(MUTANT_RTL) $(addprefix $(MUTANT_ROOT)/,$(MUTANT_MODELS)) > $(MUTANT_BUILD)/$(1)/synth.out 2>&1 || { tail -20 $(MUTANT_BUILD)/$(1)/synth.out; exit 1; }
endef

# One job, $(2) netlist (the mutated copy's reference against its netlist) or
# rtl (the RTL's reference against that netlist). Its exit code is left in
# $(2).status: 0 equal, 1 different, 2 no answer.
define mutant_job
@sed -e "s|@LIBS@|$(MUTANT_JOB_LIBS)|" -e "s|@THREADS@|$(MUTANT_THREADS)|" -e "s|@BUDGET@|$(MUTANT_BUDGET)|" \
	$(MUTANT_ROOT)/tools/mutant_proofs/$(1)_$(2).yaml > $(MUTANT_BUILD)/$(1)/$(2).yaml
@cd $(MUTANT_BUILD)/$(1) && { $(MUTANT_EQUIV) --config $(2).yaml > $(2).out 2>&1; echo $$? > $(2).status; }
@echo "mutant $(1), $(2) job: exit $$(cat $(MUTANT_BUILD)/$(1)/$(2).status)"; grep -h 'Verdict' $(MUTANT_BUILD)/$(1)/$(2).out | tail -1 | cut -c1-240
endef

mutant_passed = test "$$(cat $(MUTANT_BUILD)/$(1)/$(2).status)" = 0

# The induction stands in where the checker gives no answer, on the same two
# references.
define mutant_induction
$(MUTANT_PYTHON) $(MUTANT_ROOT)/scripts/mutant_induction.py --top $(MUTANT_TOP_$(1)) \
	--golden $(MUTANT_BUILD)/$(1)/inputs/reference.v --mutant $(MUTANT_BUILD)/$(1)/inputs/mutant_reference.v \
	--boxes $(MUTANT_BUILD)/$(1)/inputs/reference.v.boxes --liberty $(MUTANT_SEQ_LIB) \
	--invariants $(2) --work $(MUTANT_BUILD)/$(1)/$(3)
endef

.PHONY: mutant-proofs mutant-proof-111 mutant-proof-100 mutant-proof-101 mutant-equiv-104 mutant-proofs-test

mutant-proofs: mutant-proof-111 mutant-proof-100 mutant-proof-101

mutant-proof-111:
	$(call mutant_inputs,111)
	$(call mutant_job,111,netlist)
	@$(call mutant_passed,111,netlist) || { echo "mutant 111: the netlist differs from its own RTL"; exit 1; }
	$(call mutant_job,111,rtl)
	@$(call mutant_passed,111,rtl) || $(call mutant_induction,111,$(MUTANT_ROOT)/tests/cases/mutant_111.inv,induction)

# Mutants 100 and 101 give the same next state as the RTL in every cycle, so
# the checker alone must prove them.
mutant-proof-100 mutant-proof-101: mutant-proof-%:
	$(call mutant_inputs,$*)
	$(call mutant_job,$*,netlist)
	@$(call mutant_passed,$*,netlist) || { echo "mutant $*: the netlist differs from its own RTL"; exit 1; }
	$(call mutant_job,$*,rtl)
	@$(call mutant_passed,$*,rtl) || { echo "mutant $*: not proved equal to the RTL"; exit 1; }

mutant-equiv-104:
	$(call mutant_inputs,104)
	$(call mutant_job,104,netlist)
	@$(call mutant_passed,104,netlist) || { echo "mutant 104: the netlist differs from its own RTL"; exit 1; }
	$(call mutant_job,104,rtl)
	@$(call mutant_passed,104,rtl)

# Mutant 1 changes the timing of the window reads, so the checker must find it
# different (exit 1), and the induction for 111 must fail without the line
# that keeps the searched strip full.
mutant-proofs-test:
	$(call mutant_inputs,1)
	$(call mutant_job,1,rtl)
	@test "$$(cat $(MUTANT_BUILD)/1/rtl.status)" = 1 || { echo "mutant 1 was not found different"; exit 1; }
	$(call mutant_inputs,111)
	@if $(call mutant_induction,111,$(MUTANT_ROOT)/tests/cases/mutant_111_weak.inv,weak); then \
	  echo "the induction passed without the full-strip invariant"; exit 1; fi
	@echo "mutant proof bad cases: both failed, as expected"
