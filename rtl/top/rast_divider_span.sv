// ---------------------------------------------------------------------------
// rast_divider_span.sv  Pipelined span bound divider for a group of lines
// ---------------------------------------------------------------------------

module rast_divider_span #(
  parameter int          LINES     = 2,
  parameter int          SIDE_BITS = 1,
  parameter logic [10:0] BREAKS    = 11'b01001001000
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        valid_in,
  input  logic [15:0]                 divisor,
  input  logic [LINES-1:0][15:0]      remainder,
  input  logic [LINES-1:0][9:0]       dividend,
  input  logic [SIDE_BITS-1:0]        side_in,
  output logic                        valid_out,
  output logic [LINES-1:0][9:0]       quotient,
  output logic [SIDE_BITS-1:0]        side_out
);

  // Point k lies before restoring step k; BREAKS[k] puts a register there.
  // The dividend bits shift out at the top as the quotient bits shift in.
  for (genvar k = 0; k <= 10; k++) begin : g_point
    logic                   valid_before;
    logic [15:0]            divisor_before;
    logic [LINES-1:0][15:0] remainder_before;
    logic [LINES-1:0][9:0]  bits_before;
    logic [SIDE_BITS-1:0]   side_before;
    logic                   valid_after;
    logic [15:0]            divisor_after;
    logic [LINES-1:0][15:0] remainder_after;
    logic [LINES-1:0][9:0]  bits_after;
    logic [SIDE_BITS-1:0]   side_after;

    if (k == 0) begin : g_first
      assign valid_before     = valid_in;
      assign divisor_before   = divisor;
      assign remainder_before = remainder;
      assign bits_before      = dividend;
      assign side_before      = side_in;
    end else begin : g_next
      assign valid_before   = g_point[k-1].valid_after;
      assign divisor_before = g_point[k-1].divisor_after;
      assign side_before    = g_point[k-1].side_after;

      for (genvar line = 0; line < LINES; line++) begin : g_line
        logic [16:0] shifted;
        logic [17:0] difference;

        assign shifted    = {g_point[k-1].remainder_after[line], g_point[k-1].bits_after[line][9]};
        assign difference = {1'b0, shifted} - {2'b00, g_point[k-1].divisor_after};

        assign remainder_before[line] = difference[17] ? shifted[15:0] : difference[15:0];
        assign bits_before[line]      = {g_point[k-1].bits_after[line][8:0], ~difference[17]};
      end
    end

    if (BREAKS[k]) begin : g_register
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_after <= 1'b0;
        end else begin
          valid_after <= valid_before;
        end
      end

      always_ff @(posedge clk) begin
        divisor_after   <= divisor_before;
        remainder_after <= remainder_before;
        bits_after      <= bits_before;
        side_after      <= side_before;
      end
    end else begin : g_wire
      assign valid_after     = valid_before;
      assign divisor_after   = divisor_before;
      assign remainder_after = remainder_before;
      assign bits_after      = bits_before;
      assign side_after      = side_before;
    end
  end

  assign valid_out = g_point[10].valid_after;
  assign quotient  = g_point[10].bits_after;
  assign side_out  = g_point[10].side_after;

endmodule
