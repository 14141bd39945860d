// ---------------------------------------------------------------------------
// tb_tri_queue.sv  Unit testbench for the triangle queue
// ---------------------------------------------------------------------------

module tb_tri_queue;

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         rst_n_early = 1'b0;
  logic         scan_en     = 1'b0;
  logic         tri_valid   = 1'b0;
  logic [335:0] tri_data    = '0;
  logic         head_ready  = 1'b0;
  logic         tri_ready;
  logic         tri_accepted;
  logic         head_valid;
  logic [335:0] head_data;

  int           errors   = 0;
  int           accepted = 0;
  int           taken    = 0;
  int           serial   = 0;
  int           produce_percent = 70;
  int           consume_percent = 50;
  logic [335:0] expected [$];

  always #5 clk = ~clk;

  rast_tri_queue u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_early  (rst_n_early),
    .scan_en      (scan_en),
    .tri_valid    (tri_valid),
    .tri_data     (tri_data),
    .tri_ready    (tri_ready),
    .tri_accepted (tri_accepted),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_ready   (head_ready)
  );

  function automatic logic [335:0] pattern(int value);
    logic [31:0] word;
    word = value * 32'h9E37_79B9;
    return {value[15:0], {10{word}}};
  endfunction

  // ==========================================================================
  // Checks at each clock edge
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      if (tri_ready) begin
        $display("ERROR %0t: tri_ready high while the queue is in reset", $time);
        errors++;
      end
      expected.delete();
    end else begin
      if (head_valid !== (expected.size() != 0)) begin
        $display("ERROR %0t: head_valid %b with %0d entries", $time, head_valid, expected.size());
        errors++;
      end
      if (tri_ready !== (expected.size() < 2)) begin
        $display("ERROR %0t: tri_ready %b with %0d entries", $time, tri_ready, expected.size());
        errors++;
      end
      if (tri_accepted !== (tri_valid & tri_ready)) begin
        $display("ERROR %0t: tri_accepted %b", $time, tri_accepted);
        errors++;
      end
      if (head_valid && head_ready) begin
        if (head_data !== expected[0]) begin
          $display("ERROR %0t: head data %h, expected %h", $time, head_data[31:0], expected[0][31:0]);
          errors++;
        end
        void'(expected.pop_front());
        taken++;
      end
      if (tri_valid && tri_ready) begin
        expected.push_back(tri_data);
        accepted++;
      end
    end
  end

  // ==========================================================================
  // Producer and consumer, driven on the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    if (tri_valid && tri_ready && rst_n)
      serial++;
    if (!tri_valid || tri_ready) begin
      tri_valid <= ($urandom_range(99) < produce_percent);
      tri_data  <= pattern(serial);
    end
    head_ready <= ($urandom_range(99) < consume_percent);
  end

  task automatic reset_for(int cycles);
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
    repeat (4) @(negedge clk);
    rst_n_early = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({tri_ready, head_valid})) begin
      $display("ERROR: unknown control output after reset");
      errors++;
    end

    repeat (2000) @(negedge clk);
    produce_percent = 100;
    consume_percent = 100;
    repeat (500) @(negedge clk);
    produce_percent = 100;
    consume_percent = 10;
    repeat (500) @(negedge clk);
    produce_percent = 20;
    consume_percent = 100;
    repeat (500) @(negedge clk);

    // Reset in mid-traffic
    produce_percent = 90;
    consume_percent = 30;
    repeat (3) begin
      repeat (97) @(negedge clk);
      reset_for(3);
    end
    repeat (500) @(negedge clk);

    $display("queue: %0d triangles accepted, %0d taken", accepted, taken);
    if (accepted < 1500 || taken < 1500) begin
      $display("ERROR: too little traffic");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
