# four-state check that no control output is unknown after reset, on the RTL and on a netlist

NETLIST ?= build/flow/final/srs_stop.v
XCHECK_BUILD ?= build/xcheck
# revision B gives its design file and the folder that holds its patched rtl/
XCHECK_DESIGN ?= design.json
XCHECK_RTL_ROOT ?=
XCHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(XCHECK_DESIGN)'))['files']))")
XCHECK_FILES_F := $(addprefix $(XCHECK_RTL_ROOT),$(shell sed -e 's/\#.*//' -e 's://.*::' $(XCHECK_RTL_ROOT)rtl/files.f))
XCHECK_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELL_MODELS = $(sort $(wildcard $(XCHECK_CELL_DIR)/asap7sc7p5t_*.v)) $(XCHECK_CELL_DIR)/empty.v
XCHECK_MEMORY_MODELS = rtl/models/fakeram7_256x256.v rtl/models/fakeregfile_64x64.v

# $(1) design files, $(2) log; passes on exit 0 with the bench's pass line
define XCHECK_RUN
	$(SIM_BENCH) xcheck_tb $(1) tb/xcheck/xcheck_tb.sv > $(2) 2>&1; \
	  status=$$?; grep -E '^(unknown|checked|traffic|no traffic|XCHECK)' $(2); \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(2)
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-refuses

xcheck: xcheck-rtl xcheck-netlist

# the RTL with the project's clock gate and tie models
xcheck-rtl:
	@[ "$(XCHECK_RTL)" = "$(XCHECK_FILES_F)" ] || { echo "xcheck: $(XCHECK_DESIGN) and $(XCHECK_RTL_ROOT)rtl/files.f list different files"; exit 1; }
	@for file in $(XCHECK_RTL); do test -f $$file || { echo "xcheck: no RTL file $$file"; exit 1; }; done
	@mkdir -p $(XCHECK_BUILD)/rtl
	@echo "xcheck-rtl: read the files of $(XCHECK_DESIGN): $(XCHECK_RTL)" | tee $(XCHECK_BUILD)/rtl/inputs.txt
	$(call XCHECK_RUN,$(wildcard tb/models/*.v) $(XCHECK_RTL),$(XCHECK_BUILD)/rtl/run.log)

# the netlist with the kit's cell models, in zero delay
xcheck-netlist:
	@test -f $(NETLIST) || { echo "xcheck: no netlist at $(NETLIST)"; exit 1; }
	@test -f $(XCHECK_CELL_DIR)/empty.v || { echo "xcheck: no cell models in $(XCHECK_CELL_DIR)"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)/netlist
	@{ $(call read_note,xcheck-netlist,$(NETLIST)); echo "xcheck-netlist: cell models from $(XCHECK_CELL_DIR), memory models $(XCHECK_MEMORY_MODELS)"; } \
	  | tee $(XCHECK_BUILD)/netlist/inputs.txt
	python3 tb/scan/flavour_cells.py $(NETLIST) $(XCHECK_CELL_MODELS) -o $(XCHECK_BUILD)/netlist/flavour_cells.v
	$(call XCHECK_RUN,$(SIM_NETLIST_FLAGS) $(XCHECK_CELL_MODELS) $(XCHECK_BUILD)/netlist/flavour_cells.v \
	  $(XCHECK_MEMORY_MODELS) $(NETLIST),$(XCHECK_BUILD)/netlist/run.log)

# a copy of cluster_in.sv whose eviction queue valid bits keep no reset must fail the check,
# and on the check's own finding, not only on the RTL's assertions
XCHECK_REFUSES = $(XCHECK_BUILD)/refuses

xcheck-refuses:
	@rm -rf $(XCHECK_REFUSES) && mkdir -p $(XCHECK_REFUSES)
	python3 tests/cases/xcheck_unreset_valid.py rtl/cluster_in.sv $(XCHECK_REFUSES)/cluster_in.sv
	! $(SIM_BENCH) xcheck_tb $(wildcard tb/models/*.v) \
	  $(patsubst rtl/cluster_in.sv,$(XCHECK_REFUSES)/cluster_in.sv,$(XCHECK_RTL)) tb/xcheck/xcheck_tb.sv \
	  > $(XCHECK_REFUSES)/run.log 2>&1
	grep -E '^(unknown: cluster_evict_ready|XCHECK FAIL)' $(XCHECK_REFUSES)/run.log
	grep -q '^unknown: cluster_evict_ready' $(XCHECK_REFUSES)/run.log && grep -q '^XCHECK FAIL' $(XCHECK_REFUSES)/run.log
