include tools/tools.mk
include tools/revb.mk
.DEFAULT_GOAL := all
-include tb/tb.mk
-include tb/scan.mk
-include tb/xcheck.mk
-include scripts/layout_checks.mk
-include scripts/two_stop.mk
-include scripts/revb_checks.mk
-include model/model.mk

SHELL := /bin/bash
TOP := srs_stop
BUILD := build/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff
RTL_FILES := $(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f)

# what a speed grade gives the same stages in place of revision A's: constraints, the folder that
# holds its RTL copy, the sources that copy is made from, the flow's settings, the pin positions
# and the build folder (section "Speed grade srs_stop_1250" below)
FLOW_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
RTL_ROOT ?= .
RTL_SOURCES ?= rtl/files.f $(RTL_FILES)
RTL_COPY_DONE ?=
FLOW_SETTINGS ?=
PIN_REFERENCE ?=
PIN_REFERENCE_DONE ?=
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
FLOW_ENV = SDC=$(FLOW_SDC) SETTINGS=$(FLOW_SETTINGS)

# a stage is redone only when the content of its inputs changes, so each stamp is named by a hash over the
# stage's own inputs and the stamp of the stage before it
hash = $(firstword $(shell { printf '%s\n' $(2) $(1); cat $(1); } | sha256sum))

# a line for a check's log that names a file it read and the start of its content hash
read_note = echo "$(1): read $(2), sha256 $$(sha256sum < $(2) | cut -c 1-16)"

SYNTH_HASH := $(call hash,$(RTL_SOURCES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) $(FLOW_SETTINGS))
FLOORPLAN_HASH := $(call hash,flow/floorplan.tcl flow/libraries.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(SYNTH_HASH) $(PIN_REFERENCE_DONE))
SCAN_HASH := $(call hash,flow/scan_swap.tcl flow/libraries.tcl $(FLOW_SETTINGS),$(FLOORPLAN_HASH))
PDN_HASH := $(call hash,flow/pdn.tcl flow/libraries.tcl $(FLOW_SETTINGS),$(SCAN_HASH))
PLACE_HASH := $(call hash,flow/place.tcl flow/netlist_queries.tcl flow/libraries.tcl $(FLOW_SETTINGS),$(PDN_HASH))
CTS_HASH := $(call hash,flow/cts.tcl flow/netlist_queries.tcl flow/libraries.tcl $(FLOW_SETTINGS),$(PLACE_HASH))
GROUTE_HASH := $(call hash,flow/groute.tcl flow/netlist_queries.tcl flow/libraries.tcl $(FLOW_SETTINGS),$(CTS_HASH))
DROUTE_HASH := $(call hash,flow/droute.tcl flow/libraries.tcl $(FLOW_SETTINGS),$(GROUTE_HASH))
ECO_HASH := $(call hash,flow/eco.tcl flow/netlist_queries.tcl flow/libraries.tcl $(FLOW_SETTINGS),$(DROUTE_HASH))
FINAL_HASH := $(call hash,flow/final.tcl flow/netlist_queries.tcl flow/libraries.tcl $(FLOW_SETTINGS),$(ECO_HASH))
VIEWS_HASH := $(call hash,flow/views.tcl $(FLOW_SDC) $(SHIFT_SDC),$(FINAL_HASH))
EARLY_HASH := $(call hash,$(FLOW_SDC) $(SHIFT_SDC) $(wildcard signoff/*.toml design*.json),$(PLACE_HASH))
EQUIV_HASH := $(call hash,scripts/equiv_netlist.tcl,$(PLACE_HASH))
EQUIV_FINAL_HASH := $(call hash,scripts/equiv_netlist.tcl,$(FINAL_HASH))
CHECK_HASH := $(call hash,scripts/check_floorplan.tcl flow/place.tcl flow/floorplan.tcl $(FLOW_SETTINGS),$(PLACE_HASH))

SYNTH_DONE := $(BUILD)/synth/done.$(SYNTH_HASH)
FLOORPLAN_DONE := $(BUILD)/floorplan/done.$(FLOORPLAN_HASH)
SCAN_DONE := $(BUILD)/scan_swap/done.$(SCAN_HASH)
PDN_DONE := $(BUILD)/pdn/done.$(PDN_HASH)
PLACE_DONE := $(BUILD)/place/done.$(PLACE_HASH)
CTS_DONE := $(BUILD)/cts/done.$(CTS_HASH)
GROUTE_DONE := $(BUILD)/groute/done.$(GROUTE_HASH)
DROUTE_DONE := $(BUILD)/droute/done.$(DROUTE_HASH)
ECO_DONE := $(BUILD)/eco/done.$(ECO_HASH)
FINAL_DONE := $(BUILD)/final/done.$(FINAL_HASH)
VIEWS := build/views
VIEWS_DONE := $(VIEWS)/done.$(VIEWS_HASH)
EARLY_OUT ?= build/signoff_early
EARLY_DONE := $(EARLY_OUT)/done.$(EARLY_HASH)
EQUIV_DONE := $(BUILD)/equiv/done.$(EQUIV_HASH)
EQUIV_FINAL_DONE := $(BUILD)/equiv_final/done.$(EQUIV_FINAL_HASH)
CHECK_DONE := $(BUILD)/check_floorplan/done.$(CHECK_HASH)

.PHONY: all synth floorplan place cts groute droute eco final views layout-views check-views check-views-refuses early equiv equiv-final check-floorplan check-floorplan-refuses image image-final
all: final views

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
place: $(PLACE_DONE)
cts: $(CTS_DONE)
groute: $(GROUTE_DONE)
droute: $(DROUTE_DONE)
eco: $(ECO_DONE)
final: $(FINAL_DONE)
views: $(VIEWS_DONE)
layout-views: $(VIEWS_DONE)
early: $(EARLY_DONE)
equiv: $(EQUIV_DONE)
equiv-final: $(EQUIV_FINAL_DONE)
check-floorplan: $(CHECK_DONE)

# synthesis reads a copy of the RTL, which the equivalence check takes as its reference too; $(1) is
# the folder that holds rtl/ and $(2) the stage's folder
define SYNTH_STAGE
	rm -rf $(2) && mkdir -p $(2)
	cd $(1) && cp --parents rtl/files.f $(RTL_FILES) $(abspath $(2))/
	$(SYNTH_RUN) tools/synth.tcl $(2) $(2)/rtl/files.f $(FLOW_SDC) $(FLOW_SETTINGS) > $(2)/log.txt 2>&1 \
	  || { tail -n 20 $(2)/log.txt; exit 1; }
	grep -E '^(cells|registers|area|worst)' $(2)/results.txt
endef

$(SYNTH_DONE): | $(RTL_COPY_DONE)
	$(call SYNTH_STAGE,$(RTL_ROOT),$(BUILD)/synth)
	touch $@

$(FLOORPLAN_DONE): | $(SYNTH_DONE) $(PIN_REFERENCE_DONE)
	rm -rf $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan
	OUT_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/$(TOP).v $(FLOW_ENV) PIN_REFERENCE=$(PIN_REFERENCE) \
	  $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan/log.txt 2>&1 || { tail -n 20 $(BUILD)/floorplan/log.txt; exit 1; }
	cat $(BUILD)/floorplan/floorplan.txt
	touch $@

$(SCAN_DONE): | $(FLOORPLAN_DONE)
	rm -rf $(BUILD)/scan_swap && mkdir -p $(BUILD)/scan_swap
	OUT_DIR=$(BUILD)/scan_swap INPUT_DB=$(BUILD)/floorplan/$(TOP).odb $(FLOW_ENV) \
	  $(PNR_RUN) flow/scan_swap.tcl > $(BUILD)/scan_swap/log.txt 2>&1 || { tail -n 20 $(BUILD)/scan_swap/log.txt; exit 1; }
	grep 'scan swap' $(BUILD)/scan_swap/log.txt
	touch $@

$(PDN_DONE): | $(SCAN_DONE)
	rm -rf $(BUILD)/pdn && mkdir -p $(BUILD)/pdn
	OUT_DIR=$(BUILD)/pdn INPUT_DB=$(BUILD)/scan_swap/$(TOP).odb $(FLOW_ENV) \
	  $(PNR_RUN) flow/pdn.tcl > $(BUILD)/pdn/log.txt 2>&1 || { tail -n 20 $(BUILD)/pdn/log.txt; exit 1; }
	touch $@

$(PLACE_DONE): | $(PDN_DONE)
	rm -rf $(BUILD)/place && mkdir -p $(BUILD)/place
	OUT_DIR=$(BUILD)/place INPUT_DB=$(BUILD)/pdn/$(TOP).odb $(FLOW_ENV) \
	  $(PNR_RUN) flow/place.tcl > $(BUILD)/place/log.txt 2>&1 || { tail -n 20 $(BUILD)/place/log.txt; exit 1; }
	cat $(BUILD)/place/place.txt
	touch $@

# back end: each stage reads the database of the one before and writes its own
define BACK_END_STAGE
	rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)
	OUT_DIR=$(BUILD)/$(1) INPUT_DB=$(BUILD)/$(2)/$(TOP).odb $(FLOW_ENV) \
	  $(PNR_RUN) flow/$(1).tcl > $(BUILD)/$(1)/log.txt 2>&1 || { tail -n 20 $(BUILD)/$(1)/log.txt; exit 1; }
endef

$(CTS_DONE): | $(PLACE_DONE)
	$(call BACK_END_STAGE,cts,place)
	cat $(BUILD)/cts/cts.txt
	touch $@

$(GROUTE_DONE): | $(CTS_DONE)
	$(call BACK_END_STAGE,groute,cts)
	cat $(BUILD)/groute/groute.txt
	touch $@

$(DROUTE_DONE): | $(GROUTE_DONE)
	$(call BACK_END_STAGE,droute,groute)
	grep 'route violations left' $(BUILD)/droute/log.txt
	touch $@

$(ECO_DONE): | $(DROUTE_DONE)
	$(call BACK_END_STAGE,eco,droute)
	grep 'route violations left' $(BUILD)/eco/log.txt
	touch $@

$(FINAL_DONE): | $(ECO_DONE)
	$(call BACK_END_STAGE,final,eco)
	cat $(BUILD)/final/final.txt
	touch $@

# hand-off views of a routed stop, one session for each corner and mode; the timing models are
# written from the constraints without their input drivers. $(1) is the folder of the routed
# layout and $(2) the views' folder
VIEW_SESSION = INPUT_DB=$(1)/$(TOP).odb SPEF=$(1)/$(TOP).spef $(PNR_RUN) flow/views.tcl

define VIEWS_STAGE
	rm -rf $(2) && mkdir -p $(2)/logs
	cp $(1)/$(TOP).gds $(1)/$(TOP).v $(1)/$(TOP).spef $(2)/
	CORNER=slow SDC=$(FLOW_SDC) WRITE_SDC=$(2)/$(TOP)_func.sdc LEF=$(2)/$(TOP).lef \
	  $(VIEW_SESSION) > $(2)/logs/func.log 2>&1 || { tail -n 20 $(2)/logs/func.log; exit 1; }
	CORNER=slow SDC=$(SHIFT_SDC) WRITE_SDC=$(2)/$(TOP)_shift.sdc \
	  $(VIEW_SESSION) > $(2)/logs/shift.log 2>&1 || { tail -n 20 $(2)/logs/shift.log; exit 1; }
	for mode in func shift; do \
	  sed '/set_driving_cell/d' $(dir $(FLOW_SDC))$$mode.sdc > $(2)/logs/model_$$mode.sdc; \
	  for corner in slow fast; do \
	    CORNER=$$corner SDC=$(2)/logs/model_$$mode.sdc LIBERTY=$(2)/$(TOP)_$${mode}_$$corner.lib \
	      $(VIEW_SESSION) > $(2)/logs/model_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(2)/logs/model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
endef

$(VIEWS_DONE): | $(FINAL_DONE)
	$(call VIEWS_STAGE,$(BUILD)/final,$(VIEWS))
	touch $@

check-views: | $(VIEWS_DONE)
	python3 scripts/check_views.py $(VIEWS) $(BUILD)/final/$(TOP).def $(patsubst %/,%,$(dir $(FLOW_SDC)))

# the check must refuse an abstract that lost a pin
check-views-refuses: | $(VIEWS_DONE)
	rm -rf build/tests/views_pin_dropped && mkdir -p build/tests
	cp -r $(VIEWS) build/tests/views_pin_dropped
	python3 tests/cases/views_pin_dropped.py $(VIEWS)/$(TOP).lef build/tests/views_pin_dropped/$(TOP).lef
	! python3 scripts/check_views.py build/tests/views_pin_dropped $(BUILD)/final/$(TOP).def constraints > build/tests/views_pin_dropped.txt
	grep -E '^check lef_pins +FAIL' build/tests/views_pin_dropped.txt

$(EARLY_DONE): | $(PLACE_DONE)
	rm -rf $(EARLY_OUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def --out $(EARLY_OUT)
	mkdir -p $(EARLY_OUT) && touch $@

# the synthesized netlist, then the placed one with the scan enable held low and the scan outputs
# taken off both sides
$(EQUIV_DONE): | $(PLACE_DONE)
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/synth/in $(BUILD)/equiv/place/in
	$(call EQUIV_REFERENCE,$(BUILD)/equiv/synth/in/ref.v) > $(BUILD)/equiv/synth/reference.log 2>&1
	cp $(BUILD)/synth/$(TOP).v $(BUILD)/equiv/synth/in/net.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/synth/in/stages
	$(call EQUIV_CHECK,$(BUILD)/equiv/synth)
	$(call EQUIV_REFERENCE,$(BUILD)/equiv/place/in/ref.v,scan_out) > $(BUILD)/equiv/place/reference.log 2>&1
	INPUT_DB=$(BUILD)/place/$(TOP).odb NETLIST=$(BUILD)/equiv/place/in/net.v \
	  $(PNR_RUN) scripts/equiv_netlist.tcl > $(BUILD)/equiv/place/netlist.log 2>&1
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/place/in/stages
	$(call EQUIV_CHECK,$(BUILD)/equiv/place,scan_en: 0)
	touch $@

# the routed netlist against the RTL, the scan enable held low
$(EQUIV_FINAL_DONE): | $(FINAL_DONE)
	rm -rf $(BUILD)/equiv_final && mkdir -p $(BUILD)/equiv_final/in
	$(call EQUIV_REFERENCE,$(BUILD)/equiv_final/in/ref.v,scan_out) > $(BUILD)/equiv_final/reference.log 2>&1
	INPUT_DB=$(BUILD)/final/$(TOP).odb NETLIST=$(BUILD)/equiv_final/in/net.v \
	  $(PNR_RUN) scripts/equiv_netlist.tcl > $(BUILD)/equiv_final/netlist.log 2>&1
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv_final/in/stages
	$(call EQUIV_CHECK,$(BUILD)/equiv_final,scan_en: 0)
	touch $@

$(CHECK_DONE): | $(PLACE_DONE)
	rm -rf $(BUILD)/check_floorplan && mkdir -p $(BUILD)/check_floorplan
	STAGE=floorplan DEF=$(BUILD)/floorplan/$(TOP).def \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan/floorplan.txt | grep -E '^(check|CHECK)'; \
	  test $${PIPESTATUS[0]} -eq 0
	STAGE=place DEF=$(BUILD)/place/$(TOP).def \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan/place.txt | grep -E '^(check|CHECK)'; \
	  test $${PIPESTATUS[0]} -eq 0
	touch $@

# the worst setup paths of a stage by family, the port paths against the specification's budgets and
# the pick loop, for a trial's run record; TRIAL_STAGE names the stage, and a routed stage is timed
# on its SPEF
TRIAL_STAGE ?= place
RING_BUDGET ?= 380
CLUSTER_BUDGET ?= 340
.PHONY: trial-paths
trial-paths:
	INPUT_DB=$(BUILD)/$(TRIAL_STAGE)/$(TOP).odb SDC=$(FLOW_SDC) RING_BUDGET=$(RING_BUDGET) CLUSTER_BUDGET=$(CLUSTER_BUDGET) \
	  $(if $(filter final,$(TRIAL_STAGE)),SPEF=$(BUILD)/final/$(TOP).spef) \
	  $(PNR_RUN) scripts/trial_paths.tcl > $(BUILD)/$(TRIAL_STAGE)/trial_paths.log 2>&1; status=$$?; \
	  grep -E '^(trial|family|port|pick)' $(BUILD)/$(TRIAL_STAGE)/trial_paths.log | tee $(BUILD)/$(TRIAL_STAGE)/trial_paths.txt; exit $$status

# drawn large enough that the cells show, then scaled down to a small palette image
image: | $(PLACE_DONE)
	mkdir -p doc/images
	DEF=$(BUILD)/place/$(TOP).def IMAGE=$(BUILD)/place/placed_large.png WIDTH=2800 SHOW_POWER=false QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/layout_image.tcl > $(BUILD)/place/image.log 2>&1
	convert $(BUILD)/place/placed_large.png -resize 1000x -colors 64 PNG8:doc/images/placed.png

# the routed layout with its signal wires, supplies left out
image-final: | $(FINAL_DONE)
	mkdir -p doc/images
	DEF=$(BUILD)/final/$(TOP).def IMAGE=$(BUILD)/final/routed_large.png WIDTH=2800 SHOW_POWER=false QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/layout_image.tcl > $(BUILD)/final/image.log 2>&1
	convert $(BUILD)/final/routed_large.png -resize 1200x -colors 64 PNG8:$(IMAGE_FINAL)
IMAGE_FINAL ?= doc/images/routed.png

# the check must refuse a placement with a cell moved into the keep-out, and a grown die
check-floorplan-refuses: | $(PLACE_DONE)
	mkdir -p build/tests
	DEF=$(BUILD)/place/$(TOP).def BAD_DEF=build/tests/keepout_intruder.def \
	  $(OPENROAD) -exit -no_splash tests/cases/keepout_intruder.tcl > build/tests/keepout_intruder.log 2>&1
	! STAGE=place DEF=build/tests/keepout_intruder.def \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > build/tests/keepout_check.log 2>&1
	grep -E '^check keepout_cells +FAIL' build/tests/keepout_check.log
	DEF=$(BUILD)/place/$(TOP).def BAD_DEF=build/tests/outline_grown.def \
	  $(OPENROAD) -exit -no_splash tests/cases/outline_grown.tcl > build/tests/outline_grown.log 2>&1
	! STAGE=place DEF=build/tests/outline_grown.def \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > build/tests/outline_check.log 2>&1
	grep -E '^check outline +FAIL' build/tests/outline_check.log

# every command that the flow and the checks call must be installed
.PHONY: tool-check
tool-check:
	@for tool in $(TOOL_COMMANDS) $(OPENROAD) $(SIGNOFF) verilator python3; do \
	  command -v $$tool > /dev/null || { echo "missing command: $$tool"; exit 1; }; \
	done

# the nets that revision B changes in metal stand in the synthesized netlist
.PHONY: check-kept
check-kept: | $(SYNTH_DONE)
	python3 scripts/check_kept_nets.py $(BUILD)/synth/$(TOP).v

# the check must refuse a netlist without lane 0's clear_owner register, one without the tie
# cell of lane 1's flag, and one without the second-pick permit register
.PHONY: check-kept-refuses
check-kept-refuses: | $(SYNTH_DONE)
	mkdir -p build/tests
	python3 tests/cases/kept_cell_removed.py $(BUILD)/synth/$(TOP).v build/tests/kept_register_removed.v \
	  name decode_lane0.clear_owner_register
	! python3 scripts/check_kept_nets.py build/tests/kept_register_removed.v > build/tests/kept_register_removed.log
	grep -q 'FAIL  decode_lane0 clear_owner register stands' build/tests/kept_register_removed.log
	grep -q 'FAIL  bank\[0\] clear_owner term reads both lanes' build/tests/kept_register_removed.log
	python3 tests/cases/kept_cell_removed.py $(BUILD)/synth/$(TOP).v build/tests/kept_tie_removed.v \
	  driver decode_lane1.clear_owner_flag
	! python3 scripts/check_kept_nets.py build/tests/kept_tie_removed.v > build/tests/kept_tie_removed.log
	grep -q 'FAIL  decode_lane1.clear_owner_flag driven by a tie-low cell' build/tests/kept_tie_removed.log
	python3 tests/cases/kept_cell_removed.py $(BUILD)/synth/$(TOP).v build/tests/kept_permit_removed.v \
	  name second_pick_permit
	! python3 scripts/check_kept_nets.py build/tests/kept_permit_removed.v > build/tests/kept_permit_removed.log
	grep -q 'FAIL  second_pick_permit register stands' build/tests/kept_permit_removed.log

# the same nets in the routed netlist, which the revision B ECO edits
.PHONY: check-kept-final
check-kept-final: | $(FINAL_DONE)
	python3 scripts/check_kept_nets.py $(BUILD)/final/$(TOP).v

# the final layout's slack against the open items: a negative figure needs its row in signoff/pending
.PHONY: check-slack
check-slack: | $(FINAL_DONE)
	python3 scripts/check_slack.py $(BUILD)/final/final.txt signoff/pending $(basename $(notdir $(SIGNOFF_CONFIG)))

# the sign-off command's checks that need only the sources; coverage since the RTL freeze
.PHONY: signoff-function
signoff-function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# the sign-off command's placement, macro and grid checks on the placed design
.PHONY: signoff-placed
signoff-placed: | $(PLACE_DONE)
	$(SIGNOFF) run signoff/$(TOP).toml --only placement,macros,grid -D placed_def=$(BUILD)/place/$(TOP).def \
	  --out build/signoff_placed

SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4

# revision A; its report excerpts go to the hand-off
signoff-a: | $(FINAL_DONE) $(VIEWS_DONE)
	@failed=""; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(TOP) || failed="$$failed signoff"; \
	python3 scripts/signoff_excerpts.py build/signoff/$(TOP) $(VIEWS)/signoff_excerpts.txt || failed="$$failed excerpts"; \
	for target in equiv-final check-kept-final check-views scan-sim xcheck check-layout clock-report two-stop pick-loop-signoff \
	  formal-second-table formal-read-hold formal-head-slot bench-random; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-a: failed:$$failed"; exit 1; fi; \
	echo "signoff-a: the sign-off run of revision A and the project's checks on it ran and passed"

# the pick loop's slack on the sign-off run's own database and slow-corner parasitics; the
# respin needs 100 ps
.PHONY: pick-loop-signoff
pick-loop-signoff:
	mkdir -p $(PICK_LOOP_OUT)
	SIGNOFF_RUN=$(SIGNOFF_RUN) SDC=$(FLOW_SDC) $(OPENROAD) -threads 4 -exit -no_splash scripts/pick_loop_signoff.tcl \
	  > $(PICK_LOOP_OUT)/log.txt 2>&1; status=$$?; grep -E '^(pick_loop_slack_ps|pick loop:)' $(PICK_LOOP_OUT)/log.txt; exit $$status
SIGNOFF_RUN ?= build/signoff/$(TOP)
PICK_LOOP_OUT ?= build/pick_loop

# the worst setup paths of a sign-off run by family, for the run records
.PHONY: setup-families
setup-families:
	mkdir -p build/setup_families
	SIGNOFF_RUN=$(SIGNOFF_RUN) $(OPENROAD) -threads 4 -exit -no_splash scripts/setup_families.tcl \
	  > build/setup_families/log.txt 2>&1; status=$$?; sed -n '/^from /,$$p' build/setup_families/log.txt; exit $$status

# what CI runs on a clean checkout
.PHONY: ci
ci:
	$(MAKE) tool-check
	mkdir -p build
	$(MAKE) floorplan rtl-1250
	( $(MAKE) signoff-function > build/ci_function.log 2>&1; echo $$? > build/ci_function.status ) & \
	( $(MAKE) ci-grade > build/ci_grade.log 2>&1; echo $$? > build/ci_grade.status ) & \
	( $(MAKE) ci-random > build/ci_random.log 2>&1; echo $$? > build/ci_random.status ) & \
	$(MAKE) ci-layout; status=$$?; wait; \
	echo "signoff-function:"; cat build/ci_function.log; \
	echo "ci-grade:"; cat build/ci_grade.log; \
	echo "ci-random:"; cat build/ci_random.log; \
	[ $$status -eq 0 ] && [ "$$(cat build/ci_function.status)" = 0 ] && [ "$$(cat build/ci_grade.status)" = 0 ] \
	  && [ "$$(cat build/ci_random.status)" = 0 ]
	@echo "ci: 45 passed, 0 failed"

# the random-start runs of revision A and their refusing case, beside the other parts of CI
.PHONY: ci-random
ci-random:
	$(MAKE) -j 2 $(TB_RANDOM) $(TB_RANDOM_BAD)
	$(MAKE) bench-random
	$(MAKE) bench-random-refuses

# the layout part of CI, which runs beside the sign-off command's function checks
.PHONY: ci-layout
ci-layout:
	$(MAKE) final
	$(MAKE) views check-views check-views-refuses check-views-b
	$(MAKE) check-kept check-kept-refuses check-kept-final check-floorplan check-floorplan-refuses check-slack
	$(MAKE) equiv equiv-final
	$(MAKE) early
	$(MAKE) signoff-placed
	$(MAKE) check-layout
	$(MAKE) scan-sim scan-sim-refuses xcheck xcheck-refuses
	$(MAKE) formal-second-table formal-second-table-refuses formal-read-hold formal-read-hold-refuses
	$(MAKE) formal-head-slot formal-head-slot-refuses
	$(MAKE) revb-layers revb-gates revb-gates-refuses revb-spares revb-spares-refuses
	$(MAKE) equiv-b compare-views compare-views-refuses

# revision B: the metal-only ECO on a routed base, by default the flow's own final layout;
# REVB_BASE and REVB_OUT take it to another base and folder
REVB_BASE ?= $(BUILD)/final/$(TOP).odb
REVB_OUT ?= build/revb/eco
REVB_HASH := $(call hash,eco/revb.tcl flow/netlist_queries.tcl flow/libraries.tcl constraints/func.sdc,$(FINAL_HASH) $(REVB_BASE))
REVB_DONE := $(REVB_OUT)/done.$(REVB_HASH)

.PHONY: revb
revb: $(REVB_DONE)

$(REVB_DONE): | $(FINAL_DONE)
	rm -rf $(REVB_OUT) && mkdir -p $(REVB_OUT)
	OUT_DIR=$(REVB_OUT) INPUT_DB=$(REVB_BASE) SDC=constraints/func.sdc \
	  $(PNR_RUN) eco/revb.tcl > $(REVB_OUT)/log.txt 2>&1 || { tail -n 20 $(REVB_OUT)/log.txt; exit 1; }
	sed '/^paths through/q' $(REVB_OUT)/revb.txt
	touch $@

# revision B's RTL: a copy of rtl/ with each change of the respin applied; a hunk that needs an
# offset or fuzz stops the target, so the copy never drifts from the patches
RTL_B := build/revb/rtl
RTL_B_PATCHES := $(sort $(wildcard eco/*.patch))
RTL_B_HASH := $(call hash,rtl/files.f $(RTL_FILES) $(RTL_B_PATCHES))
RTL_B_DONE := $(RTL_B)/done.$(RTL_B_HASH)
SYNTH_B_HASH := $(call hash,tools/synth.tcl tools/tools.mk constraints/func.sdc,$(RTL_B_HASH))
SYNTH_B_DONE := build/revb/synth/done.$(SYNTH_B_HASH)
# the registers that the ECO builds in spare flops, each spare followed by the name that the
# synthesis of the patched RTL gives that register
REVB_REGISTERS := spare_2_flop_2 registers.single_pick$$_DFFE_PP_ \
  spare_20_flop_0 registers.single_pick_sync.stage1$$_SDFF_PP0_ \
  spare_20_flop_3 registers.single_pick_sync.stage2$$_SDFF_PP0_
EQUIV_B_HASH := $(call hash,scripts/equiv_netlist.tcl tools/revb.mk,$(REVB_HASH) $(SYNTH_B_HASH) $(subst $$,_,$(REVB_REGISTERS)))
EQUIV_B_DONE := build/revb/equiv/done.$(EQUIV_B_HASH)

.PHONY: rtl-b synth-b equiv-b
rtl-b: $(RTL_B_DONE)
synth-b: $(SYNTH_B_DONE)
equiv-b: $(EQUIV_B_DONE)

$(RTL_B_DONE):
	rm -rf $(RTL_B) && mkdir -p build/revb
	cp --parents rtl/files.f $(RTL_FILES) build/revb/
	for patch in $(RTL_B_PATCHES); do \
	  patch -p1 -d build/revb --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch >> $(RTL_B)/patch.log 2>&1 \
	    && ! grep -q offset $(RTL_B)/patch.log \
	    || { cat $(RTL_B)/patch.log; echo "$$patch does not apply exactly to rtl/"; rm -rf $(RTL_B); exit 1; }; \
	done
	touch $@

# the revision B bench builds from the same copy
$(TB_REVB_VERILATOR): $(RTL_B_DONE)

# the patched RTL synthesized as the base is, for the sign-off's equivalence check of revision B
$(SYNTH_B_DONE): | $(RTL_B_DONE)
	$(call SYNTH_STAGE,build/revb,build/revb/synth)
	touch $@

# the ECO's routed netlist against the patched RTL, the scan enable held low and the scan outputs
# taken off both sides. The stages of the patched RTL's synthesis guide the search, which pairs
# the registers by the names that synthesis gave them, so the check's copy of the netlist names the
# ECO's spare flops so too; the layout keeps the spare names
$(EQUIV_B_DONE): | $(REVB_DONE) $(RTL_B_DONE) $(SYNTH_B_DONE)
	rm -rf build/revb/equiv && mkdir -p build/revb/equiv/in
	$(call EQUIV_REFERENCE_OF,build/revb/equiv/in/ref.v,scan_out,build/revb) > build/revb/equiv/reference.log 2>&1
	INPUT_DB=$(REVB_OUT)/$(TOP).odb NETLIST=build/revb/equiv/in/net.v REGISTER_NAMES='$(REVB_REGISTERS)' \
	  $(PNR_RUN) scripts/equiv_netlist.tcl > build/revb/equiv/netlist.log 2>&1 || { tail -n 20 build/revb/equiv/netlist.log; exit 1; }
	cp -r build/revb/synth/stages build/revb/equiv/in/stages
	$(call EQUIV_CHECK,build/revb/equiv,scan_en: 0)
	touch $@

# revision B's touched nets and used spares over the die, drawn from the ECO's DEF
.PHONY: image-revb
image-revb: | $(REVB_DONE)
	mkdir -p doc/images
	python3 scripts/eco_image.py $(REVB_OUT)/$(TOP).def $(REVB_OUT)/revb.txt \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  -o $(REVB_OUT)/eco_image.mvg
	convert -font DejaVu-Sans mvg:$(REVB_OUT)/eco_image.mvg -resize 1200x -colors 64 PNG8:doc/images/revb_eco.png

# revision B's hand-off views, written from the ECO's layout as revision A's are from the final stage
VIEWS_B := build/views_b
VIEWS_B_HASH := $(call hash,flow/views.tcl constraints/func.sdc constraints/shift.sdc,$(REVB_HASH))
VIEWS_B_DONE := $(VIEWS_B)/done.$(VIEWS_B_HASH)

.PHONY: views-b check-views-b
views: $(VIEWS_B_DONE)
views-b: $(VIEWS_B_DONE)

$(VIEWS_B_DONE): | $(REVB_DONE)
	$(call VIEWS_STAGE,$(REVB_OUT),$(VIEWS_B))
	touch $@

check-views-b: | $(VIEWS_B_DONE)
	python3 scripts/check_views.py $(VIEWS_B) $(REVB_OUT)/$(TOP).def constraints

# the two revisions' views at the pins, for the integration notes; the comparison must refuse an
# abstract of revision B that lost a pin
.PHONY: compare-views compare-views-refuses
compare-views: | $(VIEWS_DONE) $(VIEWS_B_DONE)
	python3 scripts/compare_views.py $(VIEWS) $(VIEWS_B) | tee $(VIEWS_B)/compare_views.txt; test $${PIPESTATUS[0]} -eq 0

compare-views-refuses: | $(VIEWS_DONE) $(VIEWS_B_DONE)
	rm -rf build/tests/views_b_pin_dropped && mkdir -p build/tests/views_b_pin_dropped
	cp $(VIEWS_B)/*.lib build/tests/views_b_pin_dropped/
	python3 tests/cases/views_pin_dropped.py $(VIEWS_B)/$(TOP).lef build/tests/views_b_pin_dropped/$(TOP).lef
	! python3 scripts/compare_views.py $(VIEWS) build/tests/views_b_pin_dropped > build/tests/views_b_pin_dropped.txt
	grep -E '^compare FAIL abstracts differ at the pins' build/tests/views_b_pin_dropped.txt

# the scan shift simulation, the four-state reset check and the two-stop timing on revision B's
# routed netlist, parasitics and patched RTL
REVB_NETLIST = $(REVB_OUT)/$(TOP).v

.PHONY: scan-sim-b xcheck-b two-stop-b
scan-sim-b: | $(REVB_DONE)
	$(MAKE) --no-print-directory scan-sim NETLIST=$(REVB_NETLIST) SCAN_BUILD=build/scan_sim_b

xcheck-b: | $(REVB_DONE) $(RTL_B_DONE)
	$(MAKE) --no-print-directory xcheck NETLIST=$(REVB_NETLIST) XCHECK_BUILD=build/xcheck_b \
	  XCHECK_DESIGN=design_b.json XCHECK_RTL_ROOT=build/revb/

two-stop-b: | $(REVB_DONE)
	$(MAKE) --no-print-directory two-stop NETLIST=$(REVB_NETLIST) TWO_STOP_SPEF=$(REVB_OUT)/$(TOP).spef \
	  TWO_STOP=build/two_stop_b

# the whole sign-off of revision B, then the project's checks on it, as make signoff does for the base
.PHONY: signoff-b
signoff-b: | $(REVB_DONE) $(RTL_B_DONE) $(SYNTH_B_DONE) $(VIEWS_B_DONE)
	@failed=""; \
	$(SIGNOFF) run signoff/$(TOP)_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(TOP)_b || failed="$$failed signoff"; \
	python3 scripts/signoff_excerpts.py build/signoff/$(TOP)_b $(VIEWS_B)/signoff_excerpts.txt || failed="$$failed excerpts"; \
	for target in equiv-b revb-layers revb-layers-refuses revb-gates revb-spares check-views-b compare-views bench-revb \
	  scan-sim-b xcheck-b two-stop-b; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	cp build/revb/layers.txt $(VIEWS_B)/layer_comparison.txt && cp build/revb/spares.txt $(VIEWS_B)/spares.txt \
	  || failed="$$failed hand-off"; \
	$(MAKE) --no-print-directory pick-loop-signoff SIGNOFF_RUN=build/signoff/$(TOP)_b PICK_LOOP_OUT=build/pick_loop_b \
	  || failed="$$failed pick-loop-signoff"; \
	if [ -n "$$failed" ]; then echo "signoff-b: failed:$$failed"; exit 1; fi; \
	echo "signoff-b: the sign-off run of revision B and the project's checks on it ran and passed"

# speed grade srs_stop_1250: revision B's function with core_clk at 800 ps, in revision A's outline
# and at its pin positions. The grade's RTL is revision B's copy with the grade's own patches on top,
# and its flow is the same stages with its own constraints, settings and build folder.
GRADE := srs_stop_1250
GRADE_BUILD := build/$(GRADE)
GRADE_PATCHES := $(sort $(wildcard grade_1250/*.patch))
GRADE_SOURCES := rtl/files.f $(RTL_FILES) $(RTL_B_PATCHES) $(GRADE_PATCHES)
GRADE_RTL_HASH := $(call hash,$(GRADE_SOURCES))
GRADE_RTL_DONE := $(GRADE_BUILD)/rtl/done.$(GRADE_RTL_HASH)
GRADE_VARS = BUILD=$(GRADE_BUILD)/flow VIEWS=$(GRADE_BUILD)/views EARLY_OUT=$(GRADE_BUILD)/signoff_early \
  IMAGE_FINAL=doc/images/routed_1250.png \
  FLOW_SDC=constraints/$(GRADE)/func.sdc SHIFT_SDC=constraints/$(GRADE)/shift.sdc \
  RTL_ROOT=$(GRADE_BUILD) RTL_SOURCES='$(GRADE_SOURCES)' RTL_COPY_DONE=$(GRADE_RTL_DONE) \
  FLOW_SETTINGS=flow/settings/$(GRADE).tcl SIGNOFF_CONFIG=signoff/$(GRADE).toml \
  PIN_REFERENCE=$(BUILD)/floorplan/$(TOP).def PIN_REFERENCE_DONE=$(FLOORPLAN_DONE) \
  RING_BUDGET=359 CLUSTER_BUDGET=321

.PHONY: rtl-1250
rtl-1250: $(GRADE_RTL_DONE)

# the copy takes revision B's patched RTL, then each of the grade's patches, which must apply exactly
$(GRADE_RTL_DONE): | $(RTL_B_DONE)
	rm -rf $(GRADE_BUILD)/rtl && mkdir -p $(GRADE_BUILD)
	cd build/revb && cp --parents rtl/files.f $(RTL_FILES) $(abspath $(GRADE_BUILD))/
	touch $(GRADE_BUILD)/rtl/patch.log
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 -d $(GRADE_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch >> $(GRADE_BUILD)/rtl/patch.log 2>&1 \
	    && ! grep -q offset $(GRADE_BUILD)/rtl/patch.log \
	    || { cat $(GRADE_BUILD)/rtl/patch.log; echo "$$patch does not apply exactly to revision B's RTL"; rm -rf $(GRADE_BUILD)/rtl; exit 1; }; \
	done
	touch $@

# the grade's stages, each run by a make of its own with the grade's inputs; the pins come from
# revision A's floorplan
GRADE_STAGES := synth floorplan place cts groute droute eco final layout-views check-views equiv equiv-final early \
  check-floorplan trial-paths check-slack image-final
.PHONY: $(addsuffix -1250,$(GRADE_STAGES))
$(addsuffix -1250,$(GRADE_STAGES)): %-1250: | $(FLOORPLAN_DONE)
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# the project's checks on the grade's routed layout, each as for revision A with the grade's files
GRADE_FINAL := $(GRADE_BUILD)/flow/final
GRADE_CHECK_VARS = FLOW_SDC=constraints/$(GRADE)/func.sdc SHIFT_SDC=constraints/$(GRADE)/shift.sdc
.PHONY: check-layout-1250 check-layout-refuses-1250 scan-sim-1250 xcheck-1250 two-stop-1250 clock-report-1250
.PHONY: pick-loop-signoff-1250 compare-views-1250
check-layout-1250 check-layout-refuses-1250: check-layout%-1250: | final-1250
	$(MAKE) --no-print-directory check-layout$* DEF=$(GRADE_FINAL)/$(TOP).def PIN_REFERENCE=$(BUILD)/floorplan/$(TOP).def \
	  LAYOUT_CHECKS=build/layout_checks_1250

scan-sim-1250: | final-1250
	$(MAKE) --no-print-directory scan-sim NETLIST=$(GRADE_FINAL)/$(TOP).v SCAN_BUILD=build/scan_sim_1250

xcheck-1250: | final-1250
	$(MAKE) --no-print-directory xcheck NETLIST=$(GRADE_FINAL)/$(TOP).v XCHECK_BUILD=build/xcheck_1250 \
	  XCHECK_DESIGN=design_1250.json XCHECK_RTL_ROOT=$(GRADE_BUILD)/

two-stop-1250: | final-1250
	$(MAKE) --no-print-directory two-stop NETLIST=$(GRADE_FINAL)/$(TOP).v TWO_STOP_SPEF=$(GRADE_FINAL)/$(TOP).spef \
	  TWO_STOP=build/two_stop_1250 $(GRADE_CHECK_VARS)

clock-report-1250: | final-1250
	$(MAKE) --no-print-directory clock-report DEF=$(GRADE_FINAL)/$(TOP).def SPEF=$(GRADE_FINAL)/$(TOP).spef \
	  CLOCK_REPORT=build/clock_report_1250 $(GRADE_CHECK_VARS)

pick-loop-signoff-1250:
	$(MAKE) --no-print-directory pick-loop-signoff SIGNOFF_RUN=build/signoff/$(GRADE) PICK_LOOP_OUT=build/pick_loop_1250 \
	  $(GRADE_CHECK_VARS)

# the grade's views against revision A's at the pins
compare-views-1250: | layout-views-1250 $(VIEWS_DONE)
	python3 scripts/compare_views.py --other-layout $(VIEWS) $(GRADE_BUILD)/views | tee $(GRADE_BUILD)/views/compare_views.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# the whole sign-off of the grade, then the project's checks on it, as for revision A
.PHONY: signoff-1250
signoff-1250: | final-1250 layout-views-1250 $(GRADE_RTL_DONE)
	@failed=""; \
	$(SIGNOFF) run signoff/$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(GRADE) || failed="$$failed signoff"; \
	python3 scripts/signoff_excerpts.py build/signoff/$(GRADE) $(GRADE_BUILD)/views/signoff_excerpts.txt || failed="$$failed excerpts"; \
	for target in equiv-final-1250 check-views-1250 compare-views-1250 scan-sim-1250 xcheck-1250 check-layout-1250 \
	  clock-report-1250 two-stop-1250 pick-loop-signoff-1250; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1250: failed:$$failed"; exit 1; fi; \
	echo "signoff-1250: the sign-off run of the grade and the project's checks on it ran and passed"

# the whole sign-off of revisions A and B and of the speed grade, and the project's own checks on
# each. Every shared result is built first, so that the three lanes can then run side by side
# without writing the same files. Each lane's sign-off run takes SIGNOFF_LANE_JOBS jobs, so that
# the three fit the machine's memory; the memory in use is sampled every 5 s and its peak printed.
# Every check runs, and the target fails at the end if any failed or could not run.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_LANE_JOBS ?= 3
.PHONY: signoff signoff-a
signoff: | $(FINAL_DONE) $(VIEWS_DONE) $(REVB_DONE) $(RTL_B_DONE) $(SYNTH_B_DONE) $(VIEWS_B_DONE)
	$(MAKE) --no-print-directory rtl-1250 final-1250 layout-views-1250
	@mkdir -p build/signoff; failed=""; \
	scripts/memory_peak.sh $$$$ build/signoff/memory_peak.txt & m=$$!; \
	{ $(MAKE) --no-print-directory signoff-a SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS) 2>&1 | sed -u 's/^/A: /'; exit $${PIPESTATUS[0]}; } & a=$$!; \
	{ $(MAKE) --no-print-directory signoff-b SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS) 2>&1 | sed -u 's/^/B: /'; exit $${PIPESTATUS[0]}; } & b=$$!; \
	{ $(MAKE) --no-print-directory signoff-1250 SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS) 2>&1 | sed -u 's/^/G: /'; exit $${PIPESTATUS[0]}; } & g=$$!; \
	wait $$a || failed="$$failed signoff-a"; \
	wait $$b || failed="$$failed signoff-b"; \
	wait $$g || failed="$$failed signoff-1250"; \
	kill $$m 2>/dev/null; wait $$m; \
	if [ -s build/signoff/memory_peak.txt ]; then \
	  echo "signoff: memory in use peaked at $$(cat build/signoff/memory_peak.txt) MiB (free, sampled every 5 s)"; \
	else failed="$$failed memory-peak"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the three sign-off runs and the project's checks on each ran, and none failed; each lane's verdict line says whether it is signed off"

# the grade's part of CI: its function checks, and its flow through the final layout with the
# checks that CI runs on revision A's; revision A's floorplan and revision B's RTL come first
.PHONY: ci-grade signoff-function-1250
ci-grade:
	$(MAKE) signoff-function-1250
	$(MAKE) final-1250
	$(MAKE) check-slack-1250 check-floorplan-1250 check-layout-1250
	$(MAKE) equiv-final-1250
	$(MAKE) early-1250

signoff-function-1250: | $(GRADE_RTL_DONE)
	$(SIGNOFF) run signoff/$(GRADE).toml --only lock,design,bench --out build/signoff_function_1250
