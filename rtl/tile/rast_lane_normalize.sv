// ---------------------------------------------------------------------------
// rast_lane_normalize.sv  Common block shift of f and the gradient
// ---------------------------------------------------------------------------

module rast_lane_normalize (
  input  logic        clk_s9,
  input  logic        clk_s10,
  input  logic        clk_s11,

  input  logic [34:0] gradient_x_magnitude,
  input  logic [34:0] gradient_y_magnitude,
  input  logic [29:0] value_magnitude,

  output logic [10:0] gradient_x_norm,
  output logic [10:0] gradient_y_norm,
  output logic [16:0] value_norm,
  output logic        zero_gradient
);

  // Magnitudes are padded by 9 zero bits, so every right shift of
  // (bit length - 1) also covers the left shifts of up to 9 places.
  localparam int PAD = 9;

  // A negative f saturates to -2^17, but every |f'| from 2^17 - 1 up gives
  // zero coverage, so one limit serves both signs and the sign is dropped.
  localparam logic [16:0] VALUE_LIMIT = 17'h1_ffff;

  logic [34:0] gradient_x_s9;
  logic [34:0] gradient_y_s9;
  logic [29:0] value_s9;
  logic        zero_s9;
  logic        zero_s10;

  logic [34:0] combined;
  logic [5:0]  msb_index;
  logic [5:0]  shift_s9;

  logic [43:0] x_padded;
  logic [43:0] y_padded;
  logic [38:0] value_padded;
  logic [44:0] x_shifted;
  logic [44:0] y_shifted;
  logic [39:0] value_shifted;
  logic [43:0] sticky_mask;

  logic [9:0]  x_quotient;
  logic [9:0]  y_quotient;
  logic [16:0] value_quotient;
  logic        x_guard;
  logic        y_guard;
  logic        value_guard;
  logic        x_sticky;
  logic        y_sticky;
  logic        value_sticky;
  logic        value_overflow;

  logic        x_up;
  logic        y_up;
  logic        value_up;
  logic [17:0] value_rounded;

  // Leading one of max(|gx|, |gy|)
  assign combined = gradient_x_magnitude | gradient_y_magnitude;

  always_comb begin
    msb_index = '0;
    for (int i = 0; i < 35; i++) begin
      if (combined[i]) begin
        msb_index = 6'(i);
      end
    end
  end

  always_ff @(posedge clk_s9) begin
    gradient_x_s9 <= gradient_x_magnitude;
    gradient_y_s9 <= gradient_y_magnitude;
    value_s9      <= value_magnitude;
    zero_s9       <= ~|combined;
    shift_s9      <= msb_index;
  end

  // Shift with guard bit and sticky bit
  assign x_padded     = {gradient_x_s9, {PAD{1'b0}}};
  assign y_padded     = {gradient_y_s9, {PAD{1'b0}}};
  assign value_padded = {value_s9, {PAD{1'b0}}};

  assign x_shifted     = {x_padded, 1'b0} >> shift_s9;
  assign y_shifted     = {y_padded, 1'b0} >> shift_s9;
  assign value_shifted = {value_padded, 1'b0} >> shift_s9;
  assign sticky_mask   = ((44'd1 << shift_s9) - 44'd1) >> 1;

  always_ff @(posedge clk_s10) begin
    x_quotient     <= x_shifted[10:1];
    y_quotient     <= y_shifted[10:1];
    value_quotient <= value_shifted[17:1];
    value_overflow <= |value_shifted[39:18];
    x_guard        <= x_shifted[0];
    y_guard        <= y_shifted[0];
    value_guard    <= value_shifted[0];
    x_sticky       <= |(x_padded & sticky_mask);
    y_sticky       <= |(y_padded & sticky_mask);
    value_sticky   <= |(value_padded & sticky_mask[38:0]);
    zero_s10       <= zero_s9;
  end

  // Round to nearest even, saturate f to 18 bits
  assign x_up     = x_guard & (x_sticky | x_quotient[0]);
  assign y_up     = y_guard & (y_sticky | y_quotient[0]);
  assign value_up = value_guard & (value_sticky | value_quotient[0]);

  assign value_rounded = {1'b0, value_quotient} + 18'(value_up);

  always_ff @(posedge clk_s11) begin
    gradient_x_norm <= {1'b0, x_quotient} + 11'(x_up);
    gradient_y_norm <= {1'b0, y_quotient} + 11'(y_up);
    value_norm      <= (value_overflow || value_rounded[17]) ? VALUE_LIMIT : value_rounded[16:0];
    zero_gradient   <= zero_s10;
  end

endmodule
