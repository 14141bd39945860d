// ---------------------------------------------------------------------------
// rast_divider_recip.sv  Area reciprocal, four quotient bits per cycle
// ---------------------------------------------------------------------------

module rast_divider_recip (
  input  logic        clk,
  input  logic        enable,
  input  logic        load,
  input  logic [34:0] divisor,
  output logic [31:0] quotient
);

  logic [34:0] divisor_q;
  logic [34:0] remainder_q;
  logic [27:0] quotient_q;
  logic [34:0] remainder_mid;
  logic [34:0] remainder_next;
  logic [1:0]  digit_high;
  logic [1:0]  digit_low;

  // Radix-4 step, all dividend bits are ones
  function automatic logic [36:0] radix4_step(input logic [34:0] remainder, input logic [34:0] d);
    logic signed [38:0] shifted;
    logic signed [38:0] minus_one;
    logic signed [38:0] minus_two;
    logic signed [38:0] minus_three;
    logic        [1:0]  digit;
    logic        [34:0] result;

    shifted     = {2'b00, remainder, 2'b11};
    minus_one   = shifted - {4'b0000, d};
    minus_two   = shifted - {3'b000, d, 1'b0};
    minus_three = shifted - {4'b0000, d} - {3'b000, d, 1'b0};

    if (!minus_three[38]) begin
      digit  = 2'd3;
      result = minus_three[34:0];
    end else if (!minus_two[38]) begin
      digit  = 2'd2;
      result = minus_two[34:0];
    end else if (!minus_one[38]) begin
      digit  = 2'd1;
      result = minus_one[34:0];
    end else begin
      digit  = 2'd0;
      result = shifted[34:0];
    end

    return {digit, result};
  endfunction

  assign {digit_high, remainder_mid} = radix4_step(remainder_q, divisor_q);
  assign {digit_low, remainder_next} = radix4_step(remainder_mid, divisor_q);

  assign quotient = {quotient_q, digit_high, digit_low};

  // The first 34 dividend bits are below the normalized divisor
  always_ff @(posedge clk) begin
    if (enable) begin
      if (load) begin
        divisor_q   <= divisor;
        remainder_q <= {1'b0, {34{1'b1}}};
        quotient_q  <= '0;
      end else begin
        remainder_q <= remainder_next;
        quotient_q  <= quotient[27:0];
      end
    end
  end

endmodule
