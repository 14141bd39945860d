// ---------------------------------------------------------------------------
// rast_setup.sv  Triangle setup: edges, planes and area reciprocal
// ---------------------------------------------------------------------------

module rast_setup #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   tri_valid,
  input  logic [335:0]           tri_data,
  output logic                   tri_ready,
  output logic                   tri_taken,

  input  logic                   config_valid,
  input  logic                   cfg_enable,
  input  logic [11:0]            cfg_clip_xmin,
  input  logic [11:0]            cfg_clip_xmax,
  input  logic [11:0]            cfg_clip_ymin,
  input  logic [11:0]            cfg_clip_ymax,

  output logic                   slot_filled,
  input  logic                   slot_release,
  output logic [SLOTS*594-1:0]   slot_data
);

  localparam int SLOT_BITS  = 594;
  localparam int EDGE_BITS  = 276;
  localparam int SLOT_INDEX = 2;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  // A triangle is read from the queue head during cycles 0-7 and popped at
  // cycle 7, so no input register is needed. Group 0 holds cycles 0-7 of a
  // triangle, group 1 cycles 8-15 and group 2 cycles 16-23; the one-hot
  // phase is the cycle number modulo 8.
  logic [7:0]            phase;
  logic                  run;
  logic                  stall;
  logic                  keep;
  logic                  valid0;
  logic                  valid1;
  logic                  valid2;
  logic [SLOT_INDEX-1:0] slot_write;
  logic [SLOT_INDEX-1:0] slot1;
  logic [SLOT_INDEX-1:0] slot2;
  logic [SLOT_INDEX:0]   slots_used;
  logic                  allocate;

  assign tri_ready = phase[7] & valid0;
  assign tri_taken = tri_valid & tri_ready;

  // The pipeline waits in cycle 14 until a slot is free
  assign stall    = phase[6] & valid1 & (slots_used == (SLOT_INDEX+1)'(SLOTS)) & ~slot_release;
  assign run      = ~stall;
  assign allocate = phase[6] & valid1 & run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= 8'b0000_0001;
      valid0      <= 1'b0;
      valid1      <= 1'b0;
      valid2      <= 1'b0;
      slot_write  <= '0;
      slot1       <= '0;
      slot2       <= '0;
      slots_used  <= '0;
      slot_filled <= 1'b0;
    end else begin
      if (run) begin
        phase <= {phase[6:0], phase[7]};
      end

      if (phase[0]) begin
        valid0 <= tri_valid & config_valid;
      end

      if (phase[7]) begin
        valid1 <= valid0 & keep;
        valid2 <= valid1;
        slot2  <= slot1;
      end

      if (allocate) begin
        slot1      <= slot_write;
        slot_write <= (slot_write == SLOT_INDEX'(SLOTS - 1)) ? '0 : slot_write + 1'b1;
      end

      slots_used  <= slots_used + (SLOT_INDEX+1)'(allocate) - (SLOT_INDEX+1)'(slot_release);
      slot_filled <= phase[5] & valid2;
    end
  end

  // ===========================================================================
  // Queue head
  // ===========================================================================

  logic [15:0] head_x [3];
  logic [15:0] head_y [3];
  logic [23:0] head_value [3][3];

  for (genvar v = 0; v < 3; v++) begin : g_vertex
    assign head_x[v]        = tri_data[104*v +: 16];
    assign head_y[v]        = tri_data[104*v + 16 +: 16];
    assign head_value[v][0] = tri_data[104*v + 32 +: 24];
    assign head_value[v][1] = tri_data[104*v + 56 +: 24];
    assign head_value[v][2] = tri_data[104*v + 80 +: 24];
  end

  // ===========================================================================
  // Cycle 0: differences, pixel box and configuration
  // ===========================================================================

  logic               clk_cycle0;
  logic signed [16:0] head_dx [3];
  logic signed [16:0] head_dy [3];
  logic signed [16:0] edge_dx [3];
  logic signed [16:0] edge_dy [3];
  logic signed [24:0] delta1 [3];
  logic signed [24:0] delta2 [3];
  logic               triangle_enable;
  logic        [11:0] clip_xmin;
  logic        [11:0] clip_xmax;
  logic        [11:0] clip_ymin;
  logic        [11:0] clip_ymax;
  logic        [12:0] px_lo;
  logic signed [13:0] px_hi;
  logic        [12:0] py_lo;
  logic signed [13:0] py_hi;

  logic        [15:0] min_x;
  logic        [15:0] max_x;
  logic        [15:0] min_y;
  logic        [15:0] max_y;
  logic signed [16:0] top_x;
  logic signed [16:0] top_y;
  logic        [12:0] first_px;
  logic signed [13:0] last_px;
  logic        [12:0] first_py;
  logic signed [13:0] last_py;
  logic signed [13:0] clip_right;
  logic signed [13:0] clip_bottom;

  for (genvar j = 0; j < 3; j++) begin : g_head_difference
    assign head_dx[j] = {1'b0, head_x[(j+1)%3]} - {1'b0, head_x[j]};
    assign head_dy[j] = {1'b0, head_y[(j+1)%3]} - {1'b0, head_y[j]};
  end

  assign min_x = rast_min3(head_x[0], head_x[1], head_x[2]);
  assign max_x = rast_max3(head_x[0], head_x[1], head_x[2]);
  assign min_y = rast_min3(head_y[0], head_y[1], head_y[2]);
  assign max_y = rast_max3(head_y[0], head_y[1], head_y[2]);

  // Pixel centres lie at 16*p + 8
  assign top_x       = {1'b0, max_x};
  assign top_y       = {1'b0, max_y};
  assign first_px    = 13'((17'(min_x) + 17'd7) >> 4);
  assign last_px     = 14'((top_x - 17'sd8) >>> 4);
  assign first_py    = 13'((17'(min_y) + 17'd7) >> 4);
  assign last_py     = 14'((top_y - 17'sd8) >>> 4);
  assign clip_right  = {2'b00, cfg_clip_xmax};
  assign clip_bottom = {2'b00, cfg_clip_ymax};

  rast_clock_gate u_gate_cycle0 (
    .clk         (clk),
    .enable      (phase[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_cycle0)
  );

  // Edge j runs from vertex j to vertex j+1. The second plane difference is
  // taken as V0 - V2 so that every product below is one signed dot product.
  always_ff @(posedge clk_cycle0) begin
    edge_dx <= head_dx;
    edge_dy <= head_dy;
    for (int p = 0; p < 3; p++) begin
      delta1[p] <= {head_value[1][p][23], head_value[1][p]} - {head_value[0][p][23], head_value[0][p]};
      delta2[p] <= {head_value[0][p][23], head_value[0][p]} - {head_value[2][p][23], head_value[2][p]};
    end
    triangle_enable <= cfg_enable;
    clip_xmin <= cfg_clip_xmin;
    clip_xmax <= cfg_clip_xmax;
    clip_ymin <= cfg_clip_ymin;
    clip_ymax <= cfg_clip_ymax;
    px_lo     <= (first_px > {1'b0, cfg_clip_xmin}) ? first_px : {1'b0, cfg_clip_xmin};
    px_hi     <= (last_px < clip_right) ? last_px : clip_right;
    py_lo     <= (first_py > {1'b0, cfg_clip_ymin}) ? first_py : {1'b0, cfg_clip_ymin};
    py_hi     <= (last_py < clip_bottom) ? last_py : clip_bottom;
  end

  logic signed [13:0] px_lo_signed;
  logic signed [13:0] py_lo_signed;
  logic               box_empty;

  assign px_lo_signed = {1'b0, px_lo};
  assign py_lo_signed = {1'b0, py_lo};
  assign box_empty    = (px_lo_signed > px_hi) | (py_lo_signed > py_hi);

  // ===========================================================================
  // Cycles 1-2: box origin and determinant
  // ===========================================================================

  logic               clk_cycle1;
  logic               clk_determinant;
  logic signed [17:0] origin_dx;
  logic signed [17:0] origin_dy;
  logic signed [35:0] determinant;
  logic signed [35:0] edge_dot;

  rast_clock_gate u_gate_cycle1 (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_cycle1)
  );

  // Vertex 0 to the centre of pixel (0,0) of the first stamp of the box
  always_ff @(posedge clk_cycle1) begin
    origin_dx <= {2'b00, px_lo[11:2], 6'd8} - {2'b00, head_x[0]};
    origin_dy <= {2'b00, py_lo[11:2], 6'd8} - {2'b00, head_y[0]};
  end

  rast_clock_gate u_gate_determinant (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_determinant)
  );

  always_ff @(posedge clk_determinant) begin
    determinant <= edge_dot;
  end

  // ===========================================================================
  // Edge start values (cycles 5-7)
  // ===========================================================================

  // The traverser starts each edge at its most inside pixel centre of the
  // box origin stamp: K_j = E_j(origin) + 48*max(a_j,0) + 48*max(b_j,0).
  // E_j(origin) = a_j*ox + b_j*oy + E_j(vertex 0), where E_j(vertex 0) is
  // zero for edges 0 and 2 and |det| for edge 1. With sgn folded in this is
  // sgn*(dx_j*oy - dy_j*ox). The two products are registered (cycles 1 and
  // 5-7) and subtracted in the next cycle, so the determinant shares the unit.
  logic               sign_negative;
  logic               determinant_zero;
  logic        [34:0] magnitude;
  logic        [2:0]  edge_phase;
  logic signed [16:0] edge_select_dx;
  logic signed [16:0] edge_select_dy;
  logic signed [16:0] edge_a;
  logic signed [16:0] edge_b;
  logic signed [35:0] edge_offset;
  logic signed [35:0] edge_offset_q;
  logic               clk_edge_product;
  logic signed [16:0] dot_left_a;
  logic signed [17:0] dot_right_a;
  logic signed [16:0] dot_left_b;
  logic signed [17:0] dot_right_b;
  logic signed [34:0] dot_product_a;
  logic signed [34:0] dot_product_b;
  logic signed [35:0] edge_origin [3];
  logic               clk_edge [3];

  assign sign_negative    = determinant[35];
  assign determinant_zero = (determinant == '0);
  assign magnitude        = sign_negative ? 35'(-determinant) : 35'(determinant);
  assign edge_phase       = phase[7:5];

  always_comb begin
    edge_select_dx = edge_dx[0];
    edge_select_dy = edge_dy[0];
    if (edge_phase[1]) begin
      edge_select_dx = edge_dx[1];
      edge_select_dy = edge_dy[1];
    end
    if (edge_phase[2]) begin
      edge_select_dx = edge_dx[2];
      edge_select_dy = edge_dy[2];
    end
  end

  // The operands are registered a cycle ahead of each product, so the
  // multiplier starts from registers: the determinant's in cycle 0 from the
  // queue head, edge j's in cycle 4+j. det = dx_2*dy_0 - dx_0*dy_2.
  logic               clk_edge_operand;
  logic        [2:0]  operand_edge_phase;

  assign operand_edge_phase = phase[6:4];

  rast_clock_gate u_gate_edge_operand (
    .clk         (clk),
    .enable      ((phase[0] | phase[4] | phase[5] | phase[6]) & run),
    .test_enable (scan_en),
    .gated_clk   (clk_edge_operand)
  );

  always_ff @(posedge clk_edge_operand) begin
    if (phase[0]) begin
      dot_left_a  <= head_dx[2];
      dot_right_a <= 18'(head_dy[0]);
      dot_left_b  <= head_dx[0];
      dot_right_b <= 18'(head_dy[2]);
    end else begin
      dot_left_a  <= operand_edge_phase[2] ? edge_dx[2] : operand_edge_phase[1] ? edge_dx[1] : edge_dx[0];
      dot_right_a <= origin_dy;
      dot_left_b  <= operand_edge_phase[2] ? edge_dy[2] : operand_edge_phase[1] ? edge_dy[1] : edge_dy[0];
      dot_right_b <= origin_dx;
    end
  end

  rast_clock_gate u_gate_edge_product (
    .clk         (clk),
    .enable      ((phase[1] | phase[5] | phase[6] | phase[7]) & run),
    .test_enable (scan_en),
    .gated_clk   (clk_edge_product)
  );

  // a_j = -sgn*dy_j and b_j = sgn*dx_j
  assign edge_a      = sign_negative ? edge_select_dy : -edge_select_dy;
  assign edge_b      = sign_negative ? -edge_select_dx : edge_select_dx;
  assign edge_offset = ((edge_a > 17'sd0) ? 36'sd48 * 36'(edge_a) : 36'sd0)
                     + ((edge_b > 17'sd0) ? 36'sd48 * 36'(edge_b) : 36'sd0)
                     + (edge_phase[1] ? {1'b0, magnitude} : 36'sd0);

  always_ff @(posedge clk_edge_product) begin
    dot_product_a <= 35'(dot_left_a * dot_right_a);
    dot_product_b <= 35'(dot_left_b * dot_right_b);
    edge_offset_q <= phase[1] ? 36'sd0 : edge_offset;
  end

  assign edge_dot = (sign_negative & ~phase[2]) ? 36'(dot_product_b) - 36'(dot_product_a) + edge_offset_q
                                                : 36'(dot_product_a) - 36'(dot_product_b) + edge_offset_q;

  for (genvar j = 0; j < 3; j++) begin : g_edge_origin
    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase[(6 + j) % 8] & run),
      .test_enable (scan_en),
      .gated_clk   (clk_edge[j])
    );

    logic signed [35:0] value;

    always_ff @(posedge clk_edge[j]) begin
      value <= edge_dot;
    end

    assign edge_origin[j] = value;
  end

  // ===========================================================================
  // Reciprocal (cycles 3-11)
  // ===========================================================================

  logic        clk_cycle3;
  logic [5:0]  leading_zeros;
  logic [34:0] normalized;
  logic [5:0]  bit_length;
  logic [5:0]  bit_length_late;
  logic [31:0] quotient;
  logic [31:0] reciprocal;

  always_comb begin
    leading_zeros = 6'd35;
    for (int b = 0; b < 35; b++) begin
      if (magnitude[b]) begin
        leading_zeros = 6'(34 - b);
      end
    end
  end

  assign normalized = magnitude << leading_zeros;

  rast_clock_gate u_gate_cycle3 (
    .clk         (clk),
    .enable      (phase[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_cycle3)
  );

  // Cycle 3 of one triangle is cycle 11 of the one before it
  always_ff @(posedge clk_cycle3) begin
    bit_length      <= 6'd35 - leading_zeros;
    bit_length_late <= bit_length;
    reciprocal      <= quotient;
  end

  rast_divider_recip u_divider (
    .clk      (clk),
    .enable   (run),
    .load     (phase[3]),
    .divisor  (normalized),
    .quotient (quotient)
  );

  // ===========================================================================
  // Plane numerators (cycles 4-9)
  // ===========================================================================

  // Order: k along x, k along y, l along x, l along y, m along x, m along y.
  // The operands are registered in cycles 2-7, the products in cycles 3-8,
  // and the products are subtracted in the next cycle, in swapped order when
  // the determinant is negative.
  logic        [5:0]  product_phase;
  logic        [5:0]  numerator_phase;
  logic        [5:0]  operand_phase;
  logic signed [24:0] operand_left_a;
  logic signed [16:0] operand_right_a;
  logic signed [24:0] operand_left_b;
  logic signed [16:0] operand_right_b;
  logic               clk_plane_operand;
  logic signed [24:0] plane_left_a;
  logic signed [16:0] plane_right_a;
  logic signed [24:0] plane_left_b;
  logic signed [16:0] plane_right_b;
  logic signed [41:0] plane_product_a;
  logic signed [41:0] plane_product_b;
  logic signed [41:0] plane_dot;
  logic signed [41:0] numerator [6];
  logic               clk_numerator [6];
  logic               clk_plane_product;

  assign product_phase   = {phase[0], phase[7:3]};
  assign numerator_phase = {phase[1:0], phase[7:4]};
  assign operand_phase   = {phase[7], phase[6:2]};

  // The operands of product i are registered in the cycle before it
  always_comb begin
    operand_left_a  = '0;
    operand_right_a = '0;
    operand_left_b  = '0;
    operand_right_b = '0;
    for (int i = 0; i < 6; i++) begin
      if (operand_phase[i]) begin
        operand_left_a  = (i % 2 == 0) ? delta2[i/2] : delta1[i/2];
        operand_right_a = (i % 2 == 0) ? edge_dy[0] : edge_dx[2];
        operand_left_b  = (i % 2 == 0) ? delta1[i/2] : delta2[i/2];
        operand_right_b = (i % 2 == 0) ? edge_dy[2] : edge_dx[0];
      end
    end
  end

  rast_clock_gate u_gate_plane_operand (
    .clk         (clk),
    .enable      ((|operand_phase) & run),
    .test_enable (scan_en),
    .gated_clk   (clk_plane_operand)
  );

  always_ff @(posedge clk_plane_operand) begin
    plane_left_a  <= operand_left_a;
    plane_right_a <= operand_right_a;
    plane_left_b  <= operand_left_b;
    plane_right_b <= operand_right_b;
  end

  rast_clock_gate u_gate_plane_product (
    .clk         (clk),
    .enable      ((|product_phase) & run),
    .test_enable (scan_en),
    .gated_clk   (clk_plane_product)
  );

  always_ff @(posedge clk_plane_product) begin
    plane_product_a <= 42'(plane_left_a * plane_right_a);
    plane_product_b <= 42'(plane_left_b * plane_right_b);
  end

  assign plane_dot = sign_negative ? plane_product_b - plane_product_a : plane_product_a - plane_product_b;

  for (genvar i = 0; i < 6; i++) begin : g_numerator
    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (numerator_phase[i] & run),
      .test_enable (scan_en),
      .gated_clk   (clk_numerator[i])
    );

    logic signed [41:0] value;

    always_ff @(posedge clk_numerator[i]) begin
      value <= plane_dot;
    end

    assign numerator[i] = value;
  end

  // ===========================================================================
  // Plane gradients (cycles 11-20)
  // ===========================================================================

  logic               clk_run;
  logic               clk_numerator_read;
  logic        [5:0]  read_phase;
  logic signed [41:0] numerator_select;
  logic signed [41:0] numerator_read;
  logic signed [16:0] reciprocal_low;
  logic signed [16:0] reciprocal_high;
  logic signed [57:0] product_low;
  logic signed [57:0] product_high;
  logic signed [73:0] product;
  logic signed [53:0] gradient_full;
  logic        [37:0] gradient;
  logic        [35:0] gradient_previous;

  // Numerator i is read in cycle 11+i into a register for the products
  assign read_phase = {phase[0], phase[7:3]};

  always_comb begin
    numerator_select = numerator[0];
    for (int i = 1; i < 6; i++) begin
      if (read_phase[i]) begin
        numerator_select = numerator[i];
      end
    end
  end

  rast_clock_gate u_gate_numerator_read (
    .clk         (clk),
    .enable      ((|read_phase) & run),
    .test_enable (scan_en),
    .gated_clk   (clk_numerator_read)
  );

  always_ff @(posedge clk_numerator_read) begin
    numerator_read <= numerator_select;
  end

  assign reciprocal_low  = {1'b0, reciprocal[15:0]};
  assign reciprocal_high = {1'b0, reciprocal[31:16]};
  assign gradient_full   = 54'(product >>> (6'd19 + bit_length_late));

  rast_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  // Step = sat28((G + 128) >> 8); keep G modulo 2^36 and the two limits
  always_ff @(posedge clk_run) begin
    product_low       <= 58'(numerator_read * reciprocal_low);
    product_high      <= 58'(numerator_read * reciprocal_high);
    product           <= 74'(product_low) + (74'(product_high) <<< 16);
    gradient          <= {gradient_full < -54'sd34359738496,
                          gradient_full >= 54'sd34359738240,
                          gradient_full[35:0]};
    gradient_previous <= gradient[35:0];
  end

  // ===========================================================================
  // Carried fields (cycles 6, 7 and 15)
  // ===========================================================================

  logic               clk_cycle6;
  logic               clk_cycle7;
  logic        [56:0] box_fields;
  logic signed [16:0] hold_a [3];
  logic signed [16:0] hold_b [3];
  logic        [23:0] hold_vertex0 [3];
  logic signed [17:0] hold_origin_dx;
  logic signed [17:0] hold_origin_dy;
  logic               hold_kind;
  logic        [7:0]  hold_half_width;
  logic        [23:0] late_vertex0 [3];
  logic signed [17:0] late_origin_dx;
  logic signed [17:0] late_origin_dy;
  logic        [3:0]  mask_first_column;
  logic        [3:0]  mask_last_column;
  logic        [3:0]  mask_first_row;
  logic        [3:0]  mask_last_row;
  logic        [9:0]  sx_span;
  logic        [9:0]  sy_span;

  // Only the first and last stamp column and row of the box can leave the clip
  for (genvar d = 0; d < 4; d++) begin : g_mask
    assign mask_first_column[d] = {px_lo[11:2], 2'(d)} >= clip_xmin;
    assign mask_last_column[d]  = {px_hi[11:2], 2'(d)} <= clip_xmax;
    assign mask_first_row[d]    = {py_lo[11:2], 2'(d)} >= clip_ymin;
    assign mask_last_row[d]     = {py_hi[11:2], 2'(d)} <= clip_ymax;
  end

  assign sx_span = px_hi[11:2] - px_lo[11:2];
  assign sy_span = py_hi[11:2] - py_lo[11:2];

  // Phase 6 is where the pipeline stalls, so the box waits with the rest
  rast_clock_gate u_gate_cycle6 (
    .clk         (clk),
    .enable      (phase[6] & run),
    .test_enable (scan_en),
    .gated_clk   (clk_cycle6)
  );

  always_ff @(posedge clk_cycle6) begin
    box_fields <= {mask_last_row, mask_first_row, mask_last_column, mask_first_column,
                   sy_span, sx_span, py_lo[11:2], px_lo[11:2], sx_span < sy_span};
  end

  rast_clock_gate u_gate_cycle7 (
    .clk         (clk),
    .enable      (phase[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_cycle7)
  );

  // Group 1 copies into the late registers in the same cycle
  always_ff @(posedge clk_cycle7) begin
    for (int j = 0; j < 3; j++) begin
      hold_a[j]       <= sign_negative ? edge_dy[j] : -edge_dy[j];
      hold_b[j]       <= sign_negative ? -edge_dx[j] : edge_dx[j];
      hold_vertex0[j] <= head_value[0][j];
    end
    hold_origin_dx  <= origin_dx;
    hold_origin_dy  <= origin_dy;
    hold_kind       <= tri_data[320];
    hold_half_width <= tri_data[319:312];
    late_vertex0[0] <= hold_vertex0[0];
    late_vertex0[1] <= hold_vertex0[1];
    late_vertex0[2] <= hold_vertex0[2];
    late_origin_dx  <= hold_origin_dx;
    late_origin_dy  <= hold_origin_dy;
  end

  assign keep = triangle_enable & ~determinant_zero & ~box_empty;

  // ===========================================================================
  // Plane origins (cycles 16-21)
  // ===========================================================================

  // C = V0*2^12 + Ga*ox + Gb*oy + 2^11 at the box origin, modulo 2^36. The
  // products are registered in cycles 16, 18 and 20 and summed a cycle later.
  logic               clk_origin_product;
  logic signed [17:0] origin_ox;
  logic signed [17:0] origin_oy;
  logic signed [35:0] origin_ga;
  logic signed [35:0] origin_gb;
  logic        [35:0] origin_product_a;
  logic        [35:0] origin_product_b;
  logic        [23:0] origin_vertex0;
  logic        [35:0] origin_sum;

  assign origin_ox = late_origin_dx;
  assign origin_oy = late_origin_dy;
  assign origin_ga = gradient_previous;
  assign origin_gb = gradient[35:0];

  rast_clock_gate u_gate_origin_product (
    .clk         (clk),
    .enable      ((phase[0] | phase[2] | phase[4]) & run),
    .test_enable (scan_en),
    .gated_clk   (clk_origin_product)
  );

  always_ff @(posedge clk_origin_product) begin
    origin_product_a <= 36'(origin_ga * origin_ox);
    origin_product_b <= 36'(origin_gb * origin_oy);
  end

  assign origin_vertex0 = phase[1] ? late_vertex0[0] : phase[3] ? late_vertex0[1] : late_vertex0[2];
  assign origin_sum     = {origin_vertex0, 12'h800} + origin_product_a + origin_product_b;

  // ===========================================================================
  // Slot array
  // ===========================================================================

  logic [EDGE_BITS-1:0]  edge_fields;
  logic [SLOT_INDEX-1:0] fill_slot;
  logic                  fill_group;
  logic [5:0]            gradient_phase;
  logic [2:0]            origin_phase;

  assign edge_fields = {hold_half_width, hold_kind, box_fields[56:41],
                        edge_origin[2], edge_origin[1], edge_origin[0],
                        hold_b[2], hold_a[2], hold_b[1], hold_a[1], hold_b[0], hold_a[0],
                        box_fields[40:0]};

  // Cycles 14-15 belong to group 1, cycles 16-21 to group 2
  assign fill_slot      = phase[6] ? slot_write : phase[7] ? slot1 : slot2;
  assign fill_group     = (phase[6] | phase[7]) ? valid1 : valid2;
  assign gradient_phase = {phase[4:0], phase[7]};
  assign origin_phase   = {phase[5], phase[3], phase[1]};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 clk_edges;
    logic                 hit;
    logic [EDGE_BITS-1:0] edges;
    logic [5:0][37:0]     gradients;
    logic [2:0][29:0]     origins;

    assign hit = (fill_slot == SLOT_INDEX'(s)) & fill_group & run;

    rast_clock_gate u_gate_edges (
      .clk         (clk),
      .enable      (hit & phase[6]),
      .test_enable (scan_en),
      .gated_clk   (clk_edges)
    );

    always_ff @(posedge clk_edges) begin
      edges <= edge_fields;
    end

    for (genvar i = 0; i < 6; i++) begin : g_gradient
      logic clk_gradient;

      rast_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit & gradient_phase[i]),
        .test_enable (scan_en),
        .gated_clk   (clk_gradient)
      );

      logic [37:0] value;

      always_ff @(posedge clk_gradient) begin
        value <= gradient;
      end

      assign gradients[i] = value;
    end

    for (genvar p = 0; p < 3; p++) begin : g_origin
      logic clk_origin;

      rast_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit & origin_phase[p]),
        .test_enable (scan_en),
        .gated_clk   (clk_origin)
      );

      logic [29:0] value;

      always_ff @(posedge clk_origin) begin
        value <= origin_sum[35:6];
      end

      assign origins[p] = value;
    end

    assign slot_data[s*SLOT_BITS +: SLOT_BITS] = {edges[EDGE_BITS-1:251], origins, gradients, edges[250:0]};
  end

  // ===========================================================================
  // Helpers
  // ===========================================================================

  function automatic logic [15:0] rast_min3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] low;
    low = (a < b) ? a : b;
    return (low < c) ? low : c;
  endfunction

  function automatic logic [15:0] rast_max3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] high;
    high = (a > b) ? a : b;
    return (high > c) ? high : c;
  endfunction

endmodule
