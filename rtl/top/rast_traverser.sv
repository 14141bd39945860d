// ---------------------------------------------------------------------------
// rast_traverser.sv  Exact line spans and one stamp per cycle
// ---------------------------------------------------------------------------

module rast_traverser #(
  parameter int          SLOTS      = 3,
  parameter int          FIFO_DEPTH = 8,
  parameter logic [10:0] BREAKS     = 11'b11001001000
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 slot_filled,
  input  logic [SLOTS*594-1:0] slot_data,
  output logic                 slot_release,

  input  logic                 issue_allowed,
  output logic                 span_load,
  output logic [1:0]           span_slot,
  output logic                 issue,
  output logic [1:0]           issue_slot,
  output logic [9:0]           issue_rx,
  output logic [9:0]           issue_ry
);

  localparam int SLOT_BITS  = 594;
  localparam int SLOT_INDEX = 2;
  localparam int FIFO_INDEX = $clog2(FIFO_DEPTH);
  localparam int STRIDES    = 9;

  // The span queue pointers wrap by overflow, so FIFO_DEPTH is a power of two

  // Bound classes of one edge on one line
  localparam logic [1:0] CLASS_FREE  = 2'd0;
  localparam logic [1:0] CLASS_EMPTY = 2'd1;
  localparam logic [1:0] CLASS_LOWER = 2'd2;
  localparam logic [1:0] CLASS_UPPER = 2'd3;

  // ===========================================================================
  // Slot fields for the line engine
  // ===========================================================================

  logic        [SLOT_INDEX-1:0] load_slot;
  logic        [SLOT_BITS-1:0]  load_fields;
  logic                         load_walk;
  logic        [9:0]            load_width;
  logic        [9:0]            load_height;
  logic signed [16:0]           load_a [3];
  logic signed [16:0]           load_b [3];
  logic signed [35:0]           load_c [3];
  logic signed [16:0]           load_alpha [3];
  logic signed [16:0]           load_beta [3];
  logic signed [16:0]           load_step [3];
  logic signed [29:0]           load_na [3];
  logic signed [29:0]           load_nb [3];
  logic signed [31:0]           load_lead [3];
  logic signed [31:0]           load_tail [3];

  assign load_fields = slot_data[load_slot*SLOT_BITS +: SLOT_BITS];
  assign load_walk   = load_fields[0];
  assign load_width  = load_fields[30:21];
  assign load_height = load_fields[40:31];

  // Alpha runs along the line, beta across lines. The slot holds K, each
  // edge at its most inside pixel centre of the box origin stamp, and a
  // line passes the edge where 64*alpha*run + K + 64*beta*line >= 0.
  // For alpha > 0 that is run >= ceil(-K/(64*alpha)) = floor(N/alpha) with
  // N = alpha - 1 - floor(K/64); for alpha <= 0 it is run <= floor(N/|alpha|)
  // with N = floor(K/64). Dividing by 64 first is exact, and N moves by
  // -beta or +beta from line to line.
  for (genvar j = 0; j < 3; j++) begin : g_load
    logic signed [29:0] k_scaled;

    assign load_a[j]     = load_fields[41 + 34*j +: 17];
    assign load_b[j]     = load_fields[58 + 34*j +: 17];
    assign load_c[j]     = load_fields[143 + 36*j +: 36];
    assign load_alpha[j] = load_walk ? load_b[j] : load_a[j];
    assign load_beta[j]  = load_walk ? load_a[j] : load_b[j];
    assign k_scaled      = load_c[j][35:6];
    assign load_step[j]  = (load_alpha[j] > 17'sd0) ? -load_beta[j] : load_beta[j];
    assign load_na[j]    = (load_alpha[j] > 17'sd0) ? 30'(load_alpha[j]) + ~k_scaled : k_scaled;
    assign load_nb[j]    = load_na[j] + 30'(load_step[j]);
    assign load_lead[j]  = 32'(k_scaled) - 32'(load_beta[j]);
    assign load_tail[j]  = 32'(k_scaled) + (32'(load_beta[j]) <<< 1);
  end

  // Line margins. Edge j leaves line l empty when
  // m_j(l) = floor(K/64) + max(alpha,0)*run_max + beta*l is negative, since no
  // stamp of the box on that line then passes it. m_j is linear in l, so an
  // edge with beta > 0 empties every line before some line and one with
  // beta <= 0 every line after one. The engine keeps m_j at the line before
  // its next pair (lead) and at the line after it (tail). The product term
  // is added in the first cycle after the load, which launches lines 0 and 1
  // as before, so no latency is added.

  // ===========================================================================
  // Line engine, two lines per cycle
  // ===========================================================================

  logic                         engine_active;
  logic        [SLOT_INDEX-1:0] engine_slot;
  logic                         engine_walk;
  logic        [9:0]            engine_line;
  logic        [9:0]            engine_line_max;
  logic        [9:0]            engine_run_max;
  logic signed [16:0]           engine_alpha [3];
  logic signed [16:0]           engine_step [3];
  logic signed [29:0]           engine_na [3];
  logic signed [29:0]           engine_nb [3];
  logic signed [16:0]           engine_beta [3];
  logic signed [31:0]           engine_lead [3];
  logic signed [31:0]           engine_tail [3];
  logic                         engine_fresh;
  logic        [10:0]           lines_left;
  logic signed [31:0]           margin_product [3];
  logic        [STRIDES:1]      stride_clear;
  logic        [STRIDES:1]      stride_fits;
  logic        [STRIDES:1]      stride_take;
  logic                         tail_empty;
  logic                         skip;
  logic        [STRIDES:1]      advance;
  logic        [SLOT_INDEX:0]   slots_ready;
  logic        [FIFO_INDEX+1:0] fifo_credit;
  logic                         launch;
  logic                         last_pair;
  logic                         second_line;
  logic                         load_next;
  logic                         clk_engine;

  assign launch      = engine_active & (fifo_credit >= (FIFO_INDEX+2)'(2));
  assign last_pair   = (({1'b0, engine_line} + 11'd1) >= {1'b0, engine_line_max}) | tail_empty;
  assign second_line = engine_line < engine_line_max;
  assign load_next   = (~engine_active | (launch & last_pair)) & (slots_ready != '0);

  // Empty lines
  assign lines_left = {1'b0, engine_line_max} - {1'b0, engine_line};

  always_comb begin
    tail_empty = 1'b0;
    for (int j = 0; j < 3; j++) begin
      if (engine_beta[j] <= 17'sd0 && engine_tail[j] < 32'sd0) begin
        tail_empty = ~engine_fresh;
      end
    end
  end

  // A stride of 2^k lines is skipped when one edge with beta > 0 empties its
  // last line and at least one line of the box follows it
  for (genvar k = 1; k <= STRIDES; k++) begin : g_stride
    logic [2:0] clear;

    for (genvar j = 0; j < 3; j++) begin : g_edge
      assign clear[j] = (engine_beta[j] > 17'sd0) & ((engine_lead[j] + (32'(engine_beta[j]) <<< k)) < 32'sd0);
    end

    assign stride_clear[k] = |clear;
    assign stride_fits[k]  = lines_left >= 11'(1 << k);
    assign stride_take[k]  = stride_clear[k] & stride_fits[k];
  end

  // The widest stride wins; a pair may go to the dividers in the same cycle
  assign skip = engine_active & ~engine_fresh & ~tail_empty & stride_take[1];

  for (genvar k = 1; k <= STRIDES; k++) begin : g_advance
    if (k == STRIDES) begin : g_widest
      assign advance[k] = skip & stride_take[k];
    end else begin : g_narrower
      assign advance[k] = skip & stride_take[k] & ~stride_take[k+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_fresh  <= 1'b0;
      load_slot     <= '0;
      slots_ready   <= '0;
    end else begin
      engine_fresh <= load_next;
      if (load_next) begin
        engine_active <= 1'b1;
        load_slot     <= (load_slot == SLOT_INDEX'(SLOTS - 1)) ? '0 : load_slot + 1'b1;
      end else if (launch & last_pair) begin
        engine_active <= 1'b0;
      end
      slots_ready <= slots_ready + {{SLOT_INDEX{1'b0}}, slot_filled} - {{SLOT_INDEX{1'b0}}, load_next};
    end
  end

  rast_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (load_next | launch | skip | engine_fresh),
    .test_enable (scan_en),
    .gated_clk   (clk_engine)
  );

  // A lower bound edge reaches its best stamp at run_max
  for (genvar j = 0; j < 3; j++) begin : g_margin
    assign margin_product[j] = (engine_fresh && engine_alpha[j] > 17'sd0)
                             ? 32'(engine_alpha[j][15:0] * engine_run_max) : 32'sd0;
  end

  logic [9:0] line_advance;
  logic [5:0] step_shift;

  // Lines moved this cycle: a stride, a launched pair, or none
  always_comb begin
    line_advance = launch ? 10'd2 : 10'd0;
    step_shift   = launch ? 6'd1 : 6'd0;
    for (int k = 1; k <= STRIDES; k++) begin
      if (advance[k]) begin
        line_advance = 10'(1 << k);
        step_shift   = 6'(k);
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (load_next) begin
      engine_slot     <= load_slot;
      engine_walk     <= load_walk;
      engine_line     <= '0;
      engine_line_max <= load_walk ? load_width : load_height;
      engine_run_max  <= load_walk ? load_height : load_width;
      engine_alpha    <= load_alpha;
      engine_step     <= load_step;
      engine_na       <= load_na;
      engine_nb       <= load_nb;
      engine_beta     <= load_beta;
      engine_lead     <= load_lead;
      engine_tail     <= load_tail;
    end else begin
      engine_line <= engine_line + line_advance;
      for (int j = 0; j < 3; j++) begin
        engine_na[j]   <= engine_na[j] + (line_advance == '0 ? 30'sd0 : 30'(engine_step[j]) <<< step_shift);
        engine_nb[j]   <= engine_nb[j] + (line_advance == '0 ? 30'sd0 : 30'(engine_step[j]) <<< step_shift);
        engine_lead[j] <= engine_lead[j] + margin_product[j]
                        + (line_advance == '0 ? 32'sd0 : 32'(engine_beta[j]) <<< step_shift);
        engine_tail[j] <= engine_tail[j] + margin_product[j]
                        + (line_advance == '0 ? 32'sd0 : 32'(engine_beta[j]) <<< step_shift);
      end
    end
  end

  // ===========================================================================
  // Bounds per edge
  // ===========================================================================

  logic [2:0][1:0][9:0] quotient;
  logic [2:0][3:0]      classes_out;
  logic [28:0]          pair_side_out;
  logic                 pair_valid;

  for (genvar j = 0; j < 3; j++) begin : g_edge
    logic [15:0]      divisor;
    logic [1:0][15:0] remainder;
    logic [1:0][9:0]  dividend;
    logic [1:0][1:0]  line_class;
    logic [28:0]      side_in;
    logic [28:0]      side_out;
    logic             valid_out;

    assign divisor = engine_alpha[j][16] ? 16'(-engine_alpha[j]) : engine_alpha[j][15:0];

    // A negative N frees a lower bound and empties an upper one
    for (genvar line = 0; line < 2; line++) begin : g_line
      logic signed [29:0] numerator;
      logic               saturated;

      assign numerator = (line == 0) ? engine_na[j] : engine_nb[j];
      assign saturated = numerator[28:10] >= 19'(divisor);

      always_comb begin
        if (engine_alpha[j] == '0) begin
          line_class[line] = numerator[29] ? CLASS_EMPTY : CLASS_FREE;
        end else if (!engine_alpha[j][16]) begin
          line_class[line] = numerator[29] ? CLASS_FREE : saturated ? CLASS_EMPTY : CLASS_LOWER;
        end else begin
          line_class[line] = numerator[29] ? CLASS_EMPTY : saturated ? CLASS_FREE : CLASS_UPPER;
        end
      end

      assign remainder[line] = numerator[25:10];
      assign dividend[line]  = numerator[9:0];
    end

    if (j == 0) begin : g_pair
      assign side_in = {last_pair, second_line, 2'(engine_slot), engine_walk,
                        engine_line, engine_run_max, line_class[1], line_class[0]};
    end else begin : g_class
      assign side_in = {25'd0, line_class[1], line_class[0]};
    end

    rast_divider_span #(
      .SIDE_BITS (29),
      .BREAKS    (BREAKS)
    ) u_divider (
      .clk       (clk),
      .rst_n     (rst_n),
      .valid_in  (launch),
      .valid_out (valid_out),
      .divisor   (divisor),
      .remainder (remainder),
      .dividend  (dividend),
      .side_in   (side_in),
      .quotient  (quotient[j]),
      .side_out  (side_out)
    );

    assign classes_out[j] = side_out[3:0];
    if (j == 0) begin : g_pair_out
      assign pair_side_out = side_out;
      assign pair_valid    = valid_out;
    end
  end

  // ===========================================================================
  // Spans
  // ===========================================================================

  logic       exit_valid;
  logic       exit_last;
  logic       exit_second;
  logic [1:0] exit_slot;
  logic       exit_walk;
  logic [9:0] exit_line;
  logic [9:0] exit_run_max;

  assign exit_valid = pair_valid;
  assign {exit_last, exit_second, exit_slot, exit_walk, exit_line, exit_run_max} = pair_side_out[28:4];

  logic [1:0]       span_push;
  logic [1:0][9:0]  span_lo;
  logic [1:0][9:0]  span_hi;
  logic [1:0][32:0] span_entry;
  logic [1:0]       span_empty;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      span_lo[line]    = '0;
      span_hi[line]    = exit_run_max;
      span_empty[line] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        case (classes_out[j][2*line +: 2])
          CLASS_EMPTY: span_empty[line] = 1'b1;
          CLASS_LOWER: if (quotient[j][line] > span_lo[line]) span_lo[line] = quotient[j][line];
          CLASS_UPPER: if (quotient[j][line] < span_hi[line]) span_hi[line] = quotient[j][line];
          default:     ;
        endcase
      end
      span_push[line]  = exit_valid & ~span_empty[line] & (span_lo[line] <= span_hi[line])
                       & ((line == 0) | exit_second);
      span_entry[line] = {exit_slot, exit_walk, 10'(exit_line + 10'(line)), span_lo[line], span_hi[line]};
    end
  end

  // ===========================================================================
  // Span queue
  // ===========================================================================

  logic [FIFO_DEPTH-1:0][32:0] fifo;
  logic [FIFO_INDEX-1:0]       fifo_write;
  logic [FIFO_INDEX-1:0]       fifo_read;
  logic [FIFO_INDEX:0]         fifo_count;
  logic [32:0]                 fifo_head;
  logic                        fifo_pop;
  logic [1:0]                  push_count;

  assign push_count = {1'b0, span_push[0]} + {1'b0, span_push[1]};
  assign fifo_head  = fifo[fifo_read];

  // The first entry of a pair goes to the write pointer, the second after it
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic        clk_entry;
    logic        take_first;
    logic        take_second;
    logic [32:0] entry;

    assign take_first  = span_push[0] & (fifo_write == FIFO_INDEX'(e));
    assign take_second = span_push[1] & ((fifo_write + FIFO_INDEX'(span_push[0])) == FIFO_INDEX'(e));

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first | take_second),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= take_first ? span_entry[0] : span_entry[1];
    end

    assign fifo[e] = entry;
  end

  // Credits count free entries, less two for every pair still in the dividers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write  <= '0;
      fifo_read   <= '0;
      fifo_count  <= '0;
      fifo_credit <= (FIFO_INDEX+2)'(FIFO_DEPTH);
    end else begin
      fifo_write  <= fifo_write + FIFO_INDEX'(push_count);
      fifo_read   <= fifo_read + FIFO_INDEX'(fifo_pop);
      fifo_count  <= fifo_count + (FIFO_INDEX+1)'(push_count) - (FIFO_INDEX+1)'(fifo_pop);
      fifo_credit <= fifo_credit
                   - (launch ? (FIFO_INDEX+2)'(2) : '0)
                   + (exit_valid ? (FIFO_INDEX+2)'(2) - (FIFO_INDEX+2)'(push_count) : '0)
                   + (FIFO_INDEX+2)'(fifo_pop);
    end
  end

  // ===========================================================================
  // Issue register
  // ===========================================================================

  logic                  stamp_valid;
  logic [SLOT_INDEX-1:0] stamp_slot;
  logic                  stamp_walk;
  logic [9:0]            stamp_rx;
  logic [9:0]            stamp_ry;
  logic [9:0]            stamp_hi;
  logic                  span_end;
  logic                  take;
  logic                  clk_stamp;

  assign span_end = (stamp_walk ? stamp_ry : stamp_rx) == stamp_hi;
  assign issue    = stamp_valid & issue_allowed;
  assign take     = ~stamp_valid | (issue & span_end);
  assign fifo_pop = take & (fifo_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else if (take) begin
      stamp_valid <= fifo_pop;
    end
  end

  rast_clock_gate u_gate_stamp (
    .clk         (clk),
    .enable      (fifo_pop | issue),
    .test_enable (scan_en),
    .gated_clk   (clk_stamp)
  );

  always_ff @(posedge clk_stamp) begin
    if (fifo_pop) begin
      stamp_slot <= fifo_head[32:31];
      stamp_walk <= fifo_head[30];
      stamp_rx   <= fifo_head[30] ? fifo_head[29:20] : fifo_head[19:10];
      stamp_ry   <= fifo_head[30] ? fifo_head[19:10] : fifo_head[29:20];
      stamp_hi   <= fifo_head[9:0];
    end else begin
      stamp_rx <= stamp_walk ? stamp_rx : stamp_rx + 10'd1;
      stamp_ry <= stamp_walk ? stamp_ry + 10'd1 : stamp_ry;
    end
  end

  assign span_load  = fifo_pop;
  assign span_slot  = fifo_head[32:31];
  assign issue_slot = 2'(stamp_slot);
  assign issue_rx   = stamp_rx;
  assign issue_ry   = stamp_ry;

  // ===========================================================================
  // Slot release
  // ===========================================================================

  // A slot is freed once its last line has left the dividers and its last
  // span has been issued. The release comes in the cycle after that stamp,
  // while the issue unit still reads the slot for its cycle 1; setup writes
  // a freed slot at the end of that cycle at the earliest.
  logic [SLOTS-1:0][FIFO_INDEX+1:0] spans_pending;
  logic [SLOTS-1:0]                 lines_done;
  logic [SLOT_INDEX-1:0]            release_slot;
  logic                             release_now;

  assign release_now = lines_done[release_slot] & (spans_pending[release_slot] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spans_pending <= '0;
      lines_done    <= '0;
      release_slot  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        spans_pending[s] <= spans_pending[s]
                          + ((exit_valid && exit_slot == 2'(s)) ? (FIFO_INDEX+2)'(push_count) : '0)
                          - ((issue && span_end && stamp_slot == SLOT_INDEX'(s)) ? (FIFO_INDEX+2)'(1) : '0);
        if (exit_valid && exit_last && exit_slot == 2'(s)) begin
          lines_done[s] <= 1'b1;
        end else if (release_now && release_slot == SLOT_INDEX'(s)) begin
          lines_done[s] <= 1'b0;
        end
      end
      if (release_now) begin
        release_slot <= (release_slot == SLOT_INDEX'(SLOTS - 1)) ? '0 : release_slot + 1'b1;
      end
    end
  end

  assign slot_release = release_now;

endmodule
