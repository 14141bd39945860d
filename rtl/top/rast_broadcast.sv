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

  // The low four bits of each edge step are zero from the issue unit. They
  // get no register and are tied at the tile pins, since a flop that holds a
  // constant only adds a scan cell and a broadcast copy.
  function automatic logic [504:0] tied_bits();
    logic [504:0] mask;
    mask = '0;
    for (int j = 0; j < 3; j++) begin
      mask[240 + 80*j + 36 +: 4] = 4'hF;
      mask[240 + 80*j + 58 +: 4] = 4'hF;
    end
    return mask;
  endfunction

  localparam logic [504:0] TIED = tied_bits();

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 505; i++)
      if (!TIED[i])
        data_q[i] <= issue_data[i];
  end

  assign bc_valid   = valid_q;
  assign bc_data    = data_q & ~TIED;
  assign tile_rst_n = tile_rst_n_q;

endmodule
