{
  "top": "swr_top",
  "files": [
    "rtl/swr_pkg.sv",
    "rtl/swr_sram_2p.sv",
    "rtl/swr_sram_1p.sv",
    "rtl/swr_clock_gate.sv",
    "rtl/swr_synchroniser.sv",
    "rtl/swr_reset_synchroniser.sv",
    "rtl/swr_rx_port.sv",
    "rtl/swr_routing_table.sv",
    "rtl/swr_input_buffer.sv",
    "rtl/swr_output_port.sv",
    "rtl/swr_port_group.sv",
    "rtl/swr_request_age.sv",
    "rtl/swr_output_arbiter.sv",
    "rtl/swr_crossbar_plane.sv",
    "rtl/swr_ahb_slave.sv",
    "rtl/swr_registers.sv",
    "rtl/swr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swr_tb",
    "files": [
      "tb/swr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=credit",
      "+test=deadlock",
      "+test=arbitration",
      "+test=link",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=registers",
      "+test=cut"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/swr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "swr_port_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swr_top/config.mk",
    "sdc": [
      "constraints/swr_top.func.sdc"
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