// ---------------------------------------------------------------------------
// rast_lane_coverage.sv  Distance to the curve and pixel coverage
// ---------------------------------------------------------------------------

module rast_lane_coverage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_s15,
  input  logic        clk_s16,

  input  logic [16:0] value_norm,
  input  logic [16:0] rsqrt,
  input  logic        scaled,

  input  logic        valid_s16,
  input  logic [7:0]  half_width_s16,
  input  logic        inside_s16,
  input  logic        zero_gradient_s16,

  output logic [7:0]  px_cov
);

  logic        [16:0] distance_raw;
  logic               scaled_s15;
  logic               scaled_s16;
  logic        [16:0] distance;
  logic        [12:0] reach;
  logic signed [17:0] margin;
  logic        [8:0]  clamped;
  logic        [16:0] weighted;
  logic        [7:0]  coverage;
  logic               visible;

  // |f'| * rsqrt, floored by 2^17
  rast_lane_product #(
    .A_WIDTH   (17),
    .A_SIGNED  (1'b0),
    .B_WIDTH   (17),
    .B_SIGNED  (1'b0),
    .LOW_WIDTH (9),
    .SHIFT     (17),
    .OUT_WIDTH (17)
  ) u_distance (
    .clk_partial (clk_s15),
    .clk_sum     (clk_s16),
    .a           (value_norm),
    .b           (rsqrt),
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
  assign reach    = {1'b0, half_width_s16, 4'h0} + 13'd128;
  assign margin   = $signed({5'b0, reach}) - $signed({1'b0, distance});

  always_comb begin
    if (margin < 0)
      clamped = '0;
    else if (margin > 18'sd256)
      clamped = 9'd256;
    else
      clamped = margin[8:0];
  end

  // 255 * c / 256, rounded
  assign weighted = ({clamped, 8'h00} - {8'h00, clamped} + 17'd128);
  assign coverage = weighted[15:8];

  // Output register, never gated
  assign visible = rst_n & valid_s16 & inside_s16 & ~zero_gradient_s16;

  always_ff @(posedge clk) begin
    px_cov <= visible ? coverage : 8'h00;
  end

endmodule
