// ---------------------------------------------------------------------------
// rast_lane_offset.sv  Strap-selected multiple of a step
// ---------------------------------------------------------------------------

module rast_lane_offset #(
  parameter int WIDTH = 24
) (
  input  logic signed [WIDTH-1:0] step,
  input  logic        [1:0]       select,
  output logic signed [WIDTH+1:0] multiple
);

  logic signed [WIDTH+1:0] single;
  logic signed [WIDTH+1:0] double;
  logic signed [WIDTH+1:0] triple;

  assign single = (WIDTH+2)'(step);
  assign double = single <<< 1;
  assign triple = single + double;

  always_comb begin
    case (select)
      2'd0:    multiple = '0;
      2'd1:    multiple = single;
      2'd2:    multiple = double;
      default: multiple = triple;
    endcase
  end

endmodule
