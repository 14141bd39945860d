// ---------------------------------------------------------------------------
// rast_top_tb_blend.sv  Blend unit buffer and credit return model
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rast_top_tb_blend #(
  parameter int CREDITS = 32,
  parameter int TURN    = 23
) (
  input  logic clk,
  input  logic rst_n,
  input  logic active,
  input  logic cov_valid,
  input  int   mode,
  input  int   drain_percent,
  input  int   pace_request,
  input  int   free_request,
  input  int   spare_request,
  output logic cov_credit,
  output int   occupancy,
  output int   paced,
  output int   latency_min,
  output int   latency_max,
  output int   errors
);

  localparam int FREE   = 0;
  localparam int RANDOM = 1;
  localparam int HOLD   = 2;

  localparam int HISTORY = 64;

  longint cycle;
  longint words;
  longint credits;
  longint credit_history [HISTORY];
  int     pace_done;
  int     free_done;
  int     spare_done;
  logic   credit_next;
  logic   paced_waiting;
  longint paced_cycle;

  initial begin
    cycle         = 0;
    words         = 0;
    credits       = 0;
    pace_done     = 0;
    free_done     = 0;
    spare_done    = 0;
    credit_next   = 1'b0;
    paced_waiting = 1'b0;
    paced_cycle   = 0;
    occupancy     = 0;
    paced         = 0;
    latency_min   = 0;
    latency_max   = 0;
    errors        = 0;
    cov_credit    = 1'b0;
    for (int i = 0; i < HISTORY; i++)
      credit_history[i] = 0;
  end

  task automatic report(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // =========================================================================
  // Words in, credits out
  // =========================================================================

  // Cycle c is the clock period that ends on rising edge c. A credit decided
  // on edge c is driven from the next falling edge, so it counts in cycle c+1.
  always @(posedge clk) begin
    longint allowed;
    logic   release_entry;
    logic   measure;

    cycle++;
    credit_next = 1'b0;

    if (!active) begin
      occupancy = 0;
    end else if (rst_n !== 1'b1) begin
      // The buffer is cleared by rst_n and returns no credit for what it held.
      occupancy     = 0;
      words         = 0;
      credits       = 0;
      paced_waiting = 1'b0;
      pace_done     = pace_request;
      free_done     = free_request;
      for (int i = 0; i < HISTORY; i++)
        credit_history[i] = 0;
    end else begin
      if (cov_valid === 1'b1) begin
        words++;
        occupancy++;
        allowed = CREDITS;
        if (cycle >= TURN)
          allowed += credit_history[(cycle - TURN) % HISTORY];
        if (occupancy > CREDITS)
          report($sformatf("blend buffer overflow, %0d words held", occupancy));
        if (words > allowed)
          report($sformatf("coverage word %0d sent with only %0d credits returned 23 cycles before", words,
                           allowed - CREDITS));
        if (paced_waiting) begin
          if (paced == 0 || cycle - paced_cycle - 1 < latency_min)
            latency_min = int'(cycle - paced_cycle - 1);
          if (paced == 0 || cycle - paced_cycle - 1 > latency_max)
            latency_max = int'(cycle - paced_cycle - 1);
          paced++;
          paced_waiting = 1'b0;
        end
      end

      release_entry = 1'b0;
      measure       = 1'b0;
      if (pace_done != pace_request) begin
        pace_done++;
        release_entry = 1'b1;
        measure       = 1'b1;
      end else if (free_done != free_request) begin
        free_done++;
        release_entry = 1'b1;
      end else if (occupancy > 0 && mode == FREE) begin
        release_entry = 1'b1;
      end else if (occupancy > 0 && mode == RANDOM && $urandom_range(99, 0) < drain_percent) begin
        release_entry = 1'b1;
      end

      if (release_entry) begin
        if (occupancy == 0) begin
          report("testbench released an entry of an empty blend buffer");
        end else begin
          occupancy--;
          credits++;
          credit_next = 1'b1;
          if (measure) begin
            paced_waiting = 1'b1;
            paced_cycle   = cycle + 1;
          end
        end
      end
    end

    // A spare credit has no word behind it: it tests saturation and credits in reset.
    if (!credit_next && spare_done != spare_request) begin
      spare_done++;
      credit_next = 1'b1;
    end

    credit_history[(cycle + 1) % HISTORY] = credits;
  end

  always @(negedge clk)
    cov_credit = credit_next;

endmodule
