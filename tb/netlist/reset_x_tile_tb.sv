// ---------------------------------------------------------------------------
// reset_x_tile_tb.sv  Tile netlist from unknown state through reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tile_tb;

  // The shortest reset lasts four periods of the 5 ns pclk, which are 20
  // cycles of clk.
  localparam real PERIOD       = 1.0;
  localparam int  RESET_CYCLES = 20;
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
  bit unknown_data;

  initial begin
    unknown_data = $test$plusargs("unknown_data");
    $display("reset: %s data inputs", unknown_data ? "unknown" : "known");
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

    #(RESET_CYCLES * PERIOD);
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
    repeat (RESET_CYCLES) @(negedge clk);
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
    if (unknown == 0 && samples == CHECK_CYCLES)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
