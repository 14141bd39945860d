// ---------------------------------------------------------------------------
// rast_lane_rsqrt.sv  Reciprocal square root of the gradient length
// ---------------------------------------------------------------------------

module rast_lane_rsqrt (
  input  logic        clk_s12,
  input  logic        clk_s13,
  input  logic        clk_s14,

  input  logic [10:0] gradient_x_norm,
  input  logic [10:0] gradient_y_norm,

  output logic [16:0] rsqrt,
  output logic        scaled
);

  logic [21:0] length_square;
  logic [21:0] length_square_s12;
  logic        scaled_s12;
  logic        scaled_s13;
  logic [21:0] normalized;
  logic        upper;
  logic [5:0]  index;
  logic [15:0] fraction;
  logic [16:0] start;
  logic [9:0]  slope;
  logic [15:0] fraction_s13;
  logic [16:0] start_s13;
  logic [9:0]  slope_s13;
  logic [25:0] correction;

  // gx^2 + gy^2, in [2^18, 2^21]
  assign length_square = gradient_x_norm * gradient_x_norm + gradient_y_norm * gradient_y_norm;

  always_ff @(posedge clk_s12) begin
    length_square_s12 <= length_square;
  end

  // Even-exponent normalization to [2^20, 2^22)
  assign scaled_s12 = ~|length_square_s12[21:20];
  assign normalized = scaled_s12 ? {length_square_s12[19:0], 2'b00} : length_square_s12;
  assign upper      = normalized[21];
  assign index      = upper ? {1'b1, normalized[20:16]} : {1'b0, normalized[19:15]};
  assign fraction   = upper ? normalized[15:0] : {normalized[14:0], 1'b0};

  rast_rsqrt_table u_table (
    .index (index),
    .start (start),
    .slope (slope)
  );

  always_ff @(posedge clk_s13) begin
    start_s13    <= start;
    slope_s13    <= slope;
    fraction_s13 <= fraction;
    scaled_s13   <= scaled_s12;
  end

  // Linear interpolation inside the segment
  assign correction = (slope_s13 * fraction_s13 + 26'h8000) >> 16;

  always_ff @(posedge clk_s14) begin
    rsqrt  <= start_s13 - correction[16:0];
    scaled <= scaled_s13;
  end

endmodule
