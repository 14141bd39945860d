// ---------------------------------------------------------------------------
// rast_traverser.sv  Exact line spans and one stamp per cycle
// ---------------------------------------------------------------------------

module rast_traverser #(
  parameter int          SLOTS      = 4,
  parameter int          FIFO_DEPTH = 20,
  parameter logic [10:0] BREAKS     = 11'b10100100100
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
  localparam int LINES      = 4;    // lines per group; the launch moves by the stride of 4^1
  localparam int DIGITS     = 4;

  // The span queue has FIFO_DEPTH entries, a multiple of four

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
  logic signed [18:0]           load_beta3 [3];
  logic signed [29:0]           load_first [3];
  logic signed [31:0]           load_lead [3];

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
  // -beta or +beta from line to line. The engine keeps N of the first line
  // of its next group.
  for (genvar j = 0; j < 3; j++) begin : g_load
    logic signed [29:0] k_scaled;
    logic signed [29:0] na;

    assign load_a[j]     = load_fields[41 + 34*j +: 17];
    assign load_b[j]     = load_fields[58 + 34*j +: 17];
    assign load_c[j]     = load_fields[143 + 36*j +: 36];
    assign load_alpha[j] = load_walk ? load_b[j] : load_a[j];
    assign load_beta[j]  = load_walk ? load_a[j] : load_b[j];
    assign k_scaled      = load_c[j][35:6];
    assign load_beta3[j] = 19'(load_beta[j]) + (19'(load_beta[j]) <<< 1);
    assign na            = (load_alpha[j] > 17'sd0) ? 30'(load_alpha[j]) + ~k_scaled : k_scaled;
    assign load_first[j] = na;
    assign load_lead[j]  = 32'(k_scaled) - 32'(load_beta[j]);
  end

  // Line margins. Edge j leaves line l empty when
  // m_j(l) = floor(K/64) + max(alpha,0)*run_max + beta*l is negative, since no
  // stamp of the box on that line then passes it. m_j is linear in l, so an
  // edge with beta > 0 empties every line before some line and one with
  // beta <= 0 every line after one. The engine keeps m_j at the line before
  // its next group (lead); the line after the group is lead + 5*beta. The
  // product term is added in the first cycle after the load, which launches
  // lines 0 to 3, so no latency is added.

  // ===========================================================================
  // Line engine, four lines per cycle
  // ===========================================================================

  logic                         engine_active;
  logic        [SLOT_INDEX-1:0] engine_slot;
  logic        [9:0]            engine_line;
  logic        [9:0]            engine_line_max;
  logic        [9:0]            engine_run_max;
  logic signed [16:0]           engine_alpha [3];
  logic signed [29:0]           engine_num [3];
  logic signed [16:0]           engine_beta [3];
  logic signed [18:0]           engine_beta3 [3];
  logic signed [31:0]           engine_lead [3];
  logic                         engine_fresh;
  logic        [10:0]           lines_left;
  logic signed [31:0]           margin_product [3];
  logic        [DIGITS:1][3:1]  stride_clear;
  logic        [DIGITS:1][3:1]  stride_fits;
  logic        [DIGITS:1][3:1]  stride_take;
  logic        [DIGITS:1][3:1]  advance;
  logic                         tail_empty;
  logic                         skip;
  logic        [SLOT_INDEX:0]   slots_ready;
  logic        [FIFO_INDEX+1:0] fifo_credit;
  logic                         launch;
  logic                         last_group;
  logic        [LINES-1:0]      line_in_box;
  logic                         load_next;
  logic                         clk_engine;

  assign launch      = engine_active & ~skip & (fifo_credit >= (FIFO_INDEX+2)'(LINES));
  assign last_group  = (({1'b0, engine_line} + 11'(LINES - 1)) >= {1'b0, engine_line_max}) | tail_empty;
  assign load_next   = (~engine_active | (launch & last_group)) & (slots_ready != '0);

  for (genvar line = 0; line < LINES; line++) begin : g_in_box
    assign line_in_box[line] = ({1'b0, engine_line} + 11'(line)) <= {1'b0, engine_line_max};
  end

  // Empty lines
  assign lines_left = {1'b0, engine_line_max} - {1'b0, engine_line};

  // A falling edge that empties the line after the group ends the walk
  always_comb begin
    tail_empty = 1'b0;
    for (int j = 0; j < 3; j++) begin
      if (engine_beta[j] <= 17'sd0
          && (engine_lead[j] + (32'(engine_beta[j]) <<< 2) + 32'(engine_beta[j])) < 32'sd0) begin
        tail_empty = ~engine_fresh;
      end
    end
  end

  // A stride of d*4^i lines (d = 1 to 3, i = 1 to DIGITS) is skipped when
  // one edge with beta > 0 empties its last line and at least one line of
  // the box follows it. Leading empty lines of any count below 4^(DIGITS+1)
  // then take at most DIGITS cycles; fewer than four left go with the next
  // group.

  // With room = -lead - 1, lead + c*beta*2^k < 0 holds exactly when
  // c*beta <= room >> k, a comparison of the 17-bit beta
  logic [2:0][31:0] lead_room;

  for (genvar j = 0; j < 3; j++) begin : g_room
    assign lead_room[j] = ~engine_lead[j];
  end

  for (genvar i = 1; i <= DIGITS; i++) begin : g_digit
    for (genvar d = 1; d <= 3; d++) begin : g_stride
      logic [2:0] clear;

      for (genvar j = 0; j < 3; j++) begin : g_edge
        logic reach_fits;

        if (d == 1) begin : g_one
          assign reach_fits = 32'($unsigned(engine_beta[j])) <= (lead_room[j] >> (2*i));
        end else if (d == 2) begin : g_two
          assign reach_fits = 32'($unsigned(engine_beta[j])) <= (lead_room[j] >> (2*i + 1));
        end else begin : g_three
          assign reach_fits = 32'($unsigned(engine_beta3[j])) <= (lead_room[j] >> (2*i));
        end
        assign clear[j] = (engine_beta[j] > 17'sd0) & engine_lead[j][31] & reach_fits;
      end

      assign stride_clear[i][d] = |clear;
      assign stride_fits[i][d]  = lines_left >= 11'(d << (2*i));
      assign stride_take[i][d]  = stride_clear[i][d] & stride_fits[i][d];
    end
  end

  // The shortest stride is four lines, and every wider one implies the
  // narrower ones, so the widest taken stride is the one below the first
  // stride not taken. No group goes to the dividers in a skip cycle: its
  // lines lie inside the stride and give no span, and it would hold four
  // entries of the span queue until it left the dividers. A skip leaves at
  // least four lines of the box, so it never ends the walk.
  assign skip = engine_active & ~engine_fresh & ~tail_empty & stride_take[1][1];

  for (genvar i = 1; i <= DIGITS; i++) begin : g_advance
    for (genvar d = 1; d <= 3; d++) begin : g_stride
      if (d < 3) begin : g_within
        assign advance[i][d] = skip & stride_take[i][d] & ~stride_take[i][d+1];
      end else if (i < DIGITS) begin : g_next
        assign advance[i][d] = skip & stride_take[i][d] & ~stride_take[i+1][1];
      end else begin : g_widest
        assign advance[i][d] = skip & stride_take[i][d];
      end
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
      end else if (launch & last_group) begin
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

  // Lines moved this cycle: d*4^i lines for a stride, four for a launched
  // group alone (the stride of digit 1 at 4^1), or none
  logic       moved;
  logic [1:0] move_digit;
  logic [1:0] move_index;
  logic [9:0] line_advance;

  always_comb begin
    moved      = launch | skip;
    move_digit = 2'd1;
    move_index = 2'd0;
    for (int i = 1; i <= DIGITS; i++) begin
      for (int d = 1; d <= 3; d++) begin
        if (advance[i][d]) begin
          move_digit = 2'(d);
          move_index = 2'(i - 1);
        end
      end
    end
    line_advance = moved ? 10'(move_digit) << (4'd2 + {1'b0, move_index, 1'b0}) : 10'd0;
  end

  // Beta times the lines moved; N of a lower bound (alpha > 0) moves by
  // -beta per line and of an upper bound by +beta
  logic signed [31:0] beta_move [3];
  logic signed [31:0] step_move [3];

  for (genvar j = 0; j < 3; j++) begin : g_move
    logic signed [18:0] beta_digit;
    logic signed [31:0] beta_shifted;

    assign beta_digit = (move_digit == 2'd1) ? 19'(engine_beta[j]) :
                        (move_digit == 2'd2) ? 19'(engine_beta[j]) <<< 1 :
                                               engine_beta3[j];

    always_comb begin
      case (move_index)
        2'd0:    beta_shifted = 32'(beta_digit) <<< 2;
        2'd1:    beta_shifted = 32'(beta_digit) <<< 4;
        2'd2:    beta_shifted = 32'(beta_digit) <<< 6;
        default: beta_shifted = 32'(beta_digit) <<< 8;
      endcase
    end

    assign beta_move[j] = moved ? beta_shifted : 32'sd0;
    assign step_move[j] = (engine_alpha[j] > 17'sd0) ? -beta_move[j] : beta_move[j];
  end

  always_ff @(posedge clk_engine) begin
    if (load_next) begin
      engine_slot     <= load_slot;
      engine_line     <= '0;
      engine_line_max <= load_walk ? load_width : load_height;
      engine_run_max  <= load_walk ? load_height : load_width;
      engine_alpha    <= load_alpha;
      engine_num      <= load_first;
      engine_beta     <= load_beta;
      engine_beta3    <= load_beta3;
      engine_lead     <= load_lead;
    end else begin
      engine_line <= engine_line + line_advance;
      for (int j = 0; j < 3; j++) begin
        engine_num[j]  <= engine_num[j] + 30'(step_move[j]);
        engine_lead[j] <= engine_lead[j] + margin_product[j] + beta_move[j];
      end
    end
  end

  // ===========================================================================
  // Bounds per edge
  // ===========================================================================

  localparam int SIDE_BITS = 2*LINES + 1 + LINES + 2 + 10 + 10;

  logic [2:0][LINES-1:0][9:0]   quotient;
  logic [2:0][2*LINES-1:0]      classes_out;
  logic [SIDE_BITS-1:0]         group_side_out;
  logic                         group_valid;

  for (genvar j = 0; j < 3; j++) begin : g_edge
    logic [15:0]                divisor;
    logic [LINES-1:0][15:0]     remainder;
    logic [LINES-1:0][9:0]      dividend;
    logic [LINES-1:0][1:0]      line_class;
    logic [SIDE_BITS-1:0]       side_in;
    logic [SIDE_BITS-1:0]       side_out;
    logic                       valid_out;

    assign divisor = engine_alpha[j][16] ? 16'(-engine_alpha[j]) : engine_alpha[j][15:0];

    // A negative N frees a lower bound and empties an upper one
    // Line l of the group has N + l*step, the first register of the
    // dividers comes after two steps to leave room for the sum
    for (genvar line = 0; line < LINES; line++) begin : g_line
      logic signed [29:0] numerator;
      logic signed [29:0] offset;
      logic               saturated;

      if (line == 0) begin : g_first
        assign offset = '0;
      end else if (line == 1) begin : g_second
        assign offset = 30'(engine_beta[j]);
      end else if (line == 2) begin : g_third
        assign offset = 30'(engine_beta[j]) <<< 1;
      end else begin : g_fourth
        assign offset = 30'(engine_beta3[j]);
      end

      assign numerator = (engine_alpha[j] > 17'sd0) ? engine_num[j] - offset : engine_num[j] + offset;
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

    if (j == 0) begin : g_group
      assign side_in = {last_group, line_in_box, 2'(engine_slot),
                        engine_line, engine_run_max, line_class};
    end else begin : g_class
      assign side_in = {(SIDE_BITS - 2*LINES)'(0), line_class};
    end

    rast_divider_span #(
      .LINES     (LINES),
      .SIDE_BITS (SIDE_BITS),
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

    assign classes_out[j] = side_out[2*LINES-1:0];
    if (j == 0) begin : g_group_out
      assign group_side_out = side_out;
      assign group_valid    = valid_out;
    end
  end

  // ===========================================================================
  // Spans
  // ===========================================================================

  logic             exit_valid;
  logic             exit_last;
  logic [LINES-1:0] exit_in_box;
  logic [1:0]       exit_slot;
  logic [9:0]       exit_line;
  logic [9:0]       exit_run_max;

  assign exit_valid = group_valid;
  assign {exit_last, exit_in_box, exit_slot, exit_line, exit_run_max} = group_side_out[SIDE_BITS-1:2*LINES];

  logic [LINES-1:0]        span_push;
  logic [LINES-1:0][9:0]   span_lo;
  logic [LINES-1:0][9:0]   span_hi;
  logic [LINES-1:0][31:0]  span_entry;
  logic [LINES-1:0]        span_empty;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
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
      span_push[line]  = exit_valid & exit_in_box[line] & ~span_empty[line] & (span_lo[line] <= span_hi[line]);
      span_entry[line] = {exit_slot, 10'(exit_line + 10'(line)), span_lo[line], span_hi[line]};
    end
  end

  // ===========================================================================
  // Span queue
  // ===========================================================================

  localparam int ROWS     = FIFO_DEPTH / 4;
  localparam int ROW_BITS = $clog2(ROWS);

  logic [ROWS-1:0][3:0][31:0]        fifo;
  logic [ROW_BITS-1:0]               write_row;
  logic [1:0]                        write_bank;
  logic [ROW_BITS-1:0]               read_row;
  logic [1:0]                        read_bank;
  logic [FIFO_INDEX:0]               fifo_count;
  logic [31:0]                       fifo_head;
  logic                              fifo_pop;
  logic [2:0]                        push_count;
  logic [LINES-1:0][1:0]             push_bank;
  logic [3:0]                        bank_valid;
  logic [3:0][ROW_BITS-1:0]          bank_row;
  logic [3:0][31:0]                  bank_entry;
  logic [2:0]                        write_sum;
  logic [ROW_BITS-1:0]               write_row_next;
  logic [ROW_BITS-1:0]               read_row_next;

  assign fifo_head = fifo[read_row][read_bank];

  // The queue is ROWS rows of four banks, entry index 4*row + bank. The
  // spans of a group go to consecutive entries from the write pointer, so
  // they fall into different banks and each bank takes at most one: line i
  // goes to bank (write + pushes before i) mod 4, in the write row or, for
  // a bank below the write bank, the row after it.
  always_comb begin
    push_count = '0;
    for (int line = 0; line < LINES; line++) begin
      push_bank[line] = write_bank + push_count[1:0];
      push_count      = push_count + 3'(span_push[line]);
    end
  end

  assign write_row_next = (write_row == ROW_BITS'(ROWS - 1)) ? '0 : write_row + 1'b1;
  assign read_row_next  = (read_row == ROW_BITS'(ROWS - 1)) ? '0 : read_row + 1'b1;
  assign write_sum      = {1'b0, write_bank} + push_count;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_row[b] = (2'(b) >= write_bank) ? write_row : write_row_next;

    always_comb begin
      bank_valid[b] = 1'b0;
      bank_entry[b] = '0;
      for (int line = 0; line < LINES; line++) begin
        if (span_push[line] && push_bank[line] == 2'(b)) begin
          bank_valid[b] = 1'b1;
          bank_entry[b] = bank_entry[b] | span_entry[line];
        end
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar b = 0; b < 4; b++) begin : g_fifo
      logic        clk_entry;
      logic        take;
      logic [31:0] entry;

      assign take = bank_valid[b] & (bank_row[b] == ROW_BITS'(r));

      rast_clock_gate u_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        entry <= bank_entry[b];
      end

      assign fifo[r][b] = entry;
    end
  end

  // Credits count free entries, less LINES for every group still in the dividers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row   <= '0;
      write_bank  <= '0;
      read_row    <= '0;
      read_bank   <= '0;
      fifo_count  <= '0;
      fifo_credit <= (FIFO_INDEX+2)'(FIFO_DEPTH);
    end else begin
      write_bank  <= write_sum[1:0];
      if (write_sum[2]) begin
        write_row <= write_row_next;
      end
      if (fifo_pop) begin
        read_bank <= read_bank + 1'b1;
        if (read_bank == 2'd3) begin
          read_row <= read_row_next;
        end
      end
      fifo_count  <= fifo_count + (FIFO_INDEX+1)'(push_count) - (FIFO_INDEX+1)'(fifo_pop);
      fifo_credit <= fifo_credit
                   - (launch ? (FIFO_INDEX+2)'(LINES) : '0)
                   + (exit_valid ? (FIFO_INDEX+2)'(LINES) - (FIFO_INDEX+2)'(push_count) : '0)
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

  // A span's walk direction is its slot's, which stays unchanged until the
  // slot's last span has been issued
  logic [SLOT_INDEX-1:0] head_slot;
  logic                  head_walk;

  assign head_slot = fifo_head[31:30];
  assign head_walk = slot_data[head_slot*SLOT_BITS];
  assign span_end  = (stamp_walk ? stamp_ry : stamp_rx) == stamp_hi;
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
      stamp_slot <= head_slot;
      stamp_walk <= head_walk;
      stamp_rx   <= head_walk ? fifo_head[29:20] : fifo_head[19:10];
      stamp_ry   <= head_walk ? fifo_head[19:10] : fifo_head[29:20];
      stamp_hi   <= fifo_head[9:0];
    end else begin
      stamp_rx <= stamp_walk ? stamp_rx : stamp_rx + 10'd1;
      stamp_ry <= stamp_walk ? stamp_ry + 10'd1 : stamp_ry;
    end
  end

  assign span_load  = fifo_pop;
  assign span_slot  = head_slot;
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
