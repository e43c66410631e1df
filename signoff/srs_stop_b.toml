include = "signoff/srs_stop.limits.toml"
name = "srs_stop_b"
design = "design_b.json"
# the timing audit searches from each of the 1,100 ports in turn, which took over the default
# hour in each mode
patience = 3

# the respin's routed layout, and the patched RTL synthesized for the equivalence check
[files]
synth = "build/revb/synth/srs_stop.v"
def = "build/revb/eco/srs_stop.def"
gds = "build/revb/eco/srs_stop.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

# a bench holds twelve runs at most, so the four runs of revision A that neither change acts on, or
# that keep away from READ_SHARED of owned lines in revision B, run as a second bench
[[extra_bench]]
top = "srs_stop_tb"
files = ["tb/srs_stop_tb_pkg.sv", "tb/srs_stop_tb.sv"]
defines = ["REVISION_B"]
plusargs = ["+test=starve +seed=6", "+test=stall +seed=7", "+test=bursts +seed=8", "+test=forward_heavy +seed=9"]

# the project's budget for the ports that the specification gives none (resets, strap, scan) and
# for every port in the shift mode; the locked entries for ring_*, cluster_* and reg_ring_* come
# first and bind in the functional mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement; the RTL ties scan_out low"

# crossings; names are the flat netlist's registers
[[crossing]]
scheme = "synchroniser"
from = ["registers.count_enable", "registers.snapshot_request"]
reason = "COUNT_ENABLE and the snapshot request reach core_clk through srs_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["spare_2_flop_2"]
reason = "the ECO builds SINGLE_PICK in spare flop spare_2_flop_2, and two spare core_clk flops (spare_20_flop_0, spare_20_flop_3) with reset gates from core_rst_n take it to core_clk as srs_sync2 does"

[[crossing]]
scheme = "synchroniser"
from = ["registers.core_acknowledge", "dispatch.init_done"]
reason = "the snapshot acknowledge and the initialization flag reach cfg_clk through srs_sync2"

[[crossing]]
scheme = "qualified"
from = ["registers.snoops_copy", "registers.forwards_copy", "registers.parity_copy", "registers.hold_copy"]
reason = "the core side holds the counter copy while the request is high; the shadow registers load when the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["stop_id"]
reason = "the strap is tied at the chip top and changes only while core_rst_n and cfg_rst_n both hold their domains in reset; reg_ring reads it on cfg_clk for STOP_ID and the packet match, and in cfg reset those registers are unused or their output valid is low"

# a metal-only respin of the routed base
[frozen]
start = "build/flow/final/srs_stop.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
