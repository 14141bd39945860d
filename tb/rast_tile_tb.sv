// ---------------------------------------------------------------------------
// rast_tile_tb.sv  Self-checking testbench of one pixel lane
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rast_tile_tb;

  localparam int    LATENCY     = 17;
  localparam int    LANES       = 16;
  localparam int    MAX_STAMPS  = 4096;
  localparam int    RECORD_BITS = 648;
  localparam int    DRAIN       = LATENCY + 4;
  localparam int    REPORT_MAX  = 10;
  localparam string VECTORS     = "tests/cases/tile/lane_stamps.hex";

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         clk      = 1'b0;
  logic         rst_n    = 1'b0;
  logic [3:0]   lane_id  = '0;
  logic         bc_valid = 1'b0;
  logic [504:0] bc_data  = '0;
  logic         scan_en  = 1'b0;
  logic [15:0]  scan_in  = '0;
  logic [7:0]   px_cov;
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

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(period_ns * 200000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Expected output pipeline
  // ---------------------------------------------------------------------------

  logic [7:0]                slot_expected = '0;
  logic [15:0]               slot_index    = '0;
  logic [LATENCY:1][7:0]     expected_pipe = '0;
  logic [LATENCY:1][15:0]    index_pipe    = '0;
  int                        cycle         = 0;

  // A reset edge empties every stage, the one being loaded included.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      expected_pipe <= '0;
      index_pipe    <= '0;
    end else begin
      expected_pipe <= {expected_pipe[LATENCY-1:1], bc_valid ? slot_expected : 8'h00};
      index_pipe    <= {index_pipe[LATENCY-1:1], slot_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Output check, every cycle
  // ---------------------------------------------------------------------------

  logic checking     = 1'b0;
  int   errors       = 0;
  int   compared     = 0;
  int   nonzero_seen = 0;

  // Latency of every stamp with coverage. Such stamps leave in the order
  // they were driven, so each nonzero output is paired with the oldest
  // stamp still owed, whatever the pipeline depth.
  int   owed_drive [$];
  int   latency_min = 0;
  int   latency_max = 0;
  int   measured    = 0;
  int   unpaired    = 0;
  int   latency;

  always @(posedge clk)
    if (!rst_n)
      owed_drive.delete();

  always @(negedge clk) begin
    if (checking) begin
      compared <= compared + 1;
      if ($isunknown(px_cov) || px_cov !== expected_pipe[LATENCY]) begin
        errors <= errors + 1;
        if (errors < REPORT_MAX)
          $display("mismatch: cycle %0d lane %0d slot %0d px_cov %h expected %h",
                   cycle, lane_id, index_pipe[LATENCY], px_cov, expected_pipe[LATENCY]);
      end
      if (px_cov != 8'h00) begin
        nonzero_seen <= nonzero_seen + 1;
        if (owed_drive.size() == 0) begin
          unpaired++;
        end else begin
          latency = cycle - owed_drive.pop_front();
          if (measured == 0 || latency < latency_min)
            latency_min = latency;
          if (measured == 0 || latency > latency_max)
            latency_max = latency;
          measured++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic [RECORD_BITS-1:0] records [MAX_STAMPS+1];
  int                     count;
  int                     stamps;
  int                     since_reset;
  int                     resets = 0;

  task automatic idle(input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      bc_valid      = 1'b0;
      bc_data       = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                       $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      slot_expected = 8'h00;
      slot_index    = '0;
    end
  endtask

  task automatic drive(input int stamp, input int lane);
    @(negedge clk);
    bc_valid      = 1'b1;
    bc_data       = records[stamp][504:0];
    slot_expected = records[stamp][520 + 8*lane +: 8];
    slot_index    = 16'(stamp);
    if (slot_expected != 8'h00)
      owed_drive.push_back(cycle);
  endtask

  initial begin
    $readmemh(VECTORS, records);
    count = int'(records[0]);
    if (count < 1 || count > MAX_STAMPS) begin
      $display("cannot read %s", VECTORS);
      $display("BENCH FAIL");
      $finish;
    end

    // Reset from an unknown start, checked from the first reset edge on
    @(posedge clk);
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(DRAIN);

    // Every lane, with the strap changed only while the lane is empty
    stamps = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_id = 4'(lane);
      idle(2);
      for (int stamp = 1; stamp <= count; stamp++) begin
        drive(stamp, lane);
        idle(int'(records[stamp][519:512]));
        stamps++;
      end
      idle(DRAIN);
    end

    // Resets while a stamp with coverage is about to leave the lane
    lane_id = 4'd9;
    idle(2);
    since_reset = 0;
    for (int stamp = 1; stamp <= 300 && stamp <= count; stamp++) begin
      drive(stamp, 9);
      since_reset++;
      rst_n = !(since_reset > 40 && expected_pipe[LATENCY-1] != 8'h00);
      if (!rst_n) begin
        resets++;
        since_reset = 0;
      end
    end
    rst_n = 1'b1;
    idle(DRAIN);

    // Results
    $display("stamps %0d over %0d lanes, %0d resets in flight, %0d cycles compared, %0d nonzero outputs, %0d errors",
             stamps, LANES, resets, compared, nonzero_seen, errors);
    if (measured > 0) begin
      $display("latency: %0d to %0d cycles over %0d stamps with coverage, %0d outputs unpaired, %0d owed",
               latency_min, latency_max, measured, unpaired, owed_drive.size());
      $display("FIGURE tile_latency_cycles %0d", latency_max);
      $display("FIGURE tile_latency_min_cycles %0d", latency_min);
      $display("FIGURE tile_latency_max_cycles %0d", latency_max);
      $display("FIGURE tile_latency_stamps %0d", measured);
    end else begin
      $display("no stamp with coverage was seen, latency not measured");
    end

    if (errors == 0 && measured > 0 && latency_min == LATENCY && latency_max == LATENCY && unpaired == 0 &&
        owed_drive.size() == 0 && resets > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
