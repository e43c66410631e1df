rtl/models/fakeregfile_64x64.v
rtl/models/fakeram7_256x256.v
rtl/srs_sync2.v
rtl/srs_tie.v
rtl/srs_clock_gate.v
rtl/srs_ram_2p64x64.v
rtl/srs_ram_sp256x256.v
rtl/ring_lane.v
rtl/window_order.sv
rtl/reorder_buffer.sv
rtl/cluster_in.sv
rtl/reg_ring.v
rtl/dispatcher.sv
rtl/filter_decode.sv
rtl/filter_bank.sv
rtl/cluster_out.sv
rtl/srs_stop.sv
