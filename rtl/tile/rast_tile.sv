// ---------------------------------------------------------------------------
// rast_tile.sv  One pixel lane of the stroke rasterizer
// ---------------------------------------------------------------------------

module rast_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_id,

  input  logic         bc_valid,
  input  logic [504:0] bc_data,

  output logic [7:0]   px_cov,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int STAGES = 17;

  logic              valid_s1;
  logic [STAGES-1:2] live;
  logic [STAGES-1:1] stage_enable;
  logic [STAGES-1:1] stage_clk;
  logic [3:0]        lane;
  logic [504:0]      bc_s1;
  logic              pixel_inside;
  logic              lane_clipped;

  // ---------------------------------------------------------------------------
  // Valid and live chains
  // ---------------------------------------------------------------------------

  // A pixel is live from stage 2 while it is valid and inside the hull and
  // the clip mask. Stages 3 to 16 load only live pixels, and stage 2 only
  // pixels that the clip mask keeps, because a pixel that is not live
  // leaves the lane as zero coverage whatever the datapath holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      live     <= '0;
    end else begin
      valid_s1 <= bc_valid;
      live     <= {live[STAGES-2:2], valid_s1 & pixel_inside};
    end
  end

  assign stage_enable = {live[STAGES-2:2], valid_s1 & ~lane_clipped, bc_valid};

  for (genvar s = 1; s < STAGES; s++) begin : g_gate
    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // The strap is registered so that no path starts at a port of the tile.
  always_ff @(posedge clk) begin
    lane <= lane_id;
  end

  always_ff @(posedge stage_clk[1]) begin
    bc_s1 <= bc_data;
  end

  // ---------------------------------------------------------------------------
  // Broadcast fields
  // ---------------------------------------------------------------------------

  logic [23:0]      k_origin;
  logic [27:0]      k_step_x;
  logic [27:0]      k_step_y;
  logic [23:0]      l_origin;
  logic [27:0]      l_step_x;
  logic [27:0]      l_step_y;
  logic [23:0]      m_origin;
  logic [27:0]      m_step_x;
  logic [27:0]      m_step_y;
  logic [2:0][35:0] edge_origin;
  logic [2:0][21:0] edge_step_x;
  logic [2:0][21:0] edge_step_y;
  logic [15:0]      clip_mask;
  logic             kind;
  logic [7:0]       half_width;

  assign k_origin   = bc_s1[23:0];
  assign k_step_x   = bc_s1[51:24];
  assign k_step_y   = bc_s1[79:52];
  assign l_origin   = bc_s1[103:80];
  assign l_step_x   = bc_s1[131:104];
  assign l_step_y   = bc_s1[159:132];
  assign m_origin   = bc_s1[183:160];
  assign m_step_x   = bc_s1[211:184];
  assign m_step_y   = bc_s1[239:212];
  assign clip_mask  = bc_s1[495:480];
  assign kind       = bc_s1[496];
  assign half_width = bc_s1[504:497];

  assign lane_clipped = ~clip_mask[lane];

  for (genvar e = 0; e < 3; e++) begin : g_edge_field
    assign edge_origin[e] = bc_s1[240 + 80*e +: 36];
    assign edge_step_x[e] = bc_s1[276 + 80*e +: 22];
    assign edge_step_y[e] = bc_s1[298 + 80*e +: 22];
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------

  logic [23:0]      k;
  logic [23:0]      l;
  logic [23:0]      k_factor;
  logic [23:0]      l_factor;
  logic [23:0]      m_factor;
  logic             kind_s2;
  logic [26:0]      square;
  logic [29:0]      value_magnitude;
  logic [34:0]      gradient_x_magnitude;
  logic [34:0]      gradient_y_magnitude;
  logic [10:0]      gradient_x_norm;
  logic [10:0]      gradient_y_norm;
  logic [16:0]      value_norm;
  logic [16:0]      value_norm_s13;
  logic             zero_gradient;
  logic [16:0]      rsqrt;
  logic             scaled;
  logic [7:0]       half_width_s16;
  logic             zero_gradient_s16;

  rast_lane_interp u_interp (
    .clk_s2       (stage_clk[2]),
    .lane_id      (lane),
    .plane_origin ({m_origin, l_origin, k_origin}),
    .plane_step_x ({m_step_x[23:0], l_step_x[23:0], k_step_x[23:0]}),
    .plane_step_y ({m_step_y[23:0], l_step_y[23:0], k_step_y[23:0]}),
    .edge_origin  (edge_origin),
    .edge_step_x  (edge_step_x),
    .edge_step_y  (edge_step_y),
    .clip_mask    (clip_mask),
    .kind         (kind),
    .k            (k),
    .l            (l),
    .k_factor     (k_factor),
    .l_factor     (l_factor),
    .m_factor     (m_factor),
    .kind_s2      (kind_s2),
    .pixel_inside (pixel_inside)
  );

  rast_lane_value u_value (
    .clk_s3          (stage_clk[3]),
    .clk_s4          (stage_clk[4]),
    .clk_s5          (stage_clk[5]),
    .clk_s6          (stage_clk[6]),
    .clk_s7          (stage_clk[7]),
    .clk_s8          (stage_clk[8]),
    .k               (k),
    .l               (l),
    .k_factor        (k_factor),
    .m_factor        (m_factor),
    .square          (square),
    .value_magnitude (value_magnitude)
  );

  rast_lane_gradient u_gradient (
    .clk_s2               (stage_clk[2]),
    .clk_s3               (stage_clk[3]),
    .clk_s4               (stage_clk[4]),
    .clk_s5               (stage_clk[5]),
    .clk_s6               (stage_clk[6]),
    .clk_s7               (stage_clk[7]),
    .clk_s8               (stage_clk[8]),
    .k_step_x             (k_step_x),
    .k_step_y             (k_step_y),
    .l_step_x             (l_step_x),
    .l_step_y             (l_step_y),
    .m_step_x             (m_step_x),
    .m_step_y             (m_step_y),
    .k                    (k),
    .l_factor             (l_factor),
    .m_factor             (m_factor),
    .kind                 (kind_s2),
    .square               (square),
    .gradient_x_magnitude (gradient_x_magnitude),
    .gradient_y_magnitude (gradient_y_magnitude)
  );

  rast_lane_normalize u_normalize (
    .clk_s9               (stage_clk[9]),
    .clk_s10              (stage_clk[10]),
    .clk_s11              (stage_clk[11]),
    .gradient_x_magnitude (gradient_x_magnitude),
    .gradient_y_magnitude (gradient_y_magnitude),
    .value_magnitude      (value_magnitude),
    .gradient_x_norm      (gradient_x_norm),
    .gradient_y_norm      (gradient_y_norm),
    .value_norm           (value_norm),
    .zero_gradient        (zero_gradient)
  );

  rast_lane_rsqrt u_rsqrt (
    .clk_s12         (stage_clk[12]),
    .clk_s13         (stage_clk[13]),
    .clk_s14         (stage_clk[14]),
    .gradient_x_norm (gradient_x_norm),
    .gradient_y_norm (gradient_y_norm),
    .rsqrt           (rsqrt),
    .scaled          (scaled)
  );

  rast_lane_coverage u_coverage (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_s14           (stage_clk[14]),
    .clk_s15           (stage_clk[15]),
    .clk_s16           (stage_clk[16]),
    .value_norm        (value_norm_s13),
    .rsqrt             (rsqrt),
    .scaled            (scaled),
    .live_s16          (live[16]),
    .half_width_s16    (half_width_s16),
    .zero_gradient_s16 (zero_gradient_s16),
    .px_cov            (px_cov)
  );

  // ---------------------------------------------------------------------------
  // Side-band delays
  // ---------------------------------------------------------------------------

  rast_lane_delay #(.WIDTH(8), .DEPTH(15)) u_half_width_delay (
    .stage_clk (stage_clk[16:2]),
    .data_in   (half_width),
    .data_out  (half_width_s16)
  );

  rast_lane_delay #(.WIDTH(1), .DEPTH(5)) u_zero_delay (
    .stage_clk (stage_clk[16:12]),
    .data_in   (zero_gradient),
    .data_out  (zero_gradient_s16)
  );

  rast_lane_delay #(.WIDTH(17), .DEPTH(2)) u_value_delay (
    .stage_clk (stage_clk[13:12]),
    .data_in   (value_norm),
    .data_out  (value_norm_s13)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
