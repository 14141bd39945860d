// ---------------------------------------------------------------------------
// rast_reset_sync.sv  Two-flop synchronizer for an active-low reset
// ---------------------------------------------------------------------------

module rast_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  // Plain flops without reset, because no ASAP7 scan flop has an
  // asynchronous one. Assertion and release both take two clock edges.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= raw_rst_n;
    sync_q <= meta_q;
  end

  assign rst_n = sync_q;

endmodule
