// ---------------------------------------------------------------------------
// reset_x_tile_tb.sv  Tile netlist from unknown state through reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tile_tb;

  localparam real PERIOD       = 1.0;
  localparam int  CHECK_CYCLES = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   lane_id;
  logic         bc_valid;
  logic [504:0] bc_data;
  logic [7:0]   px_cov;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rast_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .lane_id  (lane_id),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (px_cov),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Every flop with reset logic, right after each edge of its reset
  reset_x_probes u_probes ();

  // Rising edges a quarter period into each cycle, so that the reset ends
  // between two edges.
  initial
    forever begin
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      #(PERIOD / 4);
    end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // With +unknown_data the data inputs stay unknown for the whole run and
  // bc_valid is unknown while the reset is asserted, as it is at the top
  // before the broadcast register has seen its own reset.
  bit  unknown_data;
  real reset_time;

  initial begin
    unknown_data = $test$plusargs("unknown_data");
    if (!$value$plusargs("reset_ns=%f", reset_time))
      reset_time = 20.0;
    $display("reset: %s data inputs, reset %0.1f ns", unknown_data ? "unknown" : "known", reset_time);
    if (unknown_data) begin
      lane_id  = 'x;
      bc_data  = 'x;
      scan_in  = 'x;
      bc_valid = 1'bx;
    end else begin
      lane_id  = 4'd9;
      scan_in  = '0;
      bc_valid = 1'b0;
      for (int i = 0; i < 505; i++)
        bc_data[i] = 1'($urandom);
    end

    #(reset_time);
    rst_n    = 1'b1;
    bc_valid = 1'b0;
  end

  // ===========================================================================
  // Checks from the last falling edge of the reset on
  // ===========================================================================

  int samples;
  int unknown;

  initial begin
    samples = 0;
    unknown = 0;
    #(PERIOD / 10);
    repeat (int'($floor(reset_time / PERIOD))) @(negedge clk);
    for (int n = 0; n < CHECK_CYCLES; n++) begin
      samples++;
      if ($isunknown(px_cov)) begin
        unknown++;
        if (unknown <= 10)
          $display("reset: px_cov = %b at %0t ps", px_cov, $time);
      end
      @(negedge clk);
    end

    $display("reset: %0d samples after release, %0d unknown", samples, unknown);
    $display("reset: %0d flops with reset logic, %0d checked at a reset edge, %0d checks, %0d wrong",
             u_probes.FLOPS, u_probes.checked(), u_probes.checks, u_probes.wrong);
    if (unknown == 0 && samples == CHECK_CYCLES && u_probes.wrong == 0 && u_probes.checked() == u_probes.FLOPS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
