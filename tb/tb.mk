# testbench runs, in Verilator and in the simulator
# the run list and the clock period come from design.json, as the sign-off bench check reads them

TB_TOP := srs_stop_tb
TB_FILES := tb/srs_stop_tb_pkg.sv tb/srs_stop_tb.sv
TB_MODELS := $(wildcard tb/models/*.v)
TB_BUILD := build/tb
TB_RTL := $(shell cat rtl/files.f)
TB_RUNS := $(shell python3 -c "import json; print(' '.join(r.replace(' +', ',').lstrip('+') for r in json.load(open('design.json'))['bench']['plusargs']))")
TB_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
TB_VERILATOR := $(TB_BUILD)/verilator/V$(TB_TOP)

# a run passes when its last line, Verilator's own lines and figures aside, is BENCH PASS;
# a failing run shows its BENCH FAIL line; the third argument, when given, replaces the run list
define TB_RUN_ALL
	@mkdir -p $(2); status=0; \
	for run in $(or $(3),$(TB_RUNS)); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(2)/$$run.log; \
	  $(1) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^ *$$' | tail -n 1); \
	  verdict=$$last; \
	  [ "$$last" = "BENCH PASS" ] || { status=1; verdict=$$(grep -m 1 '^BENCH FAIL' $$log || echo "$$last"); }; \
	  echo "$$run: $$verdict"; \
	  grep '^FIGURE ' $$log | sed 's/^/  /'; \
	done; \
	exit $$status
endef

$(TB_VERILATOR): $(TB_FILES) $(TB_MODELS) $(TB_RTL) rtl/files.f
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -j 4 --top-module $(TB_TOP) --Mdir $(TB_BUILD)/verilator -o V$(TB_TOP) \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(TB_BUILD)/verilator/build.log; exit 1; }

.PHONY: bench bench-sim

bench: $(TB_VERILATOR)
	$(call TB_RUN_ALL,$(TB_VERILATOR),$(TB_BUILD)/verilator)

# the clock gate cell is modelled in tb/models, the simulator compiles once per run
bench-sim:
	@[ -n "$(SIM_BENCH)" ] || { echo "SIM_BENCH is not defined by tools/tools.mk"; exit 1; }
	$(call TB_RUN_ALL,$(SIM_BENCH) $(TB_TOP) $(TB_MODELS) $(TB_RTL) $(TB_FILES),$(TB_BUILD)/sim)

# every run again from random register and memory contents (two draws), so that a filter row
# left uncleared after reset shows as wrong decisions. tb/random_start.sv holds the RTL's
# assertions off until the first edge of the internal core reset, and every run must say that
# they were turned on
TB_RANDOM := $(TB_BUILD)/random/V$(TB_TOP)
TB_RANDOM_FILES := $(TB_FILES) tb/random_start.sv
TB_RANDOM_ARGS := +verilator+rand+reset+2

define TB_RANDOM_BUILD
	@mkdir -p $(dir $(1))
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j 4 --top-module $(TB_TOP) --Mdir $(dir $(1)) -o V$(TB_TOP) \
	  $(TB_MODELS) $(2) $(TB_RANDOM_FILES) > $(dir $(1))build.log 2>&1 \
	  || { tail -n 30 $(dir $(1))build.log; exit 1; }
endef

define TB_RANDOM_ON
	@missing=$$(grep -L '^random start: assertions on at ' $(1)/*.log); \
	[ -z "$$missing" ] || { echo "assertions never turned on in:"; echo "$$missing"; exit 1; }
endef

$(TB_RANDOM): $(TB_RANDOM_FILES) $(TB_MODELS) $(TB_RTL) rtl/files.f
	$(call TB_RANDOM_BUILD,$@,$(TB_RTL))

.PHONY: bench-random bench-random-refuses
bench-random: $(TB_RANDOM)
	$(call TB_RUN_ALL,$(TB_RANDOM) $(TB_RANDOM_ARGS) +verilator+seed+7,$(TB_BUILD)/random/seed7)
	$(call TB_RUN_ALL,$(TB_RANDOM) $(TB_RANDOM_ARGS) +verilator+seed+8,$(TB_BUILD)/random/seed8)
	$(call TB_RANDOM_ON,$(TB_BUILD)/random/seed7)
	$(call TB_RANDOM_ON,$(TB_BUILD)/random/seed8)

# the random-start runs must refuse the RTL with the dispatcher's port_loaded left without reset,
# on the assertion that it equals the loaded flag; the runs pass it with the assertions off
TB_RANDOM_BAD := $(TB_BUILD)/random_unreset/V$(TB_TOP)
TB_RANDOM_BAD_RTL := $(patsubst rtl/dispatcher.sv,$(TB_BUILD)/random_unreset/dispatcher.sv,$(TB_RTL))

$(TB_RANDOM_BAD): $(TB_RANDOM_FILES) $(TB_MODELS) $(TB_RTL) rtl/files.f tests/cases/random_start_unreset_load.py
	@mkdir -p $(dir $@)
	python3 tests/cases/random_start_unreset_load.py rtl/dispatcher.sv $(dir $@)dispatcher.sv
	$(call TB_RANDOM_BUILD,$@,$(TB_RANDOM_BAD_RTL))

bench-random-refuses: $(TB_RANDOM_BAD)
	-$(call TB_RUN_ALL,$(TB_RANDOM_BAD) $(TB_RANDOM_ARGS) +verilator+seed+7,$(dir $(TB_RANDOM_BAD))seed7)
	-$(call TB_RUN_ALL,$(TB_RANDOM_BAD) $(TB_RANDOM_ARGS) +verilator+seed+8,$(dir $(TB_RANDOM_BAD))seed8)
	line=$$(grep -n 'assert (port_loaded == loaded)' $(dir $(TB_RANDOM_BAD))dispatcher.sv | cut -d: -f1); \
	grep -h -m 1 "dispatcher.sv:$$line: Assertion failed in $(TB_TOP).dut.dispatch" $(dir $(TB_RANDOM_BAD))seed*/*.log \
	  | sed 's/^\[[0-9]*\] //' | sort | uniq -c | grep .

# revision B: the RTL with both changes of the respin applied, and the bench built with REVISION_B
TB_REVB_RTL := $(addprefix build/revb/,$(TB_RTL))
TB_REVB_BUILD := build/tb_revb
TB_REVB_VERILATOR := $(TB_REVB_BUILD)/verilator/V$(TB_TOP)
TB_REVB_RUNS := $(TB_RUNS) test=revb_owner,seed=13 test=revb_evict,seed=14,limit=150000 \
  test=revb_single,seed=15 test=revb_resets,seed=16

# the patched copy is made by make rtl-b, which the Makefile adds to the prerequisites
$(TB_REVB_VERILATOR): $(TB_FILES) $(TB_MODELS)
	@mkdir -p $(TB_REVB_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DREVISION_B -j 4 --top-module $(TB_TOP) --Mdir $(TB_REVB_BUILD)/verilator -o V$(TB_TOP) \
	  $(TB_MODELS) $(TB_REVB_RTL) $(TB_FILES) > $(TB_REVB_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(TB_REVB_BUILD)/verilator/build.log; exit 1; }

.PHONY: bench-revb
bench-revb: $(TB_REVB_VERILATOR)
	$(call TB_RUN_ALL,$(TB_REVB_VERILATOR),$(TB_REVB_BUILD)/verilator,$(TB_REVB_RUNS))

# property check of the dispatcher alone: from any contents, after a core reset and under any
# input, no order entry is loaded while its second run is at slot 0, the one row of the second
# successor table that holds the surviving mutant's bit; the refusing run asks the same of
# slot 1, which is reached, and passes only on the prover's counterexample
SBY ?= sby
FORMAL_BUILD := build/formal

.PHONY: formal-second-table formal-second-table-refuses

formal-second-table:
	@mkdir -p $(FORMAL_BUILD)
	cd tb/formal && $(SBY) -f -d $(abspath $(FORMAL_BUILD))/second_table_row0 second_table.sby row0 \
	  > $(abspath $(FORMAL_BUILD))/second_table_row0.log 2>&1 \
	  || { tail -n 20 $(abspath $(FORMAL_BUILD))/second_table_row0.log; exit 1; }
	grep -E 'summary: engine_0 .* returned PASS' $(FORMAL_BUILD)/second_table_row0.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/second_table_row0.log

formal-second-table-refuses:
	@mkdir -p $(FORMAL_BUILD)
	cd tb/formal && ! $(SBY) -f -d $(abspath $(FORMAL_BUILD))/second_table_row1 second_table.sby row1 \
	  > $(abspath $(FORMAL_BUILD))/second_table_row1.log 2>&1
	grep -E 'failed assertion second_slot_check\..* at second_slot_check\.sv' $(FORMAL_BUILD)/second_table_row1.log
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/second_table_row1.log

# property checks of the reorder buffer alone, from any contents, after a core reset and under
# any input that keeps the rules the unit asserts on its inputs, which are taken as assumptions.
# formal-read-hold asks that a head slot load the macro's read data only at the edge after a
# read, and its refusing run asks for a read two edges before. formal-head-slot asks that an
# edge clocking slot 2 without a landing read or a write keep its value or leave it empty, that
# no slot read slot 2 while it is empty and that it fill only from a landing read or a write;
# its refusing run asks the first of these of slot 1, which is reached
.PHONY: formal-read-hold formal-read-hold-refuses formal-head-slot formal-head-slot-refuses

formal-read-hold:
	@mkdir -p $(FORMAL_BUILD)
	cd tb/formal && $(SBY) -f -j 1 -d $(abspath $(FORMAL_BUILD))/read_hold_lag1 read_hold.sby lag1 \
	  > $(abspath $(FORMAL_BUILD))/read_hold_lag1.log 2>&1 \
	  || { tail -n 20 $(abspath $(FORMAL_BUILD))/read_hold_lag1.log; exit 1; }
	grep -E 'summary: engine_0 .* returned PASS' $(FORMAL_BUILD)/read_hold_lag1.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/read_hold_lag1.log

formal-read-hold-refuses:
	@mkdir -p $(FORMAL_BUILD)
	cd tb/formal && ! $(SBY) -f -j 1 -d $(abspath $(FORMAL_BUILD))/read_hold_lag2 read_hold.sby lag2 \
	  > $(abspath $(FORMAL_BUILD))/read_hold_lag2.log 2>&1
	line=$$(grep -n 'assert (!(|loaded)' tb/formal/read_hold_check.sv | cut -d: -f1); \
	grep -E "failed assertion read_hold_check\..* at read_hold_check\.sv:$$line\." $(FORMAL_BUILD)/read_hold_lag2.log
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/read_hold_lag2.log

formal-head-slot:
	@mkdir -p $(FORMAL_BUILD)
	cd tb/formal && $(SBY) -f -j 1 -d $(abspath $(FORMAL_BUILD))/head_slot_slot2 head_slot.sby slot2 \
	  > $(abspath $(FORMAL_BUILD))/head_slot_slot2.log 2>&1 \
	  || { tail -n 20 $(abspath $(FORMAL_BUILD))/head_slot_slot2.log; exit 1; }
	grep -E 'summary: engine_0 .* returned PASS' $(FORMAL_BUILD)/head_slot_slot2.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/head_slot_slot2.log

formal-head-slot-refuses:
	@mkdir -p $(FORMAL_BUILD)
	cd tb/formal && ! $(SBY) -f -j 1 -d $(abspath $(FORMAL_BUILD))/head_slot_slot1 head_slot.sby slot1 \
	  > $(abspath $(FORMAL_BUILD))/head_slot_slot1.log 2>&1
	line=$$(grep -n 'assert (value == value_before' tb/formal/head_slot_check.sv | cut -d: -f1); \
	grep -E "failed assertion head_slot_check\..* at head_slot_check\.sv:$$line\." $(FORMAL_BUILD)/head_slot_slot1.log
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/head_slot_slot1.log
