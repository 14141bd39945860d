// ---------------------------------------------------------------------------
// reset_x_top_tb.sv  Top netlist from unknown state through both resets
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_top_tb;

  localparam real CORE_PERIOD  = 1.0;
  localparam real APB_PERIOD   = 5.0;
  localparam int  CHECK_CYCLES = 1000;
  localparam int  STAMPS       = 21;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tri_valid;
  logic [335:0] tri_data;
  logic         tri_ready;
  logic         cov_valid;
  logic [147:0] cov_data;
  logic         cov_credit;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [303:0] scan_in;
  logic [303:0] scan_out;

  rast_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tri_valid   (tri_valid),
    .tri_data    (tri_data),
    .tri_ready   (tri_ready),
    .cov_valid   (cov_valid),
    .cov_data    (cov_data),
    .cov_credit  (cov_credit),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Every flop with reset logic, right after each edge of its reset
  reset_x_probes u_probes ();

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk rises a quarter period into each cycle, so that the resets end
  // between two edges. +apb_phase_ps sets the first rising edge of pclk,
  // which must lie strictly inside the first APB period.
  real apb_phase;

  initial
    forever begin
      #(CORE_PERIOD / 4) clk = 1'b1;
      #(CORE_PERIOD / 2) clk = 1'b0;
      #(CORE_PERIOD / 4);
    end

  initial begin
    int phase_ps;
    phase_ps = 2500;
    void'($value$plusargs("apb_phase_ps=%d", phase_ps));
    apb_phase = phase_ps / 1000.0;
    #(apb_phase);
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2) pclk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Data inputs are known, or unknown for the whole run with +unknown_data.
  // With +unknown_control the handshake inputs are unknown too while both
  // resets are asserted. Runs with known data then read and write registers
  // and draw one small triangle, so that state which only traffic reaches
  // (credits, queue, handshakes) is seen as well. The model gives STAMPS
  // coverage words for that triangle. With +stagger_ns=S the first S ns
  // hold rst_n alone, or presetn alone where S is negative, with the other
  // domain still unknown, so that a flop cleared by either reset shows each
  // of its two resets on its own.
  bit  unknown_data;
  bit  unknown_control;
  real reset_time;
  real stagger;
  real release_time;
  int transfers;
  int triangles;
  int failures;
  logic [335:0] triangle;

  initial begin
    triangle              = '0;
    triangle[0 +: 104]    = {24'h000000, 24'h008000, 24'h010000, 16'd160, 16'd160};
    triangle[104 +: 104]  = {24'h000000, 24'h00C000, 24'h020000, 16'd160, 16'd480};
    triangle[208 +: 104]  = {24'h000000, 24'h010000, 24'h030000, 16'd480, 16'd160};
    triangle[319:312]     = 8'h10;
  end

  initial begin
    unknown_data    = $test$plusargs("unknown_data");
    unknown_control = $test$plusargs("unknown_control");
    if (!$value$plusargs("reset_ns=%f", reset_time))
      reset_time = 30.0;
    if (!$value$plusargs("stagger_ns=%f", stagger))
      stagger = 0.0;
    release_time    = reset_time + (stagger < 0 ? -stagger : stagger);
    transfers       = 0;
    triangles       = 0;
    failures        = 0;
    $display("reset: %s data inputs, %s control inputs in reset, both resets %0.1f ns, %s",
             unknown_data ? "unknown" : "known", unknown_control ? "unknown" : "idle", reset_time,
             stagger > 0 ? $sformatf("rst_n %0.1f ns earlier", stagger) :
             stagger < 0 ? $sformatf("presetn %0.1f ns earlier", -stagger) : "together");

    if (unknown_data) begin
      tri_data   = 'x;
      apb_pwrite = 1'bx;
      apb_paddr  = 'x;
      apb_pwdata = 'x;
      scan_in    = 'x;
    end else begin
      for (int i = 0; i < 336; i++)
        tri_data[i] = 1'($urandom);
      apb_pwrite = 1'b0;
      apb_paddr  = '0;
      apb_pwdata = $urandom;
      scan_in    = '0;
    end

    if (unknown_control) begin
      tri_valid   = 1'bx;
      cov_credit  = 1'bx;
      apb_psel    = 1'bx;
      apb_penable = 1'bx;
    end else begin
      tri_valid   = 1'b0;
      cov_credit  = 1'b0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end

    if (stagger > 0) begin
      presetn = 1'b1;
      #(stagger) presetn = 1'b0;
    end else if (stagger < 0) begin
      rst_n = 1'b1;
      #(-stagger) rst_n = 1'b0;
    end

    #(reset_time);
    rst_n       = 1'b1;
    presetn     = 1'b1;
    tri_valid   = 1'b0;
    cov_credit  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    if (!unknown_data) begin
      repeat (8) @(negedge pclk);
      apb_transfer(1'b0, 12'h000, '0, 32'h5241_0100, 1'b0);
      apb_transfer(1'b0, 12'h014, '0, 'x, 1'b0);
      apb_transfer(1'b0, 12'h020, '0, 32'h0000_0000, 1'b0);
      apb_transfer(1'b1, 12'h008, 32'h0123_0004, 32'h0000_0000, 1'b0);
      apb_transfer(1'b1, 12'h010, '0, 32'h0000_0000, 1'b0);
      apb_transfer(1'b0, 12'h00C, '0, 32'h0FFF_0000, 1'b0);
      apb_transfer(1'b0, 12'h100, '0, 32'h0000_0000, 1'b1);
      apb_transfer(1'b1, 12'h004, 32'h0000_0001, 32'h0000_0000, 1'b0);
      send_triangle();
    end
  end

  // The triangle is held until a rising edge of clk sees tri_ready.
  task automatic send_triangle();
    int waits;
    @(negedge clk);
    tri_data  = triangle;
    tri_valid = 1'b1;
    waits = 0;
    while (tri_ready !== 1'b1 && waits < 200) begin
      @(negedge clk);
      waits++;
    end
    @(negedge clk);
    tri_valid = 1'b0;
    if (waits < 200)
      triangles++;
    else
      $display("reset: tri_ready stays %b", tri_ready);
  endtask

  // One APB transfer from a falling edge of pclk. Unknown bits of read_data
  // are not compared.
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data, logic [31:0] read_data,
                              logic error);
    int waits;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(APB_PERIOD / 10);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 64) begin
      @(negedge pclk);
      waits++;
    end
    transfers++;
    if (apb_pready !== 1'b1 || apb_pslverr !== error || (!write && !error && (apb_prdata ==? read_data) !== 1'b1)) begin
      failures++;
      $display("reset: %s 0x%h: pready %b, pslverr %b, prdata %h after %0d waits",
               write ? "write" : "read", address, apb_pready, apb_pslverr, apb_prdata, waits);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ===========================================================================
  // Checks from the last falling edge of clk in reset on
  // ===========================================================================

  int samples;
  int unknown;
  int words;

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("reset: %s = %b at %0t ps", name, value, $time);
    end
  endtask

  initial begin
    samples = 0;
    unknown = 0;
    words   = 0;
    #(CORE_PERIOD / 10);
    repeat (int'($floor(release_time / CORE_PERIOD))) @(negedge clk);
    for (int n = 0; n < CHECK_CYCLES; n++) begin
      samples++;
      sample("tri_ready", tri_ready);
      sample("cov_valid", cov_valid);
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
      if (cov_valid === 1'b1)
        words++;
      if (cov_valid === 1'b1 && $isunknown(cov_data)) begin
        unknown++;
        if (unknown <= 10)
          $display("reset: cov_data = %h with cov_valid at %0t ps", cov_data, $time);
      end
      @(negedge clk);
    end

    $display("reset: %0d transfers, %0d failed, %0d triangles, %0d coverage words", transfers, failures,
             triangles, words);
    $display("reset: %0d samples after release, %0d unknown", samples, unknown);
    $display("reset: %0d flops with reset logic, %0d checked at a reset edge, %0d checks, %0d wrong",
             u_probes.FLOPS, u_probes.checked(), u_probes.checks, u_probes.wrong);
    if (unknown == 0 && failures == 0 && samples == CHECK_CYCLES
        && u_probes.wrong == 0 && u_probes.checked() == u_probes.FLOPS
        && (unknown_data || (transfers == 8 && triangles == 1 && words == STAMPS)))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
