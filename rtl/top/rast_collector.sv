// ---------------------------------------------------------------------------
// rast_collector.sv  Stamp delay line and coverage word assembly
// ---------------------------------------------------------------------------

module rast_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_early,
  input  logic         scan_en,

  input  logic         stamp_valid,
  input  logic [9:0]   stamp_x,
  input  logic [9:0]   stamp_y,

  input  logic [127:0] lane_cov,

  output logic         cov_valid,
  output logic [147:0] cov_data
);

  // The stamp enters beside the broadcast register input (cycle 1) and
  // leaves the delay line in cycle 19, next to the tiles' px_cov.
  localparam int DELAY = 18;

  logic [DELAY:0] delay_valid;
  logic [19:0]    delay_stamp [DELAY:0];

  logic           gather_valid_q;
  logic [147:0]   gather_data_q;
  logic           gather_clk;
  logic           drive_valid_q;
  logic [147:0]   drive_data_q;
  logic           drive_clk;
  logic           out_load;
  logic           out_valid_q;
  logic [147:0]   out_data_q;

  // Stamp delay line
  assign delay_valid[0] = stamp_valid;
  assign delay_stamp[0] = {stamp_y, stamp_x};

  for (genvar stage = 1; stage <= DELAY; stage++) begin : gen_delay
    logic        valid_q;
    logic [19:0] stamp_q;
    logic        stage_clk;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= delay_valid[stage-1];
    end

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stamp_q <= delay_stamp[stage-1];
    end

    assign delay_valid[stage] = valid_q;
    assign delay_stamp[stage] = stamp_q;
  end

  // Gather register (cycle 20)
  always_ff @(posedge clk) begin
    if (!rst_n)
      gather_valid_q <= 1'b0;
    else
      gather_valid_q <= delay_valid[DELAY];
  end

  rast_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (delay_valid[DELAY]),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data_q <= {lane_cov, delay_stamp[DELAY]};
  end

  // Drive register (cycle 21)
  always_ff @(posedge clk) begin
    if (!rst_n)
      drive_valid_q <= 1'b0;
    else
      drive_valid_q <= gather_valid_q;
  end

  rast_clock_gate u_drive_gate (
    .clk         (clk),
    .enable      (gather_valid_q),
    .test_enable (scan_en),
    .gated_clk   (drive_clk)
  );

  always_ff @(posedge drive_clk) begin
    drive_data_q <= gather_data_q;
  end

  // Output register (cycle 22), ungated and zero in an empty slot
  assign out_load = drive_valid_q & rst_n_early;

  always_ff @(posedge clk) begin
    out_valid_q <= out_load;
    out_data_q  <= out_load ? drive_data_q : 148'd0;
  end

  assign cov_valid = out_valid_q;
  assign cov_data  = out_data_q;

endmodule
