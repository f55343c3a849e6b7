{
  "top": "benxi_epd",
  "files": [
    "rtl/epd_pkg.sv",
    "rtl/epd_sync.sv",
    "rtl/epd_clock_gate.sv",
    "rtl/epd_sram_sp.sv",
    "rtl/epd_sram_2p.sv",
    "rtl/epd_ingress.sv",
    "rtl/epd_scheduler.sv",
    "rtl/epd_lane_arbiter.sv",
    "rtl/epd_lane_position.sv",
    "rtl/epd_lane_program.sv",
    "rtl/epd_cmac_lane.sv",
    "rtl/epd_inv_array.sv",
    "rtl/epd_recip.sv",
    "rtl/epd_cavity.sv",
    "rtl/epd_exp2_table.sv",
    "rtl/epd_moment.sv",
    "rtl/epd_damping.sv",
    "rtl/epd_llr.sv",
    "rtl/epd_ring_node.sv",
    "rtl/epd_cfg_sync.sv",
    "rtl/benxi_epd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "benxi_epd_tb",
    "files": [
      "tb/epd_tb_ring_check.sv",
      "tb/epd_tb_stream_check.sv",
      "tb/benxi_epd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=bursts",
      "+test=backpressure",
      "+test=framing",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=numeric",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epd_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "rtl/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/macros/fakeram7_128x64.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/macros/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/benxi_epd_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_subcarrier",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
