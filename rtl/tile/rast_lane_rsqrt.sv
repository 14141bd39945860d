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
  logic [18:0] fraction_extended;
  logic [8:0]  fraction_negative;
  logic [8:0]  fraction_single;
  logic [8:0]  fraction_double;
  logic [16:0] start_s13;
  logic [9:0]  slope_s13;
  logic [11:0] row [9];
  logic [33:0] interpolated;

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

  // Radix-4 digits of the fraction, formed while the table is read
  assign fraction_extended = {2'b00, fraction, 1'b0};

  always_ff @(posedge clk_s13) begin
    start_s13  <= start;
    slope_s13  <= slope;
    scaled_s13 <= scaled_s12;
    for (int i = 0; i < 9; i++) begin
      fraction_negative[i] <= fraction_extended[2*i+2];
      fraction_single[i]   <= fraction_extended[2*i+1] ^ fraction_extended[2*i];
      fraction_double[i]   <= (fraction_extended[2*i+2] & ~fraction_extended[2*i+1] & ~fraction_extended[2*i])
                            | (~fraction_extended[2*i+2] & fraction_extended[2*i+1] & fraction_extended[2*i]);
    end
  end

  // Linear interpolation inside the segment. The rounded correction is
  // folded into one sum: s - ((p + 2^15) >> 16) = (s * 2^16 + 2^15 - 1 - p) >> 16.
  for (genvar i = 0; i < 9; i++) begin : g_row
    assign row[i] = (fraction_single[i] ? {2'b00, slope_s13}
                  :  fraction_double[i] ? {1'b0, slope_s13, 1'b0}
                  :  12'h000) ^ {12{fraction_negative[i]}};
  end

  always_comb begin
    interpolated = {1'b0, start_s13, 16'h7fff};
    for (int i = 0; i < 9; i++) begin
      interpolated = interpolated - (34'($signed(row[i])) << (2*i)) - (34'(fraction_negative[i]) << (2*i));
    end
  end

  always_ff @(posedge clk_s14) begin
    rsqrt  <= interpolated[32:16];
    scaled <= scaled_s13;
  end

endmodule
