// ---------------------------------------------------------------------------
// rast_lane_delay.sv  Side-band delay line on the stage clocks
// ---------------------------------------------------------------------------

module rast_lane_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic [DEPTH-1:0] stage_clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] chain [DEPTH+1];

  assign chain[0] = data_in;

  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic [WIDTH-1:0] held;

    always_ff @(posedge stage_clk[i]) begin
      held <= chain[i];
    end

    assign chain[i+1] = held;
  end

  assign data_out = chain[DEPTH];

endmodule
