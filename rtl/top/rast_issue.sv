// ---------------------------------------------------------------------------
// rast_issue.sv  Broadcast word of the issued stamp
// ---------------------------------------------------------------------------

module rast_issue #(
  parameter int SLOTS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 span_load,
  input  logic [1:0]           span_slot,
  input  logic                 issue,
  input  logic [1:0]           issue_slot,
  input  logic [9:0]           issue_rx,
  input  logic [9:0]           issue_ry,
  input  logic [SLOTS*594-1:0] slot_data,

  output logic                 bc_valid,
  output logic [504:0]         bc_data,
  output logic                 stamp_valid,
  output logic [9:0]           stamp_x,
  output logic [9:0]           stamp_y
);

  localparam int SLOT_BITS = 594;

  // ===========================================================================
  // Span constants
  // ===========================================================================

  // The constants of a span's slot are registered when the traverser loads
  // the span, so the stamp products of cycle 0 start from registers. The
  // slot is neither released nor written while its spans are issued.
  logic [SLOT_BITS-1:0]     load_fields;
  logic                     clk_span;
  logic [9:0]               sx_lo;
  logic [9:0]               sy_lo;
  logic [9:0]               sx_span;
  logic [9:0]               sy_span;
  logic [3:0]               mask_first_column;
  logic [3:0]               mask_last_column;
  logic [3:0]               mask_first_row;
  logic [3:0]               mask_last_row;
  logic [2:0][29:0]         gradient_x;
  logic [2:0][29:0]         gradient_y;
  logic [2:0][29:0]         plane_base;
  logic signed [16:0]       edge_a [3];
  logic signed [16:0]       edge_b [3];
  logic signed [35:0]       edge_base [3];
  logic signed [16:0]       load_a [3];
  logic signed [16:0]       load_b [3];
  logic signed [35:0]       load_base [3];

  assign load_fields = slot_data[span_slot*SLOT_BITS +: SLOT_BITS];

  // The slot holds each edge at its most inside pixel centre of the box
  // origin stamp, which is 48*max(a,0) + 48*max(b,0) further in than the
  // centre of pixel (0,0).
  for (genvar j = 0; j < 3; j++) begin : g_load
    logic signed [35:0] start;
    logic signed [35:0] offset;

    assign load_a[j]    = load_fields[41 + 34*j +: 17];
    assign load_b[j]    = load_fields[58 + 34*j +: 17];
    assign start        = load_fields[143 + 36*j +: 36];
    assign offset       = (load_a[j][16] ? 36'sd0 : 36'sd48 * 36'(load_a[j]))
                        + (load_b[j][16] ? 36'sd0 : 36'sd48 * 36'(load_b[j]));
    assign load_base[j] = start - offset;
  end

  rast_clock_gate u_gate_span (
    .clk         (clk),
    .enable      (span_load),
    .test_enable (scan_en),
    .gated_clk   (clk_span)
  );

  always_ff @(posedge clk_span) begin
    sx_lo             <= load_fields[10:1];
    sy_lo             <= load_fields[20:11];
    sx_span           <= load_fields[30:21];
    sy_span           <= load_fields[40:31];
    mask_first_column <= load_fields[572:569];
    mask_last_column  <= load_fields[576:573];
    mask_first_row    <= load_fields[580:577];
    mask_last_row     <= load_fields[584:581];
    for (int p = 0; p < 3; p++) begin
      gradient_x[p] <= load_fields[251 + 76*p +: 30];
      gradient_y[p] <= load_fields[289 + 76*p +: 30];
      plane_base[p] <= load_fields[479 + 30*p +: 30];
    end
    edge_a    <= load_a;
    edge_b    <= load_b;
    edge_base <= load_base;
  end

  // ===========================================================================
  // Cycle 0: origin values of the stamp
  // ===========================================================================

  logic [3:0]       column_mask;
  logic [3:0]       row_mask;
  logic [15:0]      clip_mask;
  logic [2:0][23:0] plane_origin;
  logic [2:0][35:0] edge_origin;

  // Plane values modulo 2^30 above the six guard bits that never carry
  for (genvar p = 0; p < 3; p++) begin : g_plane
    logic [29:0] sum;

    assign sum = plane_base[p] + gradient_x[p] * 30'(issue_rx) + gradient_y[p] * 30'(issue_ry);

    assign plane_origin[p] = sum[29:6];
  end

  // Edge values at the centre of pixel (0,0), exact
  for (genvar j = 0; j < 3; j++) begin : g_edge
    logic signed [10:0] rx;
    logic signed [10:0] ry;
    logic signed [29:0] along;

    assign rx    = {1'b0, issue_rx};
    assign ry    = {1'b0, issue_ry};
    assign along = 30'(edge_a[j] * rx) + 30'(edge_b[j] * ry);

    assign edge_origin[j] = edge_base[j] + (36'(along) <<< 6);
  end

  // Only the first and last stamp column or row of the box can leave the clip
  assign column_mask = ((issue_rx == 10'd0) ? mask_first_column : 4'hF)
                     & ((issue_rx == sx_span) ? mask_last_column : 4'hF);
  assign row_mask    = ((issue_ry == 10'd0) ? mask_first_row : 4'hF)
                     & ((issue_ry == sy_span) ? mask_last_row : 4'hF);

  for (genvar pixel = 0; pixel < 16; pixel++) begin : g_mask
    assign clip_mask[pixel] = column_mask[pixel % 4] & row_mask[pixel / 4];
  end

  // ===========================================================================
  // Cycle 1 register
  // ===========================================================================

  logic [1:0]       slot_q;
  logic [2:0][23:0] plane_origin_q;
  logic [2:0][35:0] edge_origin_q;
  logic [15:0]      clip_mask_q;
  logic             clk_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= issue;
    end
  end

  rast_clock_gate u_gate_stamp (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (clk_stamp)
  );

  always_ff @(posedge clk_stamp) begin
    slot_q         <= issue_slot;
    plane_origin_q <= plane_origin;
    edge_origin_q  <= edge_origin;
    clip_mask_q    <= clip_mask;
    stamp_x        <= sx_lo + issue_rx;
    stamp_y        <= sy_lo + issue_ry;
  end

  assign stamp_valid = bc_valid;

  // ===========================================================================
  // Broadcast word
  // ===========================================================================

  // Triangle constants come from the slot of the stamp in cycle 1; the
  // traverser keeps that slot until the cycle after the last stamp.
  logic [SLOT_BITS-1:0] fields_q;

  assign fields_q = slot_data[slot_q*SLOT_BITS +: SLOT_BITS];

  for (genvar p = 0; p < 3; p++) begin : g_plane_word
    logic [1:0][27:0] step;

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [37:0] gradient;

      assign gradient   = fields_q[251 + 38*(2*p + axis) +: 38];
      assign step[axis] = gradient[36] ? 28'h7FF_FFFF :
                          gradient[37] ? 28'h800_0000 :
                          gradient[35:8] + 28'(gradient[7]);
    end

    assign bc_data[80*p +: 80] = {step[1], step[0], plane_origin_q[p]};
  end

  for (genvar j = 0; j < 3; j++) begin : g_edge_word
    logic signed [16:0] a;
    logic signed [16:0] b;

    assign a = fields_q[41 + 34*j +: 17];
    assign b = fields_q[58 + 34*j +: 17];

    assign bc_data[240 + 80*j +: 80] = {22'(b) <<< 4, 22'(a) <<< 4, edge_origin_q[j]};
  end

  assign bc_data[495:480] = clip_mask_q;
  assign bc_data[496]     = fields_q[585];
  assign bc_data[504:497] = fields_q[593:586];

endmodule
