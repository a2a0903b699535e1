{
  "top": "marinera",
  "files": [
    "rtl/mpp_sync.sv",
    "rtl/mpp_reset_sync.sv",
    "rtl/mpp_clock_gate.sv",
    "rtl/mpp_sram_256x128.sv",
    "rtl/mpp_lane_buffer.sv",
    "rtl/mpp_hash.sv",
    "rtl/mpp_splitter.sv",
    "rtl/mpp_tag_table.sv",
    "rtl/mpp_scoreboard.sv",
    "rtl/mpp_chreq.sv",
    "rtl/mpp_lane_rx.sv",
    "rtl/mpp_lane_drain.sv",
    "rtl/mpp_bank_ctrl.sv",
    "rtl/mpp_reasm_bank.sv",
    "rtl/mpp_response.sv",
    "rtl/mpp_ahb.sv",
    "rtl/mpp_regs.sv",
    "rtl/marinera.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "rx_clk0",  "period_ns": 0.888, "target_ns": 0.888},
    {"port": "rx_clk1",  "period_ns": 0.888, "target_ns": 0.888},
    {"port": "rx_clk2",  "period_ns": 0.888, "target_ns": 0.888},
    {"port": "rx_clk3",  "period_ns": 0.888, "target_ns": 0.888},
    {"port": "hclk",     "period_ns": 2.5,   "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "marinera_tb",
    "files": ["tb/marinera_tb_pkg.sv", "tb/marinera_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=linear",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=errors",
      "+test=saturate",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mpp_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Adaptive Address Mapping for Load Balancing in System on Chip, Jeju National University, 2024, section 4.2"]}
}
