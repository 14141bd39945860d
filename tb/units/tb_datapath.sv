// ---------------------------------------------------------------------------
// tb_datapath.sv  Setup, traverser and issue against model vectors
// ---------------------------------------------------------------------------

module tb_datapath;

  localparam int MAX_TRIANGLES = 4096;
  localparam int MAX_STAMPS    = 131072;
  localparam int SLOTS         = 4;
  localparam int CONFIG_WAIT   = 40;
  localparam int RESET_CYCLES  = 5;
  localparam int STALL_LIMIT   = 5000;
  localparam int DRAIN_CYCLES  = 200;
  localparam int MAX_ERRORS    = 10;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Triangle word: [335:0] triangle, [336] enable, then clip x_min, x_max,
  // y_min, y_max (12 bits each). Stamp word: [504:0] broadcast, [514:505] sx,
  // [524:515] sy. Info: triangle count, stamp count, credit mode.
  logic [399:0] triangles [MAX_TRIANGLES];
  logic [527:0] stamps    [MAX_STAMPS];
  logic [31:0]  info      [3];
  string        vectors;
  string        case_name;
  int           triangle_count;
  int           stamp_count;
  logic         random_credits;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/datapath";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "random";
    end
    $readmemh({vectors, "/", case_name, "_info.hex"}, info);
    $readmemh({vectors, "/", case_name, "_triangles.hex"}, triangles);
    $readmemh({vectors, "/", case_name, "_stamps.hex"}, stamps);
    triangle_count = int'(info[0]);
    stamp_count    = int'(info[1]);
    random_credits = info[2][0];
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 tri_valid = 1'b0;
  logic [335:0]         tri_data = '0;
  logic                 tri_ready;
  logic                 tri_taken;
  logic                 config_valid = 1'b0;
  logic                 cfg_enable = 1'b0;
  logic [11:0]          cfg_clip_xmin = '0;
  logic [11:0]          cfg_clip_xmax = '0;
  logic [11:0]          cfg_clip_ymin = '0;
  logic [11:0]          cfg_clip_ymax = '0;
  logic                 slot_filled;
  logic                 slot_release;
  logic [SLOTS*594-1:0] slot_data;
  logic                 issue_allowed = 1'b0;
  logic                 issue;
  logic                 span_load;
  logic [1:0]           span_slot;
  logic [1:0]           issue_slot;
  logic [9:0]           issue_rx;
  logic [9:0]           issue_ry;
  logic                 bc_valid;
  logic [504:0]         bc_data;
  logic                 stamp_valid;
  logic [9:0]           stamp_x;
  logic [9:0]           stamp_y;

  always #5 clk = ~clk;

  rast_setup #(.SLOTS(SLOTS)) u_setup (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tri_valid     (tri_valid),
    .tri_data      (tri_data),
    .tri_ready     (tri_ready),
    .tri_taken     (tri_taken),
    .config_valid  (config_valid),
    .cfg_enable    (cfg_enable),
    .cfg_clip_xmin (cfg_clip_xmin),
    .cfg_clip_xmax (cfg_clip_xmax),
    .cfg_clip_ymin (cfg_clip_ymin),
    .cfg_clip_ymax (cfg_clip_ymax),
    .slot_filled   (slot_filled),
    .slot_release  (slot_release),
    .slot_data     (slot_data)
  );

  rast_traverser #(.SLOTS(SLOTS)) u_traverser (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_filled   (slot_filled),
    .slot_data     (slot_data),
    .slot_release  (slot_release),
    .issue_allowed (issue_allowed),
    .span_load     (span_load),
    .span_slot     (span_slot),
    .issue         (issue),
    .issue_slot    (issue_slot),
    .issue_rx      (issue_rx),
    .issue_ry      (issue_ry)
  );

  rast_issue #(.SLOTS(SLOTS)) u_issue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .span_load   (span_load),
    .span_slot   (span_slot),
    .issue       (issue),
    .issue_slot  (issue_slot),
    .issue_rx    (issue_rx),
    .issue_ry    (issue_ry),
    .slot_data   (slot_data),
    .bc_valid    (bc_valid),
    .bc_data     (bc_data),
    .stamp_valid (stamp_valid),
    .stamp_x     (stamp_x),
    .stamp_y     (stamp_y)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int   cycle;
  int   next_triangle;
  int   credit_pause;
  int   reset_at;
  int   reset_end;
  int   config_at;
  logic configured;

  // +reset_at=N resets the datapath in cycle N; the configuration is sent
  // again later and the whole stream is replayed and checked from the start.
  initial begin
    cycle         = 0;
    next_triangle = 0;
    credit_pause  = 0;
    configured    = 1'b0;
    config_at     = CONFIG_WAIT;
    reset_end     = RESET_CYCLES;
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (cycle == reset_at) begin
      rst_n         <= 1'b0;
      reset_end     <= cycle + RESET_CYCLES;
      config_valid  <= 1'b0;
      configured    <= 1'b0;
      tri_valid     <= 1'b0;
      next_triangle <= 0;
    end else if (cycle == reset_end) begin
      rst_n     <= 1'b1;
      config_at <= cycle + CONFIG_WAIT;
    end else if (rst_n) begin
      // Configuration arrives some time after reset
      if (cycle == config_at) begin
        config_valid <= 1'b1;
        configured   <= 1'b1;
      end

      // Triangle source. The configuration on the pins always belongs to
      // the offered triangle, so each triangle is checked against the
      // settings in force when it starts.
      if (!tri_valid || tri_ready) begin
        int           candidate;
        logic [399:0] word;
        candidate = tri_valid ? next_triangle + 1 : next_triangle;
        word      = triangles[candidate % MAX_TRIANGLES];
        if (tri_valid) begin
          next_triangle <= candidate;
        end
        if (candidate < triangle_count && (!random_credits || $urandom_range(3) != 0)) begin
          tri_valid     <= 1'b1;
          tri_data      <= word[335:0];
          cfg_enable    <= word[336];
          cfg_clip_xmin <= word[348:337];
          cfg_clip_xmax <= word[360:349];
          cfg_clip_ymin <= word[372:361];
          cfg_clip_ymax <= word[384:373];
        end else begin
          tri_valid <= 1'b0;
        end
      end

      // Credits: free, or random with long pauses
      if (!random_credits) begin
        issue_allowed <= 1'b1;
      end else if (credit_pause > 0) begin
        credit_pause  <= credit_pause - 1;
        issue_allowed <= 1'b0;
      end else if ($urandom_range(199) == 0) begin
        credit_pause  <= int'($urandom_range(80));
        issue_allowed <= 1'b0;
      end else begin
        issue_allowed <= $urandom_range(9) < 7;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  received;
  int  errors;
  int  issued;
  int  first_issue;
  int  last_issue;
  int  first_slot;
  int  first_take;
  int  first_stamp_expected;
  int  steady_issue;
  int  steady_issued;
  int  quiet;
  bit  finished;

  initial begin
    received    = 0;
    errors      = 0;
    issued      = 0;
    first_issue = -1;
    last_issue  = -1;
    first_slot  = -1;
    first_take  = -1;
    steady_issue  = -1;
    steady_issued = 0;
    quiet       = 0;
    // +first_stamp=N: the first stamp is issued N cycles after setup takes
    // the first triangle in frame cycle 0, seven cycles before it leaves the
    // queue (tri_taken); the triangle must have a stamp on lines 0 to 3
    if (!$value$plusargs("first_stamp=%d", first_stamp_expected)) begin
      first_stamp_expected = -1;
    end
    finished    = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (cycle == reset_at + 1) begin
        $display("datapath reset in cycle %0d after %0d stamps", reset_at, received);
      end
      received    <= 0;
      issued      <= 0;
      first_issue <= -1;
      last_issue  <= -1;
      first_slot  <= -1;
      first_take  <= -1;
      steady_issue  <= -1;
      steady_issued <= 0;
      quiet       <= 0;
    end else begin
      if (tri_taken && !configured) begin
        errors <= errors + 1;
        $display("ERROR cycle %0d: triangle accepted before the configuration arrived", cycle);
      end

      if (tri_taken && first_take < 0) begin
        first_take <= cycle;
      end

      if (issue && !issue_allowed) begin
        errors <= errors + 1;
        $display("ERROR cycle %0d: stamp issued without a credit", cycle);
      end

      // The sustained rate is counted from the first stamp of the second
      // hull, the first stamp from another slot, since the first hull of a
      // stream starts with the pipeline empty and may wait inside its own
      // walk for lines further on.
      if (issue) begin
        issued <= issued + 1;
        last_issue <= cycle;
        if (first_issue < 0) begin
          first_issue <= cycle;
          first_slot  <= int'(issue_slot);
          $display("FIGURE first_stamp_cycles %0d", cycle - first_take + 7);
          if (first_stamp_expected >= 0 && cycle - first_take + 7 != first_stamp_expected) begin
            errors <= errors + 1;
            $display("ERROR first stamp %0d cycles after setup took the first triangle, expected %0d",
                     cycle - first_take + 7, first_stamp_expected);
          end
        end
        if (steady_issue >= 0) begin
          steady_issued <= steady_issued + 1;
        end else if (first_slot >= 0 && int'(issue_slot) != first_slot) begin
          steady_issue  <= cycle;
          steady_issued <= 1;
        end
      end

      if (bc_valid !== stamp_valid) begin
        errors <= errors + 1;
        $display("ERROR cycle %0d: bc_valid and stamp_valid differ", cycle);
      end

      if (bc_valid) begin
        quiet <= 0;
        if (received >= stamp_count) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: extra stamp (%0d, %0d)", cycle, stamp_x, stamp_y);
        end else if ({stamp_y, stamp_x, bc_data} !== stamps[received][524:0]) begin
          errors <= errors + 1;
          if (errors < MAX_ERRORS) begin
            report_mismatch(received, stamps[received][524:0], {stamp_y, stamp_x, bc_data});
          end
        end
        received <= received + 1;
      end else begin
        quiet <= quiet + 1;
      end
    end
  end

  function automatic void report_mismatch(int index, logic [524:0] expected, logic [524:0] actual);
    $display("ERROR stamp %0d: expected (%0d, %0d) got (%0d, %0d)", index,
             expected[514:505], expected[524:515], actual[514:505], actual[524:515]);
    for (int field = 0; field < 9; field++) begin
      int base;
      int width;
      base  = 80 * (field / 3) + ((field % 3 == 0) ? 0 : (field % 3 == 1) ? 24 : 52);
      width = (field % 3 == 0) ? 24 : 28;
      if ((((expected >> base) ^ (actual >> base)) & ((525'd1 << width) - 1)) != '0) begin
        $display("  plane field %0d: expected %h got %h", field,
                 (expected >> base) & ((525'd1 << width) - 1), (actual >> base) & ((525'd1 << width) - 1));
      end
    end
    for (int field = 0; field < 9; field++) begin
      int base;
      int width;
      base  = 240 + 80 * (field / 3) + ((field % 3 == 0) ? 0 : (field % 3 == 1) ? 36 : 58);
      width = (field % 3 == 0) ? 36 : 22;
      if ((((expected >> base) ^ (actual >> base)) & ((525'd1 << width) - 1)) != '0) begin
        $display("  edge field %0d: expected %h got %h", field,
                 (expected >> base) & ((525'd1 << width) - 1), (actual >> base) & ((525'd1 << width) - 1));
      end
    end
    if (expected[504:480] !== actual[504:480]) begin
      $display("  mask/kind/half-width: expected %h got %h", expected[504:480], actual[504:480]);
    end
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && !finished) begin
      if (received >= stamp_count && next_triangle >= triangle_count && quiet >= DRAIN_CYCLES) begin
        finished <= 1'b1;
        finish_run();
      end else if (quiet >= STALL_LIMIT) begin
        finished <= 1'b1;
        $display("ERROR cycle %0d: no stamp for %0d cycles, %0d of %0d received, %0d of %0d triangles taken",
                 cycle, STALL_LIMIT, received, stamp_count, next_triangle, triangle_count);
        errors <= errors + 1;
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int span;
    int bubbles;
    int steady_span;
    int steady_bubbles;
    @(posedge clk);
    span           = (first_issue < 0) ? 0 : last_issue - first_issue + 1;
    bubbles        = span - issued;
    steady_span    = (steady_issue < 0) ? 0 : last_issue - steady_issue + 1;
    steady_bubbles = steady_span - steady_issued;
    $display("datapath %s: %0d triangles, %0d stamps checked, %0d issued in %0d cycles, %0d idle cycles, %0d after the first hull",
             case_name, triangle_count, received, issued, span, bubbles, steady_bubbles);
    if (!random_credits && span > 0) begin
      $display("FIGURE stamps_per_cycle %0.4f", real'(issued) / real'(span));
      if (steady_span <= 0) begin
        errors = errors + 1;
        $display("ERROR free credits but no second hull to measure the sustained rate");
      end else if (steady_bubbles != 0) begin
        errors = errors + 1;
        $display("ERROR free credits but %0d idle cycles between the second hull's first stamp and the last stamp", steady_bubbles);
      end
    end
    if (received != stamp_count) begin
      errors = errors + 1;
      $display("ERROR %0d stamps received, %0d expected", received, stamp_count);
    end
    if ($isunknown(info[0]) || $isunknown(info[1]) || triangle_count == 0) begin
      errors = errors + 1;
      $display("ERROR no vectors read for case %s from %s", case_name, vectors);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
