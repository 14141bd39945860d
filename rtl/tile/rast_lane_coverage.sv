// ---------------------------------------------------------------------------
// rast_lane_coverage.sv  Distance to the curve and pixel coverage
// ---------------------------------------------------------------------------

module rast_lane_coverage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_s14,
  input  logic        clk_s15,
  input  logic        clk_s16,

  input  logic [16:0] value_norm,
  input  logic [16:0] rsqrt,
  input  logic        scaled,

  input  logic        live_s16,
  input  logic [7:0]  half_width_s16,
  input  logic        zero_gradient_s16,

  output logic [7:0]  px_cov
);

  logic        [16:0] distance_raw;
  logic               scaled_s15;
  logic               scaled_s16;
  logic        [16:0] distance;
  logic        [11:0] width;
  logic signed [18:0] margin;
  logic signed [18:0] margin_less;
  logic signed [18:0] margin_upper;
  logic signed [18:0] margin_full;
  logic        [7:0]  coverage;
  logic               visible;

  // |f'| * rsqrt, floored by 2^17, with |f'| recoded in stage 14
  rast_lane_product #(
    .A_WIDTH   (17),
    .A_SIGNED  (1'b0),
    .B_WIDTH   (17),
    .B_SIGNED  (1'b0),
    .PARTS     (3),
    .CODED     (1'b1),
    .SHIFT     (17),
    .OUT_WIDTH (17)
  ) u_distance (
    .clk_code    (clk_s14),
    .clk_partial (clk_s15),
    .clk_sum     (clk_s16),
    .a           (rsqrt),
    .b           (value_norm),
    .product     (distance_raw)
  );

  always_ff @(posedge clk_s15) begin
    scaled_s15 <= scaled;
  end

  always_ff @(posedge clk_s16) begin
    scaled_s16 <= scaled_s15;
  end

  // The distance is not limited to 65535 here because any distance past
  // the reach already clamps the coverage to zero.
  assign distance = scaled_s16 ? distance_raw : {1'b0, distance_raw[16:1]};

  // Clamp of c = 16 * half_width + 128 - distance to [0, 256], then
  // 255 * c / 256 rounded, which is c for c up to 128 and c - 1 above.
  // The four comparisons come from parallel differences.
  assign width        = {half_width_s16, 4'h0};
  assign margin       = $signed({7'b0, width}) + 19'sd128 - $signed({2'b0, distance});
  assign margin_less  = $signed({7'b0, width}) + 19'sd127 - $signed({2'b0, distance});
  assign margin_upper = $signed({7'b0, width}) - 19'sd1 - $signed({2'b0, distance});
  assign margin_full  = $signed({7'b0, width}) - 19'sd129 - $signed({2'b0, distance});

  always_comb begin
    if (margin[18])
      coverage = 8'h00;
    else if (!margin_full[18])
      coverage = 8'hff;
    else if (!margin_upper[18])
      coverage = margin_less[7:0];
    else
      coverage = margin[7:0];
  end

  // Output register, never gated
  assign visible = rst_n & live_s16 & ~zero_gradient_s16;

  always_ff @(posedge clk) begin
    px_cov <= visible ? coverage : 8'h00;
  end

endmodule
