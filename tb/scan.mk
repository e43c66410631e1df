# scan shift simulation of a gate-level netlist, chains traced from the netlist itself

NETLIST ?= build/flow/final/srs_stop.v
SCAN_BUILD ?= build/scan_sim
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS = $(sort $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v)) $(SCAN_CELL_DIR)/empty.v
SCAN_MEMORY_MODELS = rtl/models/fakeram7_256x256.v rtl/models/fakeregfile_64x64.v

# $(1) netlist, $(2) build folder holding the flavour wrappers, $(3) plusargs file of the trace
SCAN_SIM = $(SIM_BENCH) scan_tb $(SIM_NETLIST_FLAGS) $(SCAN_CELL_MODELS) $(2)/flavour_cells.v \
  $(SCAN_MEMORY_MODELS) $(1) tb/scan/scan_tb.sv $$(cat $(3))

# $(1) netlist, $(2) build folder
SCAN_PREPARE = test -f $(1) || { echo "scan-sim: no netlist at $(1)"; exit 1; }; \
  test -f $(SCAN_CELL_DIR)/empty.v || { echo "scan-sim: no cell models in $(SCAN_CELL_DIR)"; exit 1; }; \
  mkdir -p $(2) && python3 tb/scan/flavour_cells.py $(1) $(SCAN_CELL_MODELS) -o $(2)/flavour_cells.v

.PHONY: scan-sim scan-sim-refuses

# passes when every chain traces from scan_in to scan_out and shifts its pattern bit for bit
scan-sim:
	@$(call SCAN_PREPARE,$(NETLIST),$(SCAN_BUILD))
	@{ $(call read_note,scan-sim,$(NETLIST)); echo "scan-sim: cell models from $(SCAN_CELL_DIR), memory models $(SCAN_MEMORY_MODELS)"; } \
	  | tee $(SCAN_BUILD)/inputs.txt
	python3 tb/scan/trace_chains.py $(NETLIST) --table $(SCAN_BUILD)/chains.txt --plusargs $(SCAN_BUILD)/chains.args
	@{ cat $(SCAN_BUILD)/inputs.txt; $(call SCAN_SIM,$(NETLIST),$(SCAN_BUILD),$(SCAN_BUILD)/chains.args); } > $(SCAN_BUILD)/run.log 2>&1; \
	  status=$$?; grep -E '^(chain|mismatch|SCAN)' $(SCAN_BUILD)/run.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_BUILD)/run.log

# a copy with one link of chain 3 cut: the trace must refuse it, and so must the bench when it is
# given the chain lengths traced on the intact netlist
SCAN_REFUSES = $(SCAN_BUILD)/refuses

scan-sim-refuses:
	@rm -rf $(SCAN_REFUSES)
	@$(call SCAN_PREPARE,$(NETLIST),$(SCAN_REFUSES))
	python3 tests/cases/scan_cut_link.py $(NETLIST) $(SCAN_REFUSES)/cut_link.v
	! python3 tb/scan/trace_chains.py $(SCAN_REFUSES)/cut_link.v --table $(SCAN_REFUSES)/cut_chains.txt \
	  --plusargs $(SCAN_REFUSES)/cut_chains.args > /dev/null
	grep -E '^ERROR chain 3: ' $(SCAN_REFUSES)/cut_chains.txt
	python3 tb/scan/trace_chains.py $(NETLIST) --table $(SCAN_REFUSES)/chains.txt \
	  --plusargs $(SCAN_REFUSES)/chains.args > /dev/null
	! $(call SCAN_SIM,$(SCAN_REFUSES)/cut_link.v,$(SCAN_REFUSES),$(SCAN_REFUSES)/chains.args) \
	  > $(SCAN_REFUSES)/run.log 2>&1
	grep -E '^(chain  3:|SCAN FAIL)' $(SCAN_REFUSES)/run.log
	grep -qE '^chain  3: .*, [1-9][0-9]* mismatches' $(SCAN_REFUSES)/run.log
