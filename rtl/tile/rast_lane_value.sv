// ---------------------------------------------------------------------------
// rast_lane_value.sv  Magnitude of the implicit function value f
// ---------------------------------------------------------------------------

module rast_lane_value (
  input  logic               clk_s3,
  input  logic               clk_s4,
  input  logic               clk_s5,
  input  logic               clk_s6,
  input  logic               clk_s7,
  input  logic               clk_s8,

  input  logic signed [23:0] k,
  input  logic signed [23:0] l,
  input  logic signed [23:0] k_factor,
  input  logic signed [23:0] m_factor,

  output logic        [26:0] square,
  output logic        [29:0] value_magnitude
);

  logic signed [23:0] k_factor_s3;
  logic signed [27:0] lm_product;
  logic signed [27:0] lm_product_s5;
  logic signed [27:0] lm_product_s6;
  logic signed [30:0] cube;
  logic signed [30:0] value;
  logic signed [30:0] value_s7;

  // k^2 and l*m
  rast_lane_product #(
    .A_WIDTH   (24),
    .B_WIDTH   (24),
    .PARTS     (3),
    .SHIFT     (20),
    .OUT_WIDTH (27)
  ) u_square (
    .clk_code    (clk_s3),
    .clk_partial (clk_s3),
    .clk_sum     (clk_s4),
    .a           (k),
    .b           (k),
    .product     (square)
  );

  rast_lane_product #(
    .A_WIDTH   (24),
    .B_WIDTH   (24),
    .PARTS     (3),
    .SHIFT     (20),
    .OUT_WIDTH (28)
  ) u_cross (
    .clk_code    (clk_s3),
    .clk_partial (clk_s3),
    .clk_sum     (clk_s4),
    .a           (l),
    .b           (m_factor),
    .product     (lm_product)
  );

  always_ff @(posedge clk_s3) begin
    k_factor_s3 <= k_factor;
  end

  // k^3, with k recoded in stage 4
  rast_lane_product #(
    .A_WIDTH   (27),
    .A_SIGNED  (1'b0),
    .B_WIDTH   (24),
    .PARTS     (3),
    .CODED     (1'b1),
    .SHIFT     (20),
    .OUT_WIDTH (31)
  ) u_cube (
    .clk_code    (clk_s4),
    .clk_partial (clk_s5),
    .clk_sum     (clk_s6),
    .a           (square),
    .b           (k_factor_s3),
    .product     (cube)
  );

  always_ff @(posedge clk_s5) begin
    lm_product_s5 <= lm_product;
  end

  always_ff @(posedge clk_s6) begin
    lm_product_s6 <= lm_product_s5;
  end

  // f and its magnitude
  assign value = cube - 31'(lm_product_s6);

  always_ff @(posedge clk_s7) begin
    value_s7 <= value;
  end

  always_ff @(posedge clk_s8) begin
    value_magnitude <= value_s7[30] ? 30'(-value_s7) : value_s7[29:0];
  end

endmodule
