{
  "top": "sora_btag",
  "files": [
    "rtl/btag_clk_gate.sv",
    "rtl/btag_sync.sv",
    "rtl/btag_rst_sync.sv",
    "rtl/btag_bus_pipe.sv",
    "rtl/btag_cfg_ring.sv",
    "rtl/btag_trk_buf.sv",
    "rtl/btag_state_mem.sv",
    "rtl/btag_trk_in.sv",
    "rtl/btag_seq.sv",
    "rtl/btag_input_unit.sv",
    "rtl/btag_recur_unit.sv",
    "rtl/btag_gate_unit.sv",
    "rtl/btag_head.sv",
    "rtl/sora_btag.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sora_btag_tb",
    "files": [
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/sora_btag_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=extremes",
      "+test=framing",
      "+test=load_edge",
      "+test=empty_jet",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=flag_guard +flag_delay_ns=2.0",
      "+test=flag_reset +flag_delay_ns=2.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btag_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sora_btag_func.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
