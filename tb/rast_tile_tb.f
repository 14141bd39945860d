rtl/common/rast_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_L.v
rtl/tile/rast_rsqrt_table.sv
rtl/tile/rast_lane_offset.sv
rtl/tile/rast_lane_interp.sv
rtl/tile/rast_lane_product.sv
rtl/tile/rast_lane_value.sv
rtl/tile/rast_lane_gradient.sv
rtl/tile/rast_lane_normalize.sv
rtl/tile/rast_lane_rsqrt.sv
rtl/tile/rast_lane_coverage.sv
rtl/tile/rast_lane_delay.sv
rtl/tile/rast_tile.sv
tb/rast_tile_tb.sv
