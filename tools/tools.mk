SIM = poppy
SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck

SIM_FLAGS =
SYNTH_FLAGS =
PNR_FLAGS = -threads 8 -no_splash -exit
EQUIV_THREADS = 8

SYNTH_RUN = $(SYNTH) $(SYNTH_FLAGS)
PNR_RUN = $(PNR) $(PNR_FLAGS)

# equivalence check of a netlist against the RTL, at the slow corner's cells with the macros as boxes
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,R L SL,\
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib $(EQUIV_LIB_DIR)/fakeram7_256x256.lib

# $(1) reference to write, $(2) output ports that the netlist lacks
EQUIV_REFERENCE = $(SYNTH) ref --top srs_stop $(addprefix --lib ,$(EQUIV_LIBS)) \
  $(addprefix --remove-port ,$(2)) --findings $(1).found -o $(1) $(addprefix $(BUILD)/synth/,$(RTL_FILES))

# $(1) is the folder whose in/ holds ref.v, net.v and the synthesis stages, and $(2) the inputs held
# constant (name: value, parted by commas). The checker refuses paths through links, so it runs in
# the real folder.
define EQUIV_CHECK
	cd $$(realpath $(1)) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'srs_stop'"; \
	  echo "verilog_design2_top: 'srs_stop'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  $(if $(2),echo "constants: {$(2)}";) \
	} > job.yaml && $(EQUIV) --config job.yaml > log.txt 2>&1; \
	status=$$?; tail -n 2 log.txt; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# commands that must be installed
TOOL_COMMANDS = $(SIM) $(SYNTH) $(PNR) $(EQUIV)

# one bench run in the simulator: the top module follows
SIM_BENCH = $(SIM) sim --timescale 1ns/1ps --top-module

# gate-level runs in the simulator: the cell models' timing paths and checks are left out,
# so a netlist runs in zero delay from unknown flop states
SIM_NETLIST_FLAGS = -nospecify
