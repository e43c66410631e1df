{
  "top": "srs_stop",
  "files": [
    "rtl/models/fakeregfile_64x64.v",
    "rtl/models/fakeram7_256x256.v",
    "rtl/srs_sync2.v",
    "rtl/srs_tie.v",
    "rtl/srs_clock_gate.v",
    "rtl/srs_ram_2p64x64.v",
    "rtl/srs_ram_sp256x256.v",
    "rtl/ring_lane.v",
    "rtl/window_order.sv",
    "rtl/reorder_buffer.sv",
    "rtl/cluster_in.sv",
    "rtl/reg_ring.v",
    "rtl/dispatcher.sv",
    "rtl/filter_decode.sv",
    "rtl/filter_bank.sv",
    "rtl/cluster_out.sv",
    "rtl/srs_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srs_stop_tb",
    "files": [
      "tb/srs_stop_tb_pkg.sv",
      "tb/srs_stop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=2",
      "+test=filter +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=starve +seed=6",
      "+test=stall +seed=7",
      "+test=bursts +seed=8",
      "+test=forward_heavy +seed=9",
      "+test=parity +seed=10",
      "+test=victims +seed=11 +limit=150000",
      "+test=pairs +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/srs_stop_tb_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}