// ---------------------------------------------------------------------------
// rast_broadcast.sv  Broadcast register stage to the tiles
// ---------------------------------------------------------------------------

module rast_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [504:0] issue_data,

  output logic         bc_valid,
  output logic [504:0] bc_data,
  output logic         tile_rst_n
);

  logic         valid_q;
  logic         tile_rst_n_q;
  logic [504:0] data_q;
  logic         data_clk;

  // Control bits, never gated
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= issue_valid;
  end

  always_ff @(posedge clk) begin
    tile_rst_n_q <= rst_n;
  end

  // Data bits
  rast_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= issue_data;
  end

  assign bc_valid   = valid_q;
  assign bc_data    = data_q;
  assign tile_rst_n = tile_rst_n_q;

endmodule
