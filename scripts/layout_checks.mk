SHELL := /bin/bash
OPENROAD ?= openroad
DEF ?= build/flow/final/srs_stop.def
# the clock report reads the routed layout's parasitics; give SPEF= for a layout without them
SPEF ?= build/flow/final/srs_stop.spef
LAYOUT_CHECKS := build/layout_checks
CLOCK_REPORT := build/clock_report

# each bad layout, made from $(DEF) by tests/cases/layout_NAME.tcl, and the check that must refuse it
LAYOUT_CASES := \
  slvt_swap:slvt \
  spare_group_removed:spares \
  utilization_over:utilization \
  keepout_cell:keepout_cells \
  keepout_wire:keepout_wires \
  m8_wire:routing_layers \
  m1_wire:routing_layers \
  chain_cut:scan_chains \
  chain_sync_end:scan_chains \
  macro_flipped:macros \
  pin_moved:pin_sides \
  net_unrouted:routed \
  truncated:input \
  $(if $(PIN_REFERENCE),pin_shifted:pin_positions)

.PHONY: check-layout check-layout-refuses clock-report

check-layout:
	@test -r $(DEF) || { echo "check-layout: no DEF at $(DEF)"; exit 1; }
	mkdir -p $(LAYOUT_CHECKS)
	DEF=$(DEF) PIN_REFERENCE=$(PIN_REFERENCE) $(OPENROAD) -threads 4 -exit -no_splash scripts/check_layout.tcl 2>&1 \
	  | tee $(LAYOUT_CHECKS)/check_layout.txt | grep -E '^(check|CHECK|scan chain)'; \
	  test $${PIPESTATUS[0]} -eq 0

# A case counts only where the check passes on $(DEF) and fails on the bad copy, so that a fault
# already in the layout cannot stand in for the refusal. The cases run side by side in sessions of
# one thread each.
LAYOUT_JOBS ?= 3
REFUSALS := $(LAYOUT_CHECKS)/refuses
REFUSAL_RESULTS := $(REFUSALS)/base.txt $(foreach entry,$(LAYOUT_CASES),$(REFUSALS)/$(firstword $(subst :, ,$(entry))).txt)

check-layout-refuses:
	@test -r $(DEF) || { echo "check-layout-refuses: no DEF at $(DEF)"; exit 1; }
	rm -rf $(REFUSALS) && mkdir -p $(REFUSALS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(LAYOUT_JOBS) DEF=$(DEF) $(REFUSAL_RESULTS)
	@grep -q '^CHECK' $(REFUSALS)/base.txt || { echo "check-layout-refuses: the check did not finish on $(DEF)"; exit 1; }
	@passed=0; failed=0; \
	for entry in $(LAYOUT_CASES); do \
	  case=$${entry%%:*}; check=$${entry#*:}; \
	  base=$$(awk -v name=$$check '$$1 == "check" && $$2 == name { print $$3 }' $(REFUSALS)/base.txt); \
	  bad=$$(awk -v name=$$check '$$1 == "check" && $$2 == name { print $$3 }' $(REFUSALS)/$$case.txt); \
	  if grep -q '^bad layout not made' $(REFUSALS)/$$case.txt; then \
	    failed=$$((failed + 1)); echo "refuse $$case: FAIL, $$(grep -m1 '^bad layout not made' $(REFUSALS)/$$case.txt)"; \
	  elif [ "$$base" = PASS ] && [ "$$bad" = FAIL ] && grep -q '^check exit 1$$' $(REFUSALS)/$$case.txt; then \
	    passed=$$((passed + 1)); echo "refuse $$case: pass, $$(grep -E "^check $$check " $(REFUSALS)/$$case.txt)"; \
	  else \
	    failed=$$((failed + 1)); echo "refuse $$case: FAIL, $$check is '$$base' on $(DEF) and '$$bad' on the bad copy"; \
	  fi; \
	done; \
	echo "check-layout-refuses: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(REFUSALS)/base.txt:
	DEF=$(DEF) PIN_REFERENCE=$(PIN_REFERENCE) $(OPENROAD) -threads 1 -exit -no_splash scripts/check_layout.tcl > $@ 2>&1 || true

# the bad copy is removed once checked, because each is as large as the layout
$(REFUSALS)/%.txt:
	if DEF=$(DEF) BAD_DEF=$(REFUSALS)/$*.def $(OPENROAD) -threads 1 -exit -no_splash tests/cases/layout_$*.tcl > $(REFUSALS)/$*.make.log 2>&1; then \
	  DEF=$(REFUSALS)/$*.def PIN_REFERENCE=$(PIN_REFERENCE) $(OPENROAD) -threads 1 -exit -no_splash scripts/check_layout.tcl > $@ 2>&1; \
	  echo "check exit $$?" >> $@; \
	else \
	  echo "bad layout not made: $$(grep -m1 -E 'Error|ERROR' $(REFUSALS)/$*.make.log)" > $@; \
	fi
	rm -f $(REFUSALS)/$*.def

# one session per corner, because a session with both corners loaded mixes their clock latencies
clock-report:
	@test -r $(DEF) || { echo "clock-report: no DEF at $(DEF)"; exit 1; }
	rm -rf $(CLOCK_REPORT) && mkdir -p $(CLOCK_REPORT)
	for corner in slow fast; do \
	  CORNER=$$corner DEF=$(DEF) SPEF=$(SPEF) SDC=$(FLOW_SDC) OUT=$(CLOCK_REPORT)/$$corner.txt \
	    $(OPENROAD) -threads 4 -exit -no_splash scripts/clock_report.tcl > $(CLOCK_REPORT)/$$corner.log 2>&1 \
	    || { tail -n 5 $(CLOCK_REPORT)/$$corner.log; exit 1; }; \
	done
	{ echo "clock insertion delay and skew at the register and macro clock pins, written by scripts/clock_report.tcl"; \
	  echo "layout $(DEF), parasitics $(if $(SPEF),from $(SPEF),estimated from placement)"; \
	  echo; cat $(CLOCK_REPORT)/slow.txt; echo; cat $(CLOCK_REPORT)/fast.txt; } > $(CLOCK_REPORT)/report.txt
	cat $(CLOCK_REPORT)/report.txt
