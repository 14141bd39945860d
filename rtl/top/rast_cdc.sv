// ---------------------------------------------------------------------------
// rast_cdc.sv  Reset synchronizers and clk/pclk handshakes
// ---------------------------------------------------------------------------

module rast_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  output logic        core_rst_n,
  output logic        core_rst_n_early,
  output logic        apb_rst_n,
  output logic        apb_rst_n_early,
  output logic        core_in_reset,

  input  logic [48:0] config_word,
  input  logic        config_send,
  output logic        config_busy,

  output logic        config_valid,
  output logic        config_enable,
  output logic [11:0] clip_x_min,
  output logic [11:0] clip_x_max,
  output logic [11:0] clip_y_min,
  output logic [11:0] clip_y_max,

  input  logic        snapshot_request,
  output logic        snapshot_done,
  output logic [70:0] snapshot_data,

  input  logic        tri_accepted,
  input  logic        stamp_issued,
  input  logic [5:0]  credit_count,
  input  logic        credit_error
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_rst_n_sync;
  logic core_rst_n_q;
  logic apb_rst_n_sync;
  logic apb_rst_n_q;
  logic core_rst_n_pclk;
  logic apb_rst_n_clk;

  rast_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n_sync)
  );

  rast_reset_sync u_apb_reset (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .rst_n     (apb_rst_n_sync)
  );

  // The port registers (tri_ready, cov_valid, PREADY) are reset from the
  // synchronizer output and the rest of each domain one edge later, so a
  // port is already idle in the first cycle of its domain's reset.
  always_ff @(posedge clk) begin
    core_rst_n_q <= core_rst_n_sync;
  end

  always_ff @(posedge pclk) begin
    apb_rst_n_q <= apb_rst_n_sync;
  end

  assign core_rst_n       = core_rst_n_q;
  assign core_rst_n_early = core_rst_n_sync;
  assign apb_rst_n        = apb_rst_n_q;
  assign apb_rst_n_early  = apb_rst_n_sync;

  // Each domain sees the other's reset as that domain applies it, not as
  // the pin, so the view begins after the reset has taken effect there
  // and ends after it has ended there.
  rast_sync u_core_reset_pclk (
    .clk      (pclk),
    .async_in (core_rst_n_q),
    .sync_out (core_rst_n_pclk)
  );

  rast_sync u_apb_reset_clk (
    .clk      (clk),
    .async_in (apb_rst_n_q),
    .sync_out (apb_rst_n_clk)
  );

  assign core_in_reset = ~core_rst_n_pclk;

  // Each end of a handshake is cleared by either reset
  logic clear_pclk;
  logic clear_clk;

  assign clear_pclk = ~apb_rst_n | ~core_rst_n_pclk;
  assign clear_clk  = ~core_rst_n | ~apb_rst_n_clk;

  // Handshake flops seen from both domains
  logic config_req_q;
  logic config_ack_q;
  logic snapshot_req_q;
  logic snapshot_ack_q;

  // ==========================================================================
  // Configuration handshake, pclk end
  // ==========================================================================

  logic        config_pending_q;
  logic [48:0] config_hold_q;
  logic        config_ack_pclk;
  logic        config_launch;

  rast_sync u_config_ack_sync (
    .clk      (pclk),
    .async_in (config_ack_q),
    .sync_out (config_ack_pclk)
  );

  assign config_launch = config_pending_q & ~config_req_q & ~config_ack_pclk & ~clear_pclk;

  // A clear leaves the request pending, so the current configuration is
  // sent again once both domains are out of reset.
  always_ff @(posedge pclk) begin
    if (clear_pclk) begin
      config_req_q     <= 1'b0;
      config_pending_q <= 1'b1;
    end else begin
      if (config_launch)
        config_req_q <= 1'b1;
      else if (config_ack_pclk)
        config_req_q <= 1'b0;
      config_pending_q <= config_send | (config_pending_q & ~config_launch);
    end
  end

  always_ff @(posedge pclk) begin
    if (config_launch)
      config_hold_q <= config_word;
  end

  assign config_busy = config_pending_q | config_req_q | config_ack_pclk;

  // ==========================================================================
  // Configuration handshake, clk end
  // ==========================================================================

  logic        config_req_clk;
  logic        config_capture;
  logic        config_valid_q;
  logic [48:0] config_q;

  rast_sync u_config_req_sync (
    .clk      (clk),
    .async_in (config_req_q),
    .sync_out (config_req_clk)
  );

  assign config_capture = config_req_clk & ~config_ack_q & ~clear_clk;

  always_ff @(posedge clk) begin
    if (clear_clk) begin
      config_ack_q   <= 1'b0;
      config_valid_q <= 1'b0;
      config_q       <= {1'b0, 12'hFFF, 12'd0, 12'hFFF, 12'd0};
    end else begin
      config_ack_q <= config_req_clk;
      if (config_capture) begin
        config_valid_q <= 1'b1;
        config_q       <= config_hold_q;
      end
    end
  end

  assign config_valid  = config_valid_q;
  assign config_enable = config_q[48];
  assign clip_y_max    = config_q[47:36];
  assign clip_y_min    = config_q[35:24];
  assign clip_x_max    = config_q[23:12];
  assign clip_x_min    = config_q[11:0];

  // ==========================================================================
  // Core counters
  // ==========================================================================

  // Events are registered first, so the counters lag the ports by a cycle
  logic        tri_event_q;
  logic        stamp_event_q;
  logic [31:0] tri_count_q;
  logic [31:0] stamp_count_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tri_event_q   <= 1'b0;
      stamp_event_q <= 1'b0;
      tri_count_q   <= 32'd0;
      stamp_count_q <= 32'd0;
    end else begin
      tri_event_q   <= tri_accepted;
      stamp_event_q <= stamp_issued;
      if (tri_event_q)
        tri_count_q <= tri_count_q + 32'd1;
      if (stamp_event_q)
        stamp_count_q <= stamp_count_q + 32'd1;
    end
  end

  // ==========================================================================
  // Snapshot handshake, clk end
  // ==========================================================================

  logic        snapshot_req_clk;
  logic        snapshot_capture;
  logic [70:0] snapshot_hold_q;

  rast_sync u_snapshot_req_sync (
    .clk      (clk),
    .async_in (snapshot_req_q),
    .sync_out (snapshot_req_clk)
  );

  assign snapshot_capture = snapshot_req_clk & ~snapshot_ack_q & ~clear_clk;

  always_ff @(posedge clk) begin
    if (clear_clk)
      snapshot_ack_q <= 1'b0;
    else
      snapshot_ack_q <= snapshot_req_clk;
  end

  // Held without reset, so that a reset never changes it under a pclk read
  always_ff @(posedge clk) begin
    if (snapshot_capture)
      snapshot_hold_q <= {credit_error, credit_count, stamp_count_q, tri_count_q};
  end

  // ==========================================================================
  // Snapshot handshake, pclk end
  // ==========================================================================

  logic snapshot_ack_pclk;
  logic snapshot_launch;

  rast_sync u_snapshot_ack_sync (
    .clk      (pclk),
    .async_in (snapshot_ack_q),
    .sync_out (snapshot_ack_pclk)
  );

  assign snapshot_launch = snapshot_request & ~snapshot_req_q & ~snapshot_ack_pclk & ~clear_pclk;

  always_ff @(posedge pclk) begin
    if (clear_pclk)
      snapshot_req_q <= 1'b0;
    else if (snapshot_launch)
      snapshot_req_q <= 1'b1;
    else if (snapshot_ack_pclk)
      snapshot_req_q <= 1'b0;
  end

  assign snapshot_done = snapshot_req_q & snapshot_ack_pclk & ~clear_pclk;
  assign snapshot_data = snapshot_hold_q;

endmodule
