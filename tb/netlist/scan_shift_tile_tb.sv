// ---------------------------------------------------------------------------
// scan_shift_tile_tb.sv  Shift through every scan chain of the tile netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tile_tb;

  localparam int    CHAINS     = 16;
  localparam int    MAX_CYCLES = 1024;
  localparam real   PERIOD     = 10.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic [3:0]        lane_id = '0;
  logic              bc_valid = 1'b0;
  logic [504:0]      bc_data = '0;
  logic [7:0]        px_cov;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  logic [CHAINS-1:0] care     [MAX_CYCLES];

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

  always #(PERIOD / 2) clk = ~clk;

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  int cycles;
  int compared;
  int mismatches;
  int chain_mismatches [CHAINS];
  string vectors;

  // Each pass compares the outputs after n rising edges, then sets the
  // inputs for the next edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("vectors=%s", vectors)
        || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan: +cycles and +vectors are needed");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/care.hex"}, care);

    compared = 0;
    mismatches = 0;
    for (int i = 0; i < CHAINS; i++)
      chain_mismatches[i] = 0;

    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (care[n][i]) begin
          compared++;
          if (scan_out[i] !== expected[n][i]) begin
            mismatches++;
            chain_mismatches[i]++;
            if (mismatches <= 10)
              $display("scan: chain %0d after %0d shifts: out %b, expected %b", i, n, scan_out[i], expected[n][i]);
          end
        end
      end
      scan_in = stimulus[n];
      @(negedge clk);
    end

    report();
    $finish;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  task automatic report();
    int failing;
    failing = 0;
    for (int i = 0; i < CHAINS; i++)
      if (chain_mismatches[i] != 0)
        failing++;
    $display("scan: %0d chains, %0d compared bits, %0d mismatches, %0d failing chains",
             CHAINS, compared, mismatches, failing);
    if (mismatches == 0 && compared != 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

endmodule
