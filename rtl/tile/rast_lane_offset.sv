// ---------------------------------------------------------------------------
// rast_lane_offset.sv  Strap-gated terms of a step multiple
// ---------------------------------------------------------------------------

module rast_lane_offset #(
  parameter int WIDTH = 24
) (
  input  logic signed [WIDTH-1:0] step,
  input  logic        [1:0]       select,
  output logic signed [WIDTH+1:0] single_term,
  output logic signed [WIDTH+1:0] double_term
);

  // The multiple select * step is left as two terms, so that it joins the
  // sum after it without an adder of its own for the triple.
  assign single_term = select[0] ? (WIDTH+2)'(step) : '0;
  assign double_term = select[1] ? (WIDTH+2)'(step) <<< 1 : '0;

endmodule
