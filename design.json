{
  "top": "rast_top",
  "files": [
    "rtl/common/rast_clock_gate.sv",
    "rtl/common/rast_reset_sync.sv",
    "rtl/common/rast_sync.sv",
    "rtl/tile/rast_rsqrt_table.sv",
    "rtl/tile/rast_lane_coverage.sv",
    "rtl/tile/rast_lane_delay.sv",
    "rtl/tile/rast_lane_gradient.sv",
    "rtl/tile/rast_lane_interp.sv",
    "rtl/tile/rast_lane_normalize.sv",
    "rtl/tile/rast_lane_offset.sv",
    "rtl/tile/rast_lane_product.sv",
    "rtl/tile/rast_lane_rsqrt.sv",
    "rtl/tile/rast_lane_value.sv",
    "rtl/tile/rast_tile.sv",
    "rtl/top/rast_apb_regs.sv",
    "rtl/top/rast_broadcast.sv",
    "rtl/top/rast_cdc.sv",
    "rtl/top/rast_collector.sv",
    "rtl/top/rast_credit.sv",
    "rtl/top/rast_divider_recip.sv",
    "rtl/top/rast_divider_span.sv",
    "rtl/top/rast_issue.sv",
    "rtl/top/rast_setup.sv",
    "rtl/top/rast_traverser.sv",
    "rtl/top/rast_tri_queue.sv",
    "rtl/top/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_top_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.v",
      "tb/rast_top_tb_apb.sv",
      "tb/rast_top_tb_blend.sv",
      "tb/rast_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clip_hulls",
      "+test=latency",
      "+test=credits",
      "+test=apb",
      "+test=clip",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=sweep_core",
      "+test=sweep_apb",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [
    "rast_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/rast_top.sdc"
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
