{
  "top": "rast_tile",
  "files": [
    "rtl/common/rast_clock_gate.sv",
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
    "rtl/tile/rast_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rast_tile_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.v",
      "tb/rast_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 20,
    "plusargs": [
      ""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/rast_tile.sdc"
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
