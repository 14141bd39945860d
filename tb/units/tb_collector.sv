// ---------------------------------------------------------------------------
// tb_collector.sv  Unit testbench for the coverage collector
// ---------------------------------------------------------------------------

module tb_collector;

  // The stamp enters in cycle 1, px_cov is due in cycle 19 and the
  // coverage word in cycle 22.
  localparam int LANE_DELAY   = 18;
  localparam int OUTPUT_DELAY = 21;
  localparam int DEPTH        = 64;

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         rst_n_early = 1'b0;
  logic         scan_en     = 1'b0;
  logic         stamp_valid = 1'b0;
  logic [9:0]   stamp_x     = '0;
  logic [9:0]   stamp_y     = '0;
  logic [127:0] lane_cov    = '0;
  logic         cov_valid;
  logic [147:0] cov_data;

  bit           history_valid [DEPTH];
  logic [19:0]  history_stamp [DEPTH];
  int           edge_count    = 0;
  int           errors        = 0;
  int           words         = 0;
  int           valid_percent = 50;

  always #5 clk = ~clk;

  rast_collector u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_n_early (rst_n_early),
    .scan_en     (scan_en),
    .stamp_valid (stamp_valid),
    .stamp_x     (stamp_x),
    .stamp_y     (stamp_y),
    .lane_cov    (lane_cov),
    .cov_valid   (cov_valid),
    .cov_data    (cov_data)
  );

  function automatic logic [127:0] lanes_of(logic [19:0] stamp);
    logic [127:0] lanes;
    for (int lane = 0; lane < 16; lane++)
      lanes[8*lane +: 8] = stamp[7:0] ^ stamp[19:12] ^ 8'(lane * 17);
    return lanes;
  endfunction

  // ==========================================================================
  // Stamp source, lane model and checks
  // ==========================================================================

  always @(posedge clk) begin
    int          slot;
    int          lane_slot;
    int          out_slot;
    logic [19:0] stamp;
    bit          in_reset;

    slot      = edge_count % DEPTH;
    lane_slot = (edge_count - LANE_DELAY + DEPTH) % DEPTH;
    out_slot  = (edge_count - 1 - OUTPUT_DELAY + DEPTH) % DEPTH;
    in_reset  = !rst_n || !rst_n_early;

    // Output seen in the cycle before this edge
    if (!in_reset && edge_count > OUTPUT_DELAY) begin
      if (cov_valid !== history_valid[out_slot]) begin
        $display("ERROR %0t: cov_valid %b, expected %b", $time, cov_valid, history_valid[out_slot]);
        errors++;
      end else if (cov_valid) begin
        stamp = history_stamp[out_slot];
        if (cov_data !== {lanes_of(stamp), stamp}) begin
          $display("ERROR %0t: cov_data %h", $time, cov_data[19:0]);
          errors++;
        end
        words++;
      end
    end
    if (!cov_valid && cov_data !== '0) begin
      $display("ERROR %0t: cov_data not zero in an empty slot", $time);
      errors++;
    end
    if (!rst_n && edge_count > 1 && cov_valid !== 1'b0) begin
      $display("ERROR %0t: cov_valid high in reset", $time);
      errors++;
    end

    // Reset empties the pipeline
    if (in_reset)
      for (int index = 0; index < DEPTH; index++)
        history_valid[index] = 1'b0;

    // Lanes, zero in an empty slot
    lane_cov <= history_valid[lane_slot] ? lanes_of(history_stamp[lane_slot]) : '0;

    // New stamp
    stamp = 20'($urandom);
    history_valid[slot] = !in_reset && ($urandom_range(99) < valid_percent);
    history_stamp[slot] = stamp;
    stamp_valid <= history_valid[slot];
    stamp_x     <= history_valid[slot] ? stamp[9:0] : 10'($urandom);
    stamp_y     <= history_valid[slot] ? stamp[19:10] : 10'($urandom);
    edge_count  <= edge_count + 1;
  end

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n_early = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n_early = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (3) @(negedge clk);
    rst_n_early = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown(cov_valid)) begin
      $display("ERROR: cov_valid unknown after reset");
      errors++;
    end

    repeat (1000) @(negedge clk);
    valid_percent = 100;
    repeat (300) @(negedge clk);
    valid_percent = 5;
    repeat (300) @(negedge clk);
    valid_percent = 70;
    repeat (3) begin
      repeat (37) @(negedge clk);
      core_reset(2);
    end
    repeat (300) @(negedge clk);

    $display("collector: %0d coverage words checked", words);
    if (words < 1000) begin
      $display("ERROR: too few words");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
