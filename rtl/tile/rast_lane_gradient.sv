// ---------------------------------------------------------------------------
// rast_lane_gradient.sv  Analytic gradient of f at the lane pixel
// ---------------------------------------------------------------------------

module rast_lane_gradient (
  input  logic               clk_s2,
  input  logic               clk_s3,
  input  logic               clk_s4,
  input  logic               clk_s5,
  input  logic               clk_s6,
  input  logic               clk_s7,
  input  logic               clk_s8,

  input  logic [27:0]        k_step_x,
  input  logic [27:0]        k_step_y,
  input  logic [27:0]        l_step_x,
  input  logic [27:0]        l_step_y,
  input  logic [27:0]        m_step_x,
  input  logic [27:0]        m_step_y,

  input  logic signed [23:0] k,
  input  logic signed [23:0] l_factor,
  input  logic signed [23:0] m_factor,
  input  logic               kind,
  input  logic        [26:0] square,

  output logic        [34:0] gradient_x_magnitude,
  output logic        [34:0] gradient_y_magnitude
);

  logic signed [27:0] k_step_x_s2;
  logic signed [27:0] k_step_y_s2;
  logic signed [27:0] k_step_x_s3;
  logic signed [27:0] k_step_y_s3;
  logic signed [27:0] k_step_x_s4;
  logic signed [27:0] k_step_y_s4;
  logic signed [23:0] k_s3;
  logic signed [23:0] k_s4;
  logic               kind_s3;
  logic               kind_s4;

  logic signed [31:0] l_term_x;
  logic signed [31:0] m_term_x;
  logic signed [31:0] l_term_y;
  logic signed [31:0] m_term_y;

  logic signed [28:0] triple_square;
  logic signed [28:0] double_k;
  logic signed [28:0] factor;
  logic signed [28:0] factor_s5;
  logic signed [32:0] cross_x_s5;
  logic signed [32:0] cross_y_s5;
  logic signed [32:0] cross_x_s6;
  logic signed [32:0] cross_y_s6;
  logic signed [32:0] cross_x_s7;
  logic signed [32:0] cross_y_s7;
  logic signed [35:0] slope_x;
  logic signed [35:0] slope_y;
  logic signed [36:0] gradient_x;
  logic signed [36:0] gradient_y;
  logic signed [36:0] gradient_x_negated;
  logic signed [36:0] gradient_y_negated;

  // Steps
  always_ff @(posedge clk_s2) begin
    k_step_x_s2 <= k_step_x;
    k_step_y_s2 <= k_step_y;
  end

  always_ff @(posedge clk_s3) begin
    k_step_x_s3 <= k_step_x_s2;
    k_step_y_s3 <= k_step_y_s2;
    k_s3        <= k;
    kind_s3     <= kind;
  end

  always_ff @(posedge clk_s4) begin
    k_step_x_s4 <= k_step_x_s3;
    k_step_y_s4 <= k_step_y_s3;
    k_s4        <= k_s3;
    kind_s4     <= kind_s3;
  end

  // l and m cross terms, with the steps recoded in stage 2
  rast_lane_product #(
    .A_WIDTH   (24),
    .B_WIDTH   (28),
    .PARTS     (3),
    .CODED     (1'b1),
    .SHIFT     (20),
    .OUT_WIDTH (32)
  ) u_l_term_x (
    .clk_code    (clk_s2),
    .clk_partial (clk_s3),
    .clk_sum     (clk_s4),
    .a           (l_factor),
    .b           (m_step_x),
    .product     (l_term_x)
  );

  rast_lane_product #(
    .A_WIDTH   (24),
    .B_WIDTH   (28),
    .PARTS     (3),
    .CODED     (1'b1),
    .SHIFT     (20),
    .OUT_WIDTH (32)
  ) u_m_term_x (
    .clk_code    (clk_s2),
    .clk_partial (clk_s3),
    .clk_sum     (clk_s4),
    .a           (m_factor),
    .b           (l_step_x),
    .product     (m_term_x)
  );

  rast_lane_product #(
    .A_WIDTH   (24),
    .B_WIDTH   (28),
    .PARTS     (3),
    .CODED     (1'b1),
    .SHIFT     (20),
    .OUT_WIDTH (32)
  ) u_l_term_y (
    .clk_code    (clk_s2),
    .clk_partial (clk_s3),
    .clk_sum     (clk_s4),
    .a           (l_factor),
    .b           (m_step_y),
    .product     (l_term_y)
  );

  rast_lane_product #(
    .A_WIDTH   (24),
    .B_WIDTH   (28),
    .PARTS     (3),
    .CODED     (1'b1),
    .SHIFT     (20),
    .OUT_WIDTH (32)
  ) u_m_term_y (
    .clk_code    (clk_s2),
    .clk_partial (clk_s3),
    .clk_sum     (clk_s4),
    .a           (m_factor),
    .b           (l_step_y),
    .product     (m_term_y)
  );

  // Factor 3k^2 (cubic) or 2k (quadratic)
  assign triple_square = $signed({2'b00, square}) + $signed({1'b0, square, 1'b0});
  assign double_k      = 29'(k_s4) <<< 1;
  assign factor        = kind_s4 ? triple_square : double_k;

  always_ff @(posedge clk_s5) begin
    factor_s5  <= factor;
    cross_x_s5 <= l_term_x + m_term_x;
    cross_y_s5 <= l_term_y + m_term_y;
  end

  always_ff @(posedge clk_s6) begin
    cross_x_s6 <= cross_x_s5;
    cross_y_s6 <= cross_y_s5;
  end

  always_ff @(posedge clk_s7) begin
    cross_x_s7 <= cross_x_s6;
    cross_y_s7 <= cross_y_s6;
  end

  // Factor times the k steps, recoded in stage 5
  rast_lane_product #(
    .A_WIDTH   (29),
    .B_WIDTH   (28),
    .PARTS     (3),
    .CODED     (1'b1),
    .SHIFT     (20),
    .OUT_WIDTH (36)
  ) u_slope_x (
    .clk_code    (clk_s5),
    .clk_partial (clk_s6),
    .clk_sum     (clk_s7),
    .a           (factor_s5),
    .b           (k_step_x_s4),
    .product     (slope_x)
  );

  rast_lane_product #(
    .A_WIDTH   (29),
    .B_WIDTH   (28),
    .PARTS     (3),
    .CODED     (1'b1),
    .SHIFT     (20),
    .OUT_WIDTH (36)
  ) u_slope_y (
    .clk_code    (clk_s5),
    .clk_partial (clk_s6),
    .clk_sum     (clk_s7),
    .a           (factor_s5),
    .b           (k_step_y_s4),
    .product     (slope_y)
  );

  // Gradient magnitudes, both differences formed side by side
  assign gradient_x         = 37'(slope_x) - 37'(cross_x_s7);
  assign gradient_y         = 37'(slope_y) - 37'(cross_y_s7);
  assign gradient_x_negated = 37'(cross_x_s7) - 37'(slope_x);
  assign gradient_y_negated = 37'(cross_y_s7) - 37'(slope_y);

  always_ff @(posedge clk_s8) begin
    gradient_x_magnitude <= gradient_x[36] ? gradient_x_negated[34:0] : gradient_x[34:0];
    gradient_y_magnitude <= gradient_y[36] ? gradient_y_negated[34:0] : gradient_y[34:0];
  end

endmodule
