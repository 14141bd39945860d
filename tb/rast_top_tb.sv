// ---------------------------------------------------------------------------
// rast_top_tb.sv  Self-checking testbench of the rasterizer top level
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rast_top_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int  CREDITS       = 32;
  localparam int  LATENCY       = 22;
  localparam int  SCAN_CHAINS   = 304;
  localparam int  MAX_TRIANGLES = 1024;
  localparam int  MAX_WORDS     = 16384;
  localparam int  MAX_GROUPS    = 64;
  localparam int  QUIET_CYCLES  = 64;
  localparam int  DRAIN_LIMIT   = 20000;

  // Edges of the reset's own clock before a reset must show at the ports:
  // two synchronizer flops, the flop that takes the reset, one in reserve.
  localparam int  RESET_GRACE   = 5;

  // The core takes rst_n on the third clk edge after the pin changes, and
  // the port registers are low from that edge on.
  localparam int  RESET_EDGES   = 3;

  // Setup holds each triangle for one frame, so tri_ready may stay low for
  // at most the head's wait for its frame plus the frame itself.
  localparam int  FRAME_CYCLES  = 8;
  localparam int  READY_LOW_MAX = 2 * FRAME_CYCLES;

  // A snapshot read takes 3 or 4 wait states. The APB side sees the core
  // leave reset within 4 clk edges and 4 pclk edges of the rst_n release.
  localparam int  SNAPSHOT_WAITS_MIN = 3;
  localparam int  SNAPSHOT_WAITS_MAX = 4;

  // pclk runs 0.6% slow so that its edges walk across every phase of clk.
  localparam real PCLK_PERIOD   = 5.03;
  localparam real PCLK_OFFSET   = 0.37;

  localparam int  SWEEP_STEPS   = 52;
  localparam real SWEEP_STEP_NS = 1.0;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CLIP_X      = 12'h008;
  localparam logic [11:0] ADDR_CLIP_Y      = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT      = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_TRI_COUNT   = 12'h020;
  localparam logic [11:0] ADDR_STAMP_COUNT = 12'h024;
  localparam logic [11:0] ADDR_CREDIT      = 12'h028;

  localparam logic [31:0] ID_VALUE   = 32'h5241_0100;
  localparam logic [31:0] CLIP_RESET = 32'h0FFF_0000;
  localparam logic [31:0] CLIP_MASK  = 32'h0FFF_0FFF;

  localparam int BLEND_FREE   = 0;
  localparam int BLEND_RANDOM = 1;
  localparam int BLEND_HOLD   = 2;

  // =========================================================================
  // Ports of the design
  // =========================================================================

  logic                   clk;
  logic                   rst_n;
  logic                   tri_valid;
  logic [335:0]           tri_data;
  logic                   tri_ready;
  logic                   cov_valid;
  logic [147:0]           cov_data;
  logic                   cov_credit;
  logic                   pclk;
  logic                   presetn;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // =========================================================================
  // Bench state
  // =========================================================================

  string  test_name;
  real    clk_period;
  real    core_reset_min_ns;
  real    apb_reset_min_ns;
  int     errors;
  logic   running;
  longint cycle;

  // Vectors from tests/gen_top_vectors.py
  logic [335:0] tri_mem [MAX_TRIANGLES];
  logic [63:0]  tab_mem [MAX_TRIANGLES];
  logic [147:0] cov_mem [MAX_WORDS];
  logic [127:0] grp_mem [MAX_GROUPS];

  // Tessellator
  int     send_queue [$];
  int     send_gaps [$];
  int     send_gap_max;
  logic   send_junk;
  logic   tess_flush;
  logic   tri_taken;
  logic   tri_loaded;
  logic   tri_junk;
  int     tri_current;
  int     tri_gap;

  // Expected words
  int     pending_tri [$];
  logic   pending_drop [$];
  int     word_index;
  logic   accept_droppable;
  int     accepted_total;
  int     last_accepted;
  int     accepted_count;
  longint word_count;
  longint last_word_cycle;
  longint last_activity;
  int     core_entry_edges;
  int     core_exit_edges;
  realtime core_reset_time;
  realtime core_release_time;
  realtime last_edge_time;
  int     dropped;

  // Triangle queue as seen from the port
  longint queue_free_cycle;
  longint queue_leave_cycle;
  logic   queue_watch;
  int     ready_low_run;

  // Throughput window
  logic   window_open;
  longint window_words;
  longint window_first;
  longint window_last;
  real    px_per_cycle;

  // Configuration in the APB registers and in the core
  logic        reg_enable;
  logic [31:0] reg_shadow_x;
  logic [31:0] reg_shadow_y;
  logic [31:0] reg_commit_x;
  logic [31:0] reg_commit_y;
  logic        core_enable;
  logic [31:0] core_clip_x;
  logic [31:0] core_clip_y;

  // Blend unit
  int     blend_mode;
  int     blend_percent;
  int     pace_request;
  int     free_request;
  int     spare_request;
  int     blend_occupancy;
  int     blend_paced;
  int     blend_latency_min;
  int     blend_latency_max;
  int     blend_errors;

  rast_top_tb_blend #(
    .CREDITS (CREDITS),
    .TURN    (LATENCY + 1)
  ) u_blend (
    .clk           (clk),
    .rst_n         (rst_n),
    .active        (running),
    .cov_valid     (cov_valid),
    .mode          (blend_mode),
    .drain_percent (blend_percent),
    .pace_request  (pace_request),
    .free_request  (free_request),
    .spare_request (spare_request),
    .cov_credit    (cov_credit),
    .occupancy     (blend_occupancy),
    .paced         (blend_paced),
    .latency_min   (blend_latency_min),
    .latency_max   (blend_latency_max),
    .errors        (blend_errors)
  );

  // APB master
  int          apb_request;
  logic        apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic        apb_probe;
  int          apb_done;
  realtime     apb_issue_time;
  int          apb_issue_count;
  logic [31:0] apb_result_data;
  logic        apb_result_error;
  logic        apb_result_aborted;
  int          apb_result_waits;
  int          apb_errors;

  rast_top_tb_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .active         (running),
    .request        (apb_request),
    .request_write  (apb_request_write),
    .request_addr   (apb_request_addr),
    .request_wdata  (apb_request_wdata),
    .probe          (apb_probe),
    .done           (apb_done),
    .result_data    (apb_result_data),
    .result_error   (apb_result_error),
    .result_aborted (apb_result_aborted),
    .result_waits   (apb_result_waits),
    .errors         (apb_errors),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    clk_period = 1.0;
    if ($value$plusargs("period_ns=%f", clk_period) == 0)
      clk_period = 1.0;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // =========================================================================
  // Reporting
  // =========================================================================

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 5)
      finish_bench();
  endtask

  task automatic finish_bench();
    errors += blend_errors + apb_errors;
    $display("%0d triangles accepted, %0d dropped at presetn", accepted_total, dropped);
    if (blend_paced == 0) begin
      errors++;
      $display("ERROR: no stamp latency was measured");
    end else begin
      $display("latency from issue: %0d to %0d cycles over %0d paced stamps", blend_latency_min,
               blend_latency_max, blend_paced);
      $display("FIGURE latency_cycles %0d", blend_latency_max);
      $display("FIGURE latency_min_cycles %0d", blend_latency_min);
      $display("FIGURE latency_max_cycles %0d", blend_latency_max);
      $display("FIGURE latency_stamps %0d", blend_paced);
      if (blend_latency_min != LATENCY || blend_latency_max != LATENCY) begin
        errors++;
        $display("ERROR: stamp latency must be %0d cycles for every stamp", LATENCY);
      end
    end
    if (test_name == "workload" || test_name == "clip_hulls")
      $display("FIGURE px_per_cycle %0.3f", px_per_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Errors of the helper modules end the run as soon as they are seen.
  always @(posedge clk)
    if (running && blend_errors + apb_errors > 0)
      finish_bench();

  // =========================================================================
  // Vector tables
  // =========================================================================

  function automatic int group_first(input int group);
    return int'(grp_mem[group][95:80]);
  endfunction

  function automatic int group_size(input int group);
    return int'(grp_mem[group][111:96]);
  endfunction

  function automatic logic group_enable(input int group);
    return grp_mem[group][64];
  endfunction

  function automatic logic [31:0] group_clip_x(input int group);
    return grp_mem[group][31:0];
  endfunction

  function automatic logic [31:0] group_clip_y(input int group);
    return grp_mem[group][63:32];
  endfunction

  function automatic int tri_words(input int index);
    return int'(tab_mem[index][63:32]);
  endfunction

  function automatic int tri_first(input int index);
    return int'(tab_mem[index][31:0]);
  endfunction

  function automatic int group_words(input int group);
    int total = 0;
    for (int i = 0; i < group_size(group); i++)
      total += tri_words(group_first(group) + i);
    return total;
  endfunction

  function automatic string stamp_text(input logic [147:0] word);
    return $sformatf("(%0d, %0d)", word[9:0], word[19:10]);
  endfunction

  // =========================================================================
  // Tessellator
  // =========================================================================

  // Data may change while tri_ready is low, so with send_junk the word shown
  // then is random and the real triangle appears only when it can be taken.
  always @(negedge clk) begin
    if (!running) begin
      tri_valid = 1'b0;
    end else if (tess_flush) begin
      send_queue.delete();
      send_gaps.delete();
      tri_loaded = 1'b0;
      tri_taken  = 1'b0;
      tri_gap    = 0;
      tri_valid  = 1'b0;
      tess_flush = 1'b0;
    end else begin
      if (tri_taken) begin
        tri_loaded = 1'b0;
        tri_taken  = 1'b0;
        if (send_gaps.size() > 0)
          tri_gap = send_gaps.pop_front();
        else
          tri_gap = (send_gap_max > 0) ? $urandom_range(send_gap_max, 0) : 0;
      end
      if (!tri_loaded) begin
        if (tri_gap > 0)
          tri_gap--;
        else if (send_queue.size() > 0) begin
          tri_current = send_queue.pop_front();
          tri_loaded  = 1'b1;
        end
      end
      tri_valid = tri_loaded;
      if (send_junk && !(tri_loaded && tri_ready === 1'b1)) begin
        tri_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                    $urandom, $urandom};
        tri_junk = 1'b1;
      end else if (tri_loaded) begin
        tri_data = tri_mem[tri_current];
        tri_junk = 1'b0;
      end
    end
  end

  // =========================================================================
  // Handshake and coverage check, sampled on the rising edge
  // =========================================================================

  task automatic pop_pending();
    void'(pending_tri.pop_front());
    void'(pending_drop.pop_front());
    word_index = 0;
  endtask

  task automatic flush_expectations();
    pending_tri.delete();
    pending_drop.delete();
    word_index     = 0;
    accepted_count = 0;
    word_count     = 0;
  endtask

  task automatic report_mismatch(input int index, input logic [147:0] got, input logic [147:0] expected);
    string lanes = "";
    for (int lane = 0; lane < 16; lane++)
      if (got[20 + 8 * lane +: 8] !== expected[20 + 8 * lane +: 8])
        lanes = {lanes, $sformatf(" %0d:%0d/%0d", lane, got[20 + 8 * lane +: 8], expected[20 + 8 * lane +: 8])};
    fail($sformatf("triangle %0d word %0d of %0d: stamp %s, expected %s, lanes got/expected%s", index, word_index,
                   tri_words(index), stamp_text(got), stamp_text(expected), lanes));
  endtask

  task automatic check_word(input logic [147:0] word);
    int index;
    last_word_cycle = cycle;
    last_activity   = cycle;
    word_count++;
    if (window_open) begin
      if (window_words == 0)
        window_first = cycle;
      window_last = cycle;
      window_words++;
    end

    forever begin
      if (pending_tri.size() == 0) begin
        fail($sformatf("coverage word for stamp %s with no triangle owing one", stamp_text(word)));
        return;
      end
      index = pending_tri[0];

      // Triangles not yet started at presetn are dropped, all of them at once.
      if (word_index == 0 && pending_drop[0] &&
          (tri_words(index) == 0 || word !== cov_mem[tri_first(index)])) begin
        while (pending_tri.size() > 0 && pending_drop[0]) begin
          dropped++;
          pop_pending();
        end
        continue;
      end

      if (word_index >= tri_words(index)) begin
        pop_pending();
        continue;
      end

      if (word !== cov_mem[tri_first(index) + word_index])
        report_mismatch(index, word, cov_mem[tri_first(index) + word_index]);
      word_index++;
      if (word_index == tri_words(index))
        pop_pending();
      return;
    end
  endtask

  // Edges are counted from the pin change. An edge at the very time of a
  // fall is not counted and one at the time of a rise is, so that a race
  // between the bench and the synchronizer can only delay the checks.
  task automatic track_core_reset();
    if (rst_n !== 1'b1) begin
      if ($realtime > core_reset_time)
        core_entry_edges++;
      core_exit_edges = 0;
    end else begin
      if (core_exit_edges == 0)
        core_exit_edges = (core_entry_edges > 0 && core_release_time <= last_edge_time) ? 2 : 1;
      else if (core_exit_edges <= RESET_EDGES)
        core_exit_edges++;
      core_entry_edges = 0;
    end
    last_edge_time = $realtime;
  endtask

  // The head leaves the queue in the last cycle of its frame at the
  // earliest, frames are at least FRAME_CYCLES apart, and a push may meet
  // that pop. So tri_ready high allows a push only once the triangle two
  // places back can have left.
  task automatic check_queue(input logic in_reset);
    if (in_reset || rst_n !== 1'b1) begin
      queue_free_cycle  = 0;
      queue_leave_cycle = 0;
      ready_low_run     = 0;
      return;
    end

    if (tri_ready === 1'b1 && cycle < queue_free_cycle)
      fail($sformatf("tri_ready is high %0d cycles before the queue can hold another triangle",
                     queue_free_cycle - cycle));

    if (tri_valid && tri_ready === 1'b1) begin
      queue_free_cycle  = queue_leave_cycle;
      queue_leave_cycle = ((cycle > queue_leave_cycle) ? cycle : queue_leave_cycle) + FRAME_CYCLES;
    end

    if (queue_watch && tri_ready === 1'b0)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (ready_low_run > READY_LOW_MAX)
      fail($sformatf("tri_ready low for %0d cycles while setup runs freely", ready_low_run));
  endtask

  always @(posedge clk) begin
    logic in_reset;
    cycle++;
    if (running) begin
      track_core_reset();
      in_reset = (core_entry_edges > RESET_EDGES) || (core_exit_edges > 0 && core_exit_edges <= RESET_EDGES);

      check_queue(in_reset);

      if (tri_valid && tri_ready === 1'b1) begin
        if (tri_junk)
          fail("tri_ready rose between the falling and the rising edge");
        pending_tri.push_back(tri_current);
        pending_drop.push_back(accept_droppable);
        accepted_total++;
        accepted_count++;
        last_accepted = tri_current;
        last_activity = cycle;
        tri_taken     = 1'b1;
      end

      if (in_reset) begin
        if (core_entry_edges == RESET_EDGES + 1)
          flush_expectations();
        if (tri_ready !== 1'b0)
          fail($sformatf("tri_ready is %b with the core in reset", tri_ready));
        if (cov_valid !== 1'b0)
          fail($sformatf("cov_valid is %b with the core in reset", cov_valid));
        else if (cov_data !== '0)
          fail($sformatf("cov_data is %h with the core in reset", cov_data));
      end else begin
        if (cov_valid === 1'b1)
          check_word(cov_data);
        else if (cov_valid !== 1'b0)
          fail($sformatf("cov_valid is %b", cov_valid));
        else if (cov_data !== '0)
          fail($sformatf("cov_data is %h while cov_valid is low", cov_data));
        if (rst_n === 1'b1 && tri_ready !== 1'b0 && tri_ready !== 1'b1)
          fail($sformatf("tri_ready is %b", tri_ready));
      end
    end
  end

  // =========================================================================
  // Waiting
  // =========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int owed_words();
    int total = 0;
    for (int i = 0; i < pending_tri.size(); i++) begin
      if (i == 0 && word_index > 0)
        total += tri_words(pending_tri[i]) - word_index;
      else if (!pending_drop[i])
        total += tri_words(pending_tri[i]);
    end
    return total;
  endfunction

  // Words owed by accepted triangles and by those still to be sent
  function automatic int words_to_come();
    int total = owed_words();
    if (tri_loaded)
      total += tri_words(tri_current);
    foreach (send_queue[i])
      total += tri_words(send_queue[i]);
    return total;
  endfunction

  task automatic wait_quiet(input int count);
    int limit = 0;
    @(negedge clk);
    while (cycle - last_word_cycle < count) begin
      @(negedge clk);
      limit++;
      if (limit > DRAIN_LIMIT) begin
        fail("coverage words never stopped");
        return;
      end
    end
  endtask

  task automatic wait_words(input longint count);
    int limit = 0;
    while (word_count < count) begin
      @(negedge clk);
      limit++;
      if (limit > DRAIN_LIMIT) begin
        fail($sformatf("only %0d of %0d coverage words arrived", word_count, count));
        return;
      end
    end
  endtask

  // All sent triangles finished, the blend buffer empty, and no word or
  // triangle for QUIET_CYCLES, which also shows that discarded triangles
  // stay silent.
  task automatic drain();
    int waited = 0;
    forever begin
      @(negedge clk);
      waited++;
      if (send_queue.size() == 0 && !tri_loaded && owed_words() == 0 && blend_occupancy == 0 &&
          cycle - last_activity >= QUIET_CYCLES)
        break;
      if (waited > DRAIN_LIMIT) begin
        if (pending_tri.size() > 0)
          fail($sformatf("drain timed out: triangle %0d has sent %0d of %0d words, %0d words owed in all",
                         pending_tri[0], word_index, tri_words(pending_tri[0]), owed_words()));
        else
          fail($sformatf("drain timed out: %0d triangles unsent, blend buffer holds %0d", send_queue.size(),
                         blend_occupancy));
        return;
      end
    end
    while (pending_tri.size() > 0) begin
      if (pending_drop[0] && tri_words(pending_tri[0]) > 0)
        dropped++;
      pop_pending();
    end
  endtask

  // =========================================================================
  // Triangles
  // =========================================================================

  task automatic push_triangles(input int group);
    for (int i = 0; i < group_size(group); i++)
      send_queue.push_back(group_first(group) + i);
  endtask

  // The vectors of a group assume the configuration that the core holds.
  task automatic push_group(input int group);
    if (group_enable(group) !== core_enable || group_clip_x(group) !== core_clip_x ||
        group_clip_y(group) !== core_clip_y)
      fail($sformatf("testbench: group %0d expects enable %0d clip %h %h, the core holds %0d %h %h", group,
                     group_enable(group), group_clip_x(group), group_clip_y(group), core_enable, core_clip_x,
                     core_clip_y));
    push_triangles(group);
  endtask

  task automatic flush_tessellator();
    tess_flush = 1'b1;
    wait (tess_flush == 1'b0);
  endtask

  // =========================================================================
  // Blend unit control
  // =========================================================================

  task automatic set_blend(input int mode, input int percent);
    @(negedge clk);
    blend_mode    = mode;
    blend_percent = percent;
  endtask

  // Blend buffer full, so the core has no credit and holds its next stamp.
  task automatic wait_hold_full();
    int limit = 0;
    while (blend_occupancy < CREDITS) begin
      @(negedge clk);
      limit++;
      if (limit > DRAIN_LIMIT) begin
        fail($sformatf("only %0d words arrived with credits held back", blend_occupancy));
        return;
      end
    end
    wait_quiet(40);
    if (blend_occupancy != CREDITS)
      fail($sformatf("%0d words arrived against %0d credits", blend_occupancy, CREDITS));
  endtask

  // One credit at a time while a stamp waits, so the latency shows at the ports.
  task automatic pace(input int count);
    int earlier;
    int limit;
    for (int i = 0; i < count; i++) begin
      if (words_to_come() == 0) begin
        fail("testbench: paced credit with no stamp left");
        return;
      end
      wait_quiet(24 + $urandom_range(16, 0));
      if (blend_occupancy != CREDITS) begin
        fail($sformatf("blend buffer holds %0d words before a paced credit", blend_occupancy));
        return;
      end
      earlier = blend_paced;
      @(negedge clk);
      pace_request++;
      limit = 0;
      while (blend_paced == earlier && limit < 4 * LATENCY) begin
        @(negedge clk);
        limit++;
      end
      if (blend_paced == earlier) begin
        fail($sformatf("no coverage word within %0d cycles of a credit", 4 * LATENCY));
        return;
      end
    end
  endtask

  task automatic release_credits(input int count);
    @(negedge clk);
    free_request += count;
    wait_cycles(count + 2);
  endtask

  task automatic spare_credits(input int count);
    @(negedge clk);
    spare_request += count;
    wait_cycles(count + 2);
  endtask

  // Credits held back until 32 words wait in the blend buffer, then paced.
  task automatic paced_probe(input int group, input int count);
    set_blend(BLEND_HOLD, 0);
    push_group(group);
    wait_hold_full();
    pace(count);
    set_blend(BLEND_FREE, 0);
    drain();
  endtask

  // =========================================================================
  // APB access
  // =========================================================================

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output logic aborted,
                              output int waits);
    @(posedge pclk);
    apb_issue_time    = $realtime;
    apb_issue_count   = accepted_count;
    apb_request_write = write;
    apb_request_addr  = addr;
    apb_request_wdata = wdata;
    apb_request++;
    wait (apb_done == apb_request);
    rdata   = apb_result_data;
    error   = apb_result_error;
    aborted = apb_result_aborted;
    waits   = apb_result_waits;
  endtask

  task automatic note_write(input logic [11:0] addr, input logic [31:0] data);
    case ({addr[11:2], 2'b00})
      ADDR_CTRL:   reg_enable   = data[0];
      ADDR_CLIP_X: reg_shadow_x = data & CLIP_MASK;
      ADDR_CLIP_Y: reg_shadow_y = data & CLIP_MASK;
      ADDR_COMMIT: begin
        reg_commit_x = reg_shadow_x;
        reg_commit_y = reg_shadow_y;
      end
      default: ;
    endcase
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;
    apb_transfer(1'b1, addr, data, rdata, error, aborted, waits);
    if (aborted || error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr %b", data, addr, error));
    note_write(addr, data);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    logic aborted;
    int   waits;
    apb_transfer(1'b0, addr, 32'h0, data, error, aborted, waits);
    if (aborted || error !== 1'b0)
      fail($sformatf("read of 0x%03h ended with pslverr %b", addr, error));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    logic        error;
    logic        aborted;
    int          waits;
    apb_transfer(write, addr, wdata, data, error, aborted, waits);
    if (error !== 1'b1)
      fail($sformatf("%s of 0x%03h ended without pslverr", write ? "write" : "read", addr));
    else if (!write && data !== 32'h0)
      fail($sformatf("failed read of 0x%03h returns 0x%08h", addr, data));
  endtask

  // The core holds the registers' configuration once no transfer is in flight.
  task automatic wait_config();
    logic [31:0] status;
    for (int i = 0; i < 64; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status[0] === 1'b0) begin
        sync_core_config();
        return;
      end
    end
    fail("configuration transfer still in progress after 64 reads of STATUS");
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    for (int i = 0; i < 64; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status[1] === 1'b0)
        return;
    end
    fail("STATUS shows the core in reset long after rst_n");
  endtask

  task automatic sync_core_config();
    core_enable = reg_enable;
    core_clip_x = reg_commit_x;
    core_clip_y = reg_commit_y;
  endtask

  task automatic set_config(input int group);
    apb_write(ADDR_CLIP_X, group_clip_x(group));
    apb_write(ADDR_CLIP_Y, group_clip_y(group));
    apb_write(ADDR_COMMIT, 32'h0);
    wait_config();
    apb_write(ADDR_CTRL, {31'h0, group_enable(group)});
    wait_config();
  endtask

  task automatic check_counters();
    apb_expect(ADDR_TRI_COUNT, accepted_count, "TRI_COUNT");
    apb_expect(ADDR_STAMP_COUNT, word_count[31:0], "STAMP_COUNT");
  endtask

  task automatic check_credit(input int count, input logic error);
    apb_expect(ADDR_CREDIT, {23'h0, error, 2'b00, count[5:0]}, "CREDIT");
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic reset_registers();
    reg_enable   = 1'b0;
    reg_shadow_x = CLIP_RESET;
    reg_shadow_y = CLIP_RESET;
    reg_commit_x = CLIP_RESET;
    reg_commit_y = CLIP_RESET;
  endtask

  task automatic assert_core_reset();
    core_reset_time = $realtime;
    rst_n           = 1'b0;
  endtask

  task automatic release_core_reset();
    core_release_time = $realtime;
    rst_n             = 1'b1;
  endtask

  task automatic core_reset_begin();
    assert_core_reset();
    flush_tessellator();
  endtask

  // After rst_n alone the APB side sends its configuration again.
  task automatic core_reset_end();
    release_core_reset();
    sync_core_config();
  endtask

  // Triangles still in the two-entry queue at presetn may be dropped whole,
  // with one more for a triangle that setup is taking. Earlier ones have
  // started and must finish.
  task automatic apb_reset_begin();
    presetn = 1'b0;
    for (int i = pending_drop.size() - 3; i < pending_drop.size(); i++)
      if (i >= 0)
        pending_drop[i] = 1'b1;
    accept_droppable = 1'b1;
    reset_registers();
    sync_core_config();
    flush_tessellator();
  endtask

  task automatic apb_reset_end();
    presetn          = 1'b1;
    accept_droppable = 1'b0;
  endtask

  // Start just after a pclk edge, so that the release after 4 pclk periods
  // also falls there and an access can start in the first cycle after it.
  task automatic align_to_pclk();
    @(posedge pclk);
    #(0.3);
  endtask

  task automatic both_reset_begin();
    assert_core_reset();
    presetn = 1'b0;
    accept_droppable = 1'b1;
    reset_registers();
    sync_core_config();
    flush_tessellator();
  endtask

  task automatic core_reset(input real length);
    core_reset_begin();
    #(length);
    core_reset_end();
  endtask

  task automatic apb_reset(input real length, input logic probe);
    realtime start = $realtime;
    apb_reset_begin();
    if (probe) begin
      repeat (RESET_GRACE + 1) @(posedge pclk);
      apb_probe = 1'b1;
      repeat (3) @(posedge pclk);
      apb_probe = 1'b0;
      @(negedge pclk);
    end
    if (start + length > $realtime)
      #(start + length - $realtime);
    apb_reset_end();
  endtask

  // =========================================================================
  // Forked accesses
  // =========================================================================

  logic        side_done;
  logic [31:0] side_data;
  logic        side_error;
  logic        side_aborted;
  realtime     side_start;
  realtime     side_end;
  realtime     side_issue;
  int          side_waits;
  int          side_count_start;
  int          side_count_end;

  task automatic side_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    side_done  = 1'b0;
    side_start = $realtime;
    apb_transfer(write, addr, wdata, side_data, side_error, side_aborted, side_waits);
    side_issue       = apb_issue_time;
    side_count_start = apb_issue_count;
    side_end       = $realtime;
    side_count_end = accepted_count;
    side_done      = 1'b1;
  endtask

  task automatic side_expect(input logic [31:0] expected, input string name);
    wait (side_done == 1'b1);
    if (side_aborted || side_error !== 1'b0 || side_data !== expected)
      fail($sformatf("%s: read 0x%08h with pslverr %b, expected 0x%08h", name, side_data, side_error, expected));
  endtask

  task automatic side_expect_written(input string name);
    wait (side_done == 1'b1);
    if (side_aborted || side_error !== 1'b0)
      fail($sformatf("%s: aborted %b, pslverr %b", name, side_aborted, side_error));
  endtask

  // =========================================================================
  // Counter reads around a reset
  // =========================================================================

  // A read issued before fail_before must end at once with pslverr. Reads
  // issued before settle may also fail, if error_allowed. Every other read
  // returns a snapshot taken during the read, with 3 or 4 wait states, and
  // after presetn with as many more as the slave's own reset takes to end.
  task automatic check_snapshot_read(input string name, input realtime release_time, input realtime fail_before,
                                     input realtime settle, input logic error_allowed, input logic after_presetn);
    wait (side_done == 1'b1);
    if (side_aborted) begin
      fail($sformatf("%s: TRI_COUNT read aborted", name));
    end else if (side_issue < fail_before) begin
      if (side_error !== 1'b1 || side_data !== 32'h0 || side_waits > 2)
        fail($sformatf("%s: TRI_COUNT read in core reset ended with pslverr %b, data 0x%08h, %0d wait states",
                       name, side_error, side_data, side_waits));
    end else if (side_error === 1'b1) begin
      if (side_issue >= settle || !error_allowed)
        fail($sformatf("%s: TRI_COUNT read issued %0.2f ns after the release ended with pslverr", name,
                       side_issue - release_time));
      else if (side_data !== 32'h0)
        fail($sformatf("%s: failed TRI_COUNT read returns 0x%08h", name, side_data));
    end else if (side_error !== 1'b0) begin
      fail($sformatf("%s: pslverr is %b", name, side_error));
    end else begin
      if (side_data < side_count_start || side_data > side_count_end)
        fail($sformatf("%s: TRI_COUNT reads %0d, triangles taken during the read %0d to %0d", name, side_data,
                       side_count_start, side_count_end));
      if (after_presetn && side_issue < settle) begin
        if (side_waits > RESET_GRACE + SNAPSHOT_WAITS_MAX)
          fail($sformatf("%s: TRI_COUNT read took %0d wait states as presetn ended", name, side_waits));
      end else if (side_waits < SNAPSHOT_WAITS_MIN || side_waits > SNAPSHOT_WAITS_MAX) begin
        fail($sformatf("%s: TRI_COUNT read took %0d wait states", name, side_waits));
      end
    end
  endtask

  task automatic start_counter_read();
    fork
      side_access(1'b0, ADDR_TRI_COUNT, 32'h0);
    join_none
    wait (side_done == 1'b0);
  endtask

  // Reads from well inside rst_n to well after it, while the triangles
  // presented during the reset are taken and counted. A read issued two
  // pclk periods before the release reaches its access phase in the reset.
  task automatic snapshot_around_core_reset(input int group);
    realtime hold = 3 * core_reset_min_ns;
    realtime settle_delay = 4 * clk_period + 4 * PCLK_PERIOD;
    for (int step = 0; step < 34; step++) begin
      realtime offset = -20.0 + 1.7 * step;
      core_reset_begin();
      push_group(group);
      if (offset < 0) begin
        #(hold + offset);
        start_counter_read();
        #(-offset);
        core_reset_end();
      end else begin
        #(hold);
        core_reset_end();
        #(offset);
        start_counter_read();
      end
      check_snapshot_read($sformatf("read %0.1f ns from the rst_n release", offset), core_release_time,
                          core_release_time - 2 * PCLK_PERIOD, core_release_time + settle_delay, 1'b1, 1'b0);
      drain();
    end
    wait_core_running();
    check_counters();
  endtask

  // Reads from the first pclk cycle after presetn on, alone or with rst_n,
  // while triangles queued during the reset are taken and counted.
  task automatic snapshot_after_apb_reset(input int group, input logic with_core);
    realtime release_time;
    realtime settle_delay = RESET_GRACE * PCLK_PERIOD + (with_core ? 4 * clk_period : 0.0);
    for (int edges = 0; edges < 12; edges++) begin
      align_to_pclk();
      if (with_core)
        both_reset_begin();
      else
        apb_reset_begin();
      push_group(group);
      #(apb_reset_min_ns);
      release_time = $realtime;
      if (with_core)
        release_core_reset();
      apb_reset_end();
      sync_core_config();
      repeat (edges) @(posedge pclk);
      start_counter_read();
      check_snapshot_read($sformatf("read %0d pclk edges after %s", edges, with_core ? "both resets" : "presetn"),
                          release_time, 0.0, release_time + settle_delay, with_core, 1'b1);
      drain();
    end
    wait_core_running();
    check_counters();
  endtask

  // rst_n while one paced stamp is at each stage of its way to the port
  task automatic reset_during_word(input int group);
    set_blend(BLEND_HOLD, 0);
    for (int offset = 0; offset <= LATENCY + RESET_EDGES + 3; offset++) begin
      push_group(group);
      wait_hold_full();
      @(negedge clk);
      pace_request++;
      repeat (offset) @(negedge clk);
      #(0.25 * clk_period);
      core_reset(core_reset_min_ns);
    end
    set_blend(BLEND_FREE, 0);
    drain();
    wait_core_running();
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  // =========================================================================
  // Register cross-check
  // =========================================================================

  // Each address is written with data that sets the ends of every field and
  // the bits just outside, after the shadows have been loaded with the
  // complement. Every register is then read back against the model.
  task automatic register_cross_check();
    logic [11:0] targets [] = '{ADDR_CTRL, ADDR_CLIP_X, ADDR_CLIP_Y, ADDR_COMMIT, 12'h005, 12'h00B, 12'h00D,
                                12'h013, ADDR_ID, ADDR_STATUS, ADDR_TRI_COUNT, ADDR_STAMP_COUNT, ADDR_CREDIT,
                                12'h018, 12'h02C, 12'hFFC};
    logic [31:0] patterns [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0FFF_0FFF, 32'hF000_F000, 32'h0001_0001,
                                 32'h0800_0800, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] data;
    foreach (targets[t]) begin
      foreach (patterns[p]) begin
        apb_write(ADDR_CLIP_X, ~patterns[p]);
        apb_write(ADDR_CLIP_Y, ~patterns[p]);
        case ({targets[t][11:2], 2'b00})
          ADDR_CTRL, ADDR_CLIP_X, ADDR_CLIP_Y, ADDR_COMMIT: apb_write(targets[t], patterns[p]);
          default: apb_expect_error(1'b1, targets[t], patterns[p]);
        endcase

        apb_expect(ADDR_ID, ID_VALUE, $sformatf("ID after 0x%08h to 0x%03h", patterns[p], targets[t]));
        apb_expect(ADDR_CTRL, {31'h0, reg_enable}, $sformatf("CTRL after 0x%08h to 0x%03h", patterns[p],
                                                             targets[t]));
        apb_expect(ADDR_CLIP_X, reg_shadow_x, $sformatf("CLIP_X after 0x%08h to 0x%03h", patterns[p],
                                                        targets[t]));
        apb_expect(ADDR_CLIP_Y, reg_shadow_y, $sformatf("CLIP_Y after 0x%08h to 0x%03h", patterns[p],
                                                        targets[t]));
        apb_expect(ADDR_COMMIT, 32'h0, $sformatf("COMMIT after 0x%08h to 0x%03h", patterns[p], targets[t]));
        apb_read(ADDR_STATUS, data);
        if (data[31:1] !== 31'h0)
          fail($sformatf("STATUS reads 0x%08h after 0x%08h to 0x%03h", data, patterns[p], targets[t]));
      end
    end
    wait_config();
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  logic commit_done;

  task automatic commit_after(input int mark, input int limit);
    wait (accepted_total > 0 && last_accepted >= mark);
    apb_write(ADDR_COMMIT, 32'h0);
    wait_config();
    if (last_accepted >= limit)
      fail("testbench: the band clip landed after group 2 had started");
    commit_done = 1'b1;
  endtask

  // Stream of hulls with prompt credits. The band clip of group 2 is
  // committed while group 1 streams, whose words are the same under both
  // rectangles, so the stream never stops for the change.
  task automatic run_workload();
    set_config(0);
    apb_write(ADDR_CLIP_X, group_clip_x(2));
    apb_write(ADDR_CLIP_Y, group_clip_y(2));
    set_blend(BLEND_FREE, 0);

    window_open  = 1'b1;
    window_words = 0;
    commit_done  = 1'b0;
    fork
      commit_after(group_first(1) + group_size(1) / 2, group_first(2));
    join_none
    push_group(0);
    push_group(1);
    push_triangles(2);
    drain();
    wait (commit_done == 1'b1);
    window_open = 1'b0;

    px_per_cycle = 16.0 * window_words / (window_last - window_first + 1);
    $display("workload: %0d stamps in %0d cycles", window_words, window_last - window_first + 1);
    if (window_words != group_words(0) + group_words(1) + group_words(2))
      fail("workload word count differs from the vectors");
    if (px_per_cycle < 16.0)
      fail($sformatf("throughput %0.3f px/cycle is below 16", px_per_cycle));

    paced_probe(3, 8);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  // Stream of slivers that cross a corner of the clip rectangle, whose
  // clipped boxes hold mostly empty lines
  task automatic run_clip_hulls();
    set_config(0);
    set_blend(BLEND_FREE, 0);

    window_open  = 1'b1;
    window_words = 0;
    push_group(0);
    drain();
    window_open = 1'b0;

    px_per_cycle = 16.0 * window_words / (window_last - window_first + 1);
    $display("clip_hulls: %0d stamps in %0d cycles", window_words, window_last - window_first + 1);
    if (window_words != group_words(0))
      fail("clip_hulls word count differs from the vectors");
    if (px_per_cycle < 16.0)
      fail($sformatf("throughput %0.3f px/cycle is below 16", px_per_cycle));

    paced_probe(1, 8);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  // Every stamp after the first 32 is paced.
  task automatic run_latency();
    set_config(0);
    set_blend(BLEND_HOLD, 0);
    push_group(0);
    push_group(1);
    wait_hold_full();
    pace(words_to_come());
    set_blend(BLEND_FREE, 0);
    drain();
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  task automatic run_credits();
    check_credit(CREDITS, 1'b0);
    set_config(0);

    // Count down to 0 and up by single credits
    set_blend(BLEND_HOLD, 0);
    push_group(0);
    wait_hold_full();
    check_credit(0, 1'b0);
    pace(8);
    wait_quiet(40);
    if (words_to_come() != 0)
      fail("testbench: group 0 must hold exactly 40 stamps");
    release_credits(3);
    wait_cycles(10);
    check_credit(3, 1'b0);
    set_blend(BLEND_FREE, 0);
    drain();
    check_credit(CREDITS, 1'b0);

    // Credit at full
    spare_credits(1);
    wait_cycles(10);
    check_credit(CREDITS, 1'b1);
    spare_credits(2);
    wait_cycles(10);
    check_credit(CREDITS, 1'b1);

    // Random credit return and triangle gaps
    set_blend(BLEND_RANDOM, 30);
    send_gap_max = 6;
    send_junk    = 1'b1;
    push_group(1);
    drain();
    send_gap_max = 0;
    send_junk    = 1'b0;
    check_credit(CREDITS, 1'b1);
    check_counters();

    // presetn leaves the credit error
    set_blend(BLEND_FREE, 0);
    apb_reset(apb_reset_min_ns, 1'b0);
    check_credit(CREDITS, 1'b1);
    set_config(2);
    push_group(2);
    drain();
    check_counters();

    // rst_n clears it, and credits during the reset are ignored
    core_reset_begin();
    repeat (RESET_GRACE + 1) @(posedge clk);
    @(negedge clk);
    spare_request += 12;
    #(core_reset_min_ns);
    core_reset_end();
    wait_core_running();
    check_credit(CREDITS, 1'b0);
    check_counters();

    // Reset with a full blend buffer: 32 credits after it, no more
    set_blend(BLEND_HOLD, 0);
    push_group(3);
    wait_hold_full();
    core_reset(core_reset_min_ns);
    push_group(4);
    wait_hold_full();
    wait_quiet(100);
    if (word_count != CREDITS)
      fail($sformatf("%0d words after the reset against %0d credits", word_count, CREDITS));
    pace(4);
    set_blend(BLEND_FREE, 0);
    drain();
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] last;
    logic [11:0] unmapped [16] = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h080,
                                   12'h100, 12'h200, 12'h400, 12'h800, 12'h424, 12'h828, 12'h3FC, 12'hFFC};

    // Reset values
    wait_config();
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL");
    apb_expect(ADDR_CLIP_X, CLIP_RESET, "CLIP_X");
    apb_expect(ADDR_CLIP_Y, CLIP_RESET, "CLIP_Y");
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS");
    apb_expect(ADDR_TRI_COUNT, 32'h0, "TRI_COUNT");
    apb_expect(ADDR_STAMP_COUNT, 32'h0, "STAMP_COUNT");
    check_credit(CREDITS, 1'b0);
    apb_expect(12'h003, ID_VALUE, "ID at 0x003");
    apb_expect(12'h00A, CLIP_RESET, "CLIP_X at 0x00A");

    // Errors
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    apb_expect_error(1'b1, ADDR_ID, 32'h0);
    apb_expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect_error(1'b1, ADDR_TRI_COUNT, 32'h1234);
    apb_expect_error(1'b1, ADDR_STAMP_COUNT, 32'h1234);
    apb_expect_error(1'b1, ADDR_CREDIT, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after writes");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after stray writes");
    apb_expect(ADDR_CLIP_X, CLIP_RESET, "CLIP_X after stray writes");
    apb_expect(ADDR_CLIP_Y, CLIP_RESET, "CLIP_Y after stray writes");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after stray writes");

    // Shadow registers stay out of the core until COMMIT
    apb_write(ADDR_CLIP_X, 32'hFFFF_FFFF);
    apb_expect(ADDR_CLIP_X, CLIP_MASK, "CLIP_X all ones");
    apb_write(ADDR_CLIP_Y, 32'hFFFF_FFFF);
    apb_expect(ADDR_CLIP_Y, CLIP_MASK, "CLIP_Y all ones");
    apb_write(ADDR_CLIP_X, group_clip_x(2));
    apb_write(ADDR_CLIP_Y, group_clip_y(2));
    apb_expect(ADDR_CLIP_X, group_clip_x(2), "CLIP_X");
    apb_expect(ADDR_CLIP_Y, group_clip_y(2), "CLIP_Y");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail("STATUS does not show the configuration transfer after a CTRL write");
    wait_config();
    apb_expect(ADDR_CTRL, 32'h1, "CTRL");
    push_group(0);
    drain();
    check_counters();

    // Triangles while disabled are counted and draw nothing
    apb_write(ADDR_CTRL, 32'h0);
    wait_config();
    push_group(1);
    drain();
    check_counters();

    // COMMIT
    apb_write(ADDR_COMMIT, 32'hFFFF_FFFF);
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail("STATUS does not show the configuration transfer after a COMMIT write");
    wait_config();
    apb_write(ADDR_CTRL, 32'h1);
    wait_config();
    push_group(2);
    drain();

    // Writes while a transfer is in flight: the last one wins
    apb_write(ADDR_CLIP_X, group_clip_x(0));
    apb_write(ADDR_CLIP_Y, group_clip_y(0));
    apb_write(ADDR_COMMIT, 32'h0);
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CLIP_X, group_clip_x(2));
    apb_write(ADDR_CLIP_Y, group_clip_y(2));
    apb_write(ADDR_COMMIT, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    wait_config();

    // Counters read while triangles stream
    push_group(2);
    last = 0;
    while (words_to_come() > 0) begin
      int earlier = accepted_count;
      apb_read(ADDR_TRI_COUNT, data);
      if (data < last || data < earlier || data > accepted_count)
        fail($sformatf("TRI_COUNT 0x%08h outside %0d to %0d while streaming", data, earlier, accepted_count));
      last = data;
    end
    drain();
    check_counters();
    apb_expect_error(1'b1, ADDR_TRI_COUNT, 32'h0);
    check_counters();

    register_cross_check();
    set_config(3);
    paced_probe(3, 6);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  // Clip and enable change while a long triangle waits for credits and no
  // other triangle is queued: it keeps the old configuration, the next ones
  // take the new one.
  task automatic run_clip();
    set_config(0);
    set_blend(BLEND_HOLD, 0);
    push_group(0);
    wait_hold_full();
    if (words_to_come() < 50)
      fail("testbench: long triangle too short for the clip change");
    apb_write(ADDR_CLIP_X, group_clip_x(1));
    apb_write(ADDR_CLIP_Y, group_clip_y(1));
    apb_write(ADDR_COMMIT, 32'h0);
    wait_config();
    push_group(1);
    set_blend(BLEND_FREE, 0);
    drain();

    set_blend(BLEND_HOLD, 0);
    push_group(2);
    wait_hold_full();
    apb_write(ADDR_CTRL, 32'h0);
    wait_config();
    push_group(3);
    set_blend(BLEND_FREE, 0);
    drain();
    check_counters();

    // Rectangles at the limits
    for (int group = 4; group < 10; group++) begin
      set_config(group);
      push_group(group);
      drain();
    end
    check_counters();

    set_config(10);
    paced_probe(10, 6);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;

    // rst_n alone in mid-traffic, a triangle in the first cycle after it
    set_config(0);
    set_blend(BLEND_FREE, 0);
    send_gap_max = 2;
    send_junk    = 1'b1;
    push_group(0);
    wait_words(group_words(0) / 3);
    #($urandom_range(999, 0) * 0.001);
    core_reset_begin();
    #(core_reset_min_ns);
    fork
      side_access(1'b0, ADDR_CLIP_X, 32'h0);
    join_none
    core_reset_end();
    push_group(1);
    side_expect(reg_shadow_x, "CLIP_X read as rst_n ends");
    drain();
    send_gap_max = 0;
    send_junk    = 1'b0;
    check_counters();
    check_credit(CREDITS, 1'b0);

    // rst_n with 32 words in the blend buffer
    set_blend(BLEND_HOLD, 0);
    push_group(2);
    wait_hold_full();
    core_reset(core_reset_min_ns);
    push_group(3);
    wait_hold_full();
    wait_quiet(100);
    if (word_count != CREDITS)
      fail($sformatf("%0d words after the reset against %0d credits", word_count, CREDITS));
    pace(4);
    set_blend(BLEND_FREE, 0);
    drain();
    check_counters();

    // Long rst_n: counter reads fail at once, the configuration is kept
    core_reset_begin();
    for (int i = 0; i < 20; i++) begin
      apb_read(ADDR_STATUS, data);
      if (data[1] === 1'b1)
        break;
    end
    if (data[1] !== 1'b1)
      fail("STATUS does not show the core in reset");
    begin
      logic error;
      logic aborted;
      int   waits;
      logic [11:0] counters [3] = '{ADDR_TRI_COUNT, ADDR_STAMP_COUNT, ADDR_CREDIT};
      foreach (counters[i]) begin
        apb_transfer(1'b0, counters[i], 32'h0, data, error, aborted, waits);
        if (aborted || error !== 1'b1 || data !== 32'h0 || waits > 2)
          fail($sformatf("read of 0x%03h in core reset: pslverr %b, data 0x%08h, %0d wait states", counters[i],
                         error, data, waits));
      end
    end
    apb_expect(ADDR_CLIP_X, reg_shadow_x, "CLIP_X in core reset");
    apb_write(ADDR_CLIP_X, group_clip_x(4));
    apb_write(ADDR_CLIP_Y, group_clip_y(4));
    apb_write(ADDR_COMMIT, 32'h0);
    @(negedge clk);
    spare_request += 10;
    apb_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1)
      fail("STATUS does not show the core in reset");
    sync_core_config();
    push_group(4);
    wait_cycles(40);
    core_reset_end();
    drain();
    wait_core_running();
    check_counters();
    check_credit(CREDITS, 1'b0);

    // rst_n with a word at each stage, then counter reads around rst_n
    reset_during_word(6);
    apb_write(ADDR_CTRL, 32'h0);
    wait_config();
    snapshot_around_core_reset(7);
    apb_write(ADDR_CTRL, 32'h1);
    wait_config();

    paced_probe(5, 6);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;

    // presetn alone in mid-traffic
    set_config(0);
    set_blend(BLEND_FREE, 0);
    push_group(0);
    wait_words(group_words(0) / 4);
    align_to_pclk();
    fork
      side_access(1'b0, ADDR_CLIP_X, 32'h0);
    join_none
    apb_reset(apb_reset_min_ns, 1'b0);
    push_group(1);
    side_expect(CLIP_RESET, "CLIP_X read as presetn ends");
    drain();
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after presetn");
    apb_expect(ADDR_CLIP_Y, CLIP_RESET, "CLIP_Y after presetn");
    check_counters();
    check_credit(CREDITS, 1'b0);

    // A write held in presetn has no effect, and one in the first cycle after it counts
    set_config(2);
    push_group(2);
    wait_words(word_count + group_words(2) / 4);
    align_to_pclk();
    fork
      side_access(1'b1, ADDR_CLIP_X, group_clip_x(2));
    join_none
    apb_reset(4 * PCLK_PERIOD * 3, 1'b1);
    side_expect_written("CLIP_X write as presetn ends");
    note_write(ADDR_CLIP_X, group_clip_x(2));
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after a write in presetn");
    apb_expect(ADDR_CLIP_X, group_clip_x(2), "CLIP_X written as presetn ends");
    drain();
    check_counters();

    // presetn during counter reads
    for (int i = 0; i < 8; i++) begin
      fork
        side_access(1'b0, ADDR_TRI_COUNT, 32'h0);
      join_none
      #(2.0 + i * 3.7);
      apb_reset(apb_reset_min_ns, 1'b0);
      wait (side_done == 1'b1);
      if (!side_aborted && side_error === 1'b0 && side_data !== accepted_count)
        fail($sformatf("TRI_COUNT read across presetn returns 0x%08h", side_data));
      check_counters();
    end

    set_config(4);
    snapshot_after_apb_reset(4, 1'b0);

    set_config(2);
    push_group(2);
    drain();
    set_config(3);
    paced_probe(3, 6);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  task automatic run_reset_both();
    for (int variant = 0; variant < 3; variant++) begin
      set_config(0);
      set_blend(BLEND_FREE, 0);
      push_group(0);
      wait_words(word_count + group_words(0) / 3);
      align_to_pclk();
      fork
        side_access(1'b0, ADDR_ID, 32'h0);
      join_none
      both_reset_begin();
      #(apb_reset_min_ns);
      if (variant == 0) begin
        release_core_reset();
        apb_reset_end();
        sync_core_config();
      end else if (variant == 1) begin
        core_reset_end();
        #(7.3);
        apb_reset_end();
      end else begin
        apb_reset_end();
        #(7.3);
        core_reset_end();
      end
      push_group(1);
      side_expect(ID_VALUE, "ID read as the resets end");
      drain();
      apb_expect(ADDR_CTRL, 32'h0, "CTRL after both resets");
      apb_expect(ADDR_CLIP_X, CLIP_RESET, "CLIP_X after both resets");
      wait_core_running();
      check_counters();
      check_credit(CREDITS, 1'b0);
    end

    snapshot_after_apb_reset(3, 1'b1);

    set_config(2);
    push_group(2);
    drain();
    paced_probe(2, 6);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  // rst_n at every cycle of a configuration transfer, then of a counter read
  task automatic run_sweep_core();
    int group;
    int failed_reads = 0;
    set_config(0);
    set_blend(BLEND_FREE, 0);
    for (int i = 0; i < SWEEP_STEPS; i++) begin
      group = (i % 2 == 0) ? 1 : 0;
      apb_write(ADDR_CLIP_X, group_clip_x(group));
      apb_write(ADDR_CLIP_Y, group_clip_y(group));
      apb_write(ADDR_COMMIT, 32'h0);
      #(i * SWEEP_STEP_NS);
      core_reset(core_reset_min_ns);
      push_group(group);
      drain();
    end
    wait_core_running();
    check_counters();

    for (int i = 0; i < SWEEP_STEPS; i++) begin
      int earlier;
      if (i > 0)
        failed_reads += side_error;
      push_group(group);
      drain();
      earlier = accepted_count;
      fork
        side_access(1'b0, ADDR_TRI_COUNT, 32'h0);
      join_none
      #(i * SWEEP_STEP_NS);
      core_reset(core_reset_min_ns);
      push_group(group);
      wait (side_done == 1'b1);
      if (side_aborted)
        fail("TRI_COUNT read aborted");
      else if (side_error === 1'b1 && side_data !== 32'h0)
        fail($sformatf("failed TRI_COUNT read returns 0x%08h", side_data));
      else if (side_error === 1'b1 && side_end - (core_reset_time > side_start ? core_reset_time : side_start) >
               6 * PCLK_PERIOD)
        fail($sformatf("TRI_COUNT read in core reset took %0.1f ns to fail", side_end - core_reset_time));
      else if (side_error === 1'b0 && side_data !== earlier && side_data !== 32'h0)
        fail($sformatf("TRI_COUNT read across rst_n returns 0x%08h, expected %0d or 0", side_data, earlier));
      drain();
      wait_core_running();
      check_counters();
    end

    failed_reads += side_error;
    $display("%0d of %0d counter reads ended with pslverr", failed_reads, SWEEP_STEPS);
    if (failed_reads == 0 || failed_reads == SWEEP_STEPS)
      fail("the sweep did not reach both outcomes of a counter read");

    set_config(2);
    paced_probe(2, 6);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  // presetn, alone or with rst_n, at every cycle of a configuration transfer
  task automatic run_sweep_apb();
    int group;
    set_config(0);
    set_blend(BLEND_FREE, 0);
    for (int i = 0; i < SWEEP_STEPS; i++) begin
      group = (i % 2 == 0) ? 1 : 0;
      apb_write(ADDR_CLIP_X, group_clip_x(group));
      apb_write(ADDR_CLIP_Y, group_clip_y(group));
      apb_write(ADDR_COMMIT, 32'h0);
      #(i * SWEEP_STEP_NS);
      if (i % 4 < 2) begin
        apb_reset(apb_reset_min_ns, 1'b0);
      end else begin
        both_reset_begin();
        #(apb_reset_min_ns);
        release_core_reset();
        apb_reset_end();
        sync_core_config();
      end
      push_group(2);
      drain();
      wait_core_running();
      check_counters();
      set_config(group);
      push_group(group);
      drain();
    end

    set_config(3);
    paced_probe(3, 6);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  logic reader_stop;
  logic reader_stopped;

  task automatic read_counters_until_stop();
    logic [31:0] data;
    logic [31:0] last_tri;
    logic [31:0] last_stamp;
    longint      words_earlier;
    int          tris_earlier;
    last_tri   = 0;
    last_stamp = 0;
    while (!reader_stop) begin
      words_earlier = word_count;
      tris_earlier  = accepted_count;
      apb_read(ADDR_STAMP_COUNT, data);
      if (data < last_stamp || data < words_earlier || data > word_count + CREDITS)
        fail($sformatf("STAMP_COUNT %0d outside %0d to %0d", data, words_earlier, word_count + CREDITS));
      last_stamp = data;
      apb_read(ADDR_TRI_COUNT, data);
      if (data < last_tri || data < tris_earlier || data > accepted_count)
        fail($sformatf("TRI_COUNT %0d outside %0d to %0d", data, tris_earlier, accepted_count));
      last_tri = data;
      apb_read(ADDR_CREDIT, data);
      if (data[31:6] !== 26'h0 || data[5:0] > CREDITS)
        fail($sformatf("CREDIT reads 0x%08h", data));
      if ($urandom_range(3, 0) == 0)
        apb_write(ADDR_CTRL, 32'h1);
      repeat ($urandom_range(5, 0)) @(posedge pclk);
    end
    reader_stopped = 1'b1;
  endtask

  // Small triangles so that setup never waits for a slot. Runs of every gap
  // from 0 to 9 cycles, bursts and random gaps make the tessellator's pushes
  // meet setup's pops at every phase of its frame and every occupancy.
  task automatic run_queue_stress(input int group);
    int count = group_size(group);
    int gaps [$];

    for (int gap = 0; gap <= 9; gap++)
      repeat (12) gaps.push_back(gap);
    for (int burst = 1; burst <= 9; burst++) begin
      gaps.push_back(0);
      gaps.push_back(0);
      gaps.push_back(burst);
      gaps.push_back(0);
      gaps.push_back(9 - burst + 1);
    end
    while (gaps.size() < count)
      gaps.push_back($urandom_range(9, 0));

    set_blend(BLEND_FREE, 0);
    send_junk = 1'b1;
    @(negedge clk);
    send_gaps   = gaps;
    queue_watch = 1'b1;
    push_group(group);
    drain();
    queue_watch = 1'b0;
    send_junk   = 1'b0;
  endtask

  // Random gaps, random credit return and counter reads alongside
  task automatic run_random();
    set_config(0);
    set_blend(BLEND_RANDOM, 45);
    send_gap_max   = 4;
    send_junk      = 1'b1;
    reader_stop    = 1'b0;
    reader_stopped = 1'b0;
    fork
      read_counters_until_stop();
    join_none
    push_group(0);
    drain();
    reader_stop = 1'b1;
    wait (reader_stopped == 1'b1);
    send_gap_max = 0;
    send_junk    = 1'b0;
    wait_config();
    check_counters();

    run_queue_stress(2);
    check_counters();

    paced_probe(1, 6);
    check_counters();
    check_credit(CREDITS, 1'b0);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    real watchdog_ns;
    int  seed;

    errors           = 0;
    running          = 1'b0;
    cycle            = 0;
    rst_n            = 1'b0;
    presetn          = 1'b0;
    tri_valid        = 1'b0;
    tri_data         = '0;
    scan_en          = 1'b0;
    scan_in          = '0;
    send_gap_max     = 0;
    send_junk        = 1'b0;
    tess_flush       = 1'b0;
    tri_taken        = 1'b0;
    tri_loaded       = 1'b0;
    tri_junk         = 1'b0;
    tri_current      = 0;
    tri_gap          = 0;
    word_index       = 0;
    accept_droppable = 1'b0;
    accepted_total   = 0;
    last_accepted    = 0;
    accepted_count   = 0;
    word_count       = 0;
    last_word_cycle  = 0;
    last_activity    = 0;
    core_entry_edges = 0;
    core_exit_edges  = 0;
    core_release_time = 0;
    last_edge_time   = 0;
    queue_free_cycle = 0;
    queue_leave_cycle = 0;
    queue_watch      = 1'b0;
    ready_low_run    = 0;
    dropped          = 0;
    window_open      = 1'b0;
    window_words     = 0;
    window_first     = 0;
    window_last      = 0;
    px_per_cycle     = 0.0;
    blend_mode       = BLEND_FREE;
    blend_percent    = 0;
    pace_request     = 0;
    free_request     = 0;
    spare_request    = 0;
    apb_request      = 0;
    apb_request_write = 1'b0;
    apb_request_addr = '0;
    apb_request_wdata = '0;
    apb_probe        = 1'b0;
    side_done        = 1'b0;
    side_data        = '0;
    side_error       = 1'b0;
    side_aborted     = 1'b0;
    side_start       = 0;
    side_end         = 0;
    side_issue       = 0;
    side_waits       = 0;
    side_count_start = 0;
    side_count_end   = 0;
    apb_issue_time   = 0;
    apb_issue_count  = 0;
    core_reset_time  = 0;
    commit_done      = 1'b0;
    reader_stop      = 1'b0;
    reader_stopped   = 1'b0;
    reset_registers();
    sync_core_config();
    // Shortest resets the interface allows
    core_reset_min_ns = 4 * PCLK_PERIOD;
    apb_reset_min_ns  = 6 * PCLK_PERIOD;

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    $readmemh({"tests/cases/top/", test_name, "_tri.hex"}, tri_mem);
    $readmemh({"tests/cases/top/", test_name, "_tab.hex"}, tab_mem);
    $readmemh({"tests/cases/top/", test_name, "_cov.hex"}, cov_mem);
    $readmemh({"tests/cases/top/", test_name, "_grp.hex"}, grp_mem);

    case (test_name)
      "workload":   watchdog_ns = 60000.0;
      "sweep_core": watchdog_ns = 80000.0;
      "sweep_apb":  watchdog_ns = 80000.0;
      default:      watchdog_ns = 40000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    // Power-up from whatever state, both resets for the longer minimum
    #(apb_reset_min_ns);
    release_core_reset();
    presetn = 1'b1;
    running = 1'b1;

    case (test_name)
      "workload":   run_workload();
      "clip_hulls": run_clip_hulls();
      "latency":    run_latency();
      "credits":    run_credits();
      "apb":        run_apb();
      "clip":       run_clip();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_both": run_reset_both();
      "sweep_core": run_sweep_core();
      "sweep_apb":  run_sweep_apb();
      "random":     run_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
