// ---------------------------------------------------------------------------
// rast_lane_interp.sv  Plane values and edge test at the lane pixel
// ---------------------------------------------------------------------------

module rast_lane_interp (
  input  logic               clk_s2,
  input  logic [3:0]         lane_id,

  input  logic [2:0][23:0]   plane_origin,
  input  logic [2:0][23:0]   plane_step_x,
  input  logic [2:0][23:0]   plane_step_y,
  input  logic [2:0][35:0]   edge_origin,
  input  logic [2:0][21:0]   edge_step_x,
  input  logic [2:0][21:0]   edge_step_y,
  input  logic [15:0]        clip_mask,
  input  logic               kind,

  output logic signed [23:0] k,
  output logic signed [23:0] l,
  output logic signed [23:0] k_factor,
  output logic signed [23:0] l_factor,
  output logic signed [23:0] m_factor,
  output logic               kind_s2,
  output logic               pixel_inside
);

  localparam logic signed [23:0] ONE = 24'sh10_0000;

  logic [1:0]       column;
  logic [1:0]       row;
  logic [2:0][23:0] plane_value;
  logic [2:0]       edge_inside;
  logic             clip_inside;

  assign column = lane_id[1:0];
  assign row    = lane_id[3:2];

  // Planes, modulo 2^24
  for (genvar p = 0; p < 3; p++) begin : g_plane
    logic signed [25:0] single_x;
    logic signed [25:0] double_x;
    logic signed [25:0] single_y;
    logic signed [25:0] double_y;

    rast_lane_offset #(.WIDTH(24)) u_offset_x (
      .step        (plane_step_x[p]),
      .select      (column),
      .single_term (single_x),
      .double_term (double_x)
    );

    rast_lane_offset #(.WIDTH(24)) u_offset_y (
      .step        (plane_step_y[p]),
      .select      (row),
      .single_term (single_y),
      .double_term (double_y)
    );

    assign plane_value[p] = plane_origin[p] + single_x[23:0] + double_x[23:0]
                          + single_y[23:0] + double_y[23:0];
  end

  // A quadratic runs on the cubic datapath as k^2 * 1 - l * 1, with no m terms
  always_ff @(posedge clk_s2) begin
    k        <= plane_value[0];
    l        <= plane_value[1];
    k_factor <= kind ? plane_value[0] : ONE;
    l_factor <= kind ? plane_value[1] : '0;
    m_factor <= kind ? plane_value[2] : ONE;
    kind_s2  <= kind;
  end

  // Edge functions, exact
  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic signed [23:0] single_x;
    logic signed [23:0] double_x;
    logic signed [23:0] single_y;
    logic signed [23:0] double_y;
    logic signed [36:0] value;

    rast_lane_offset #(.WIDTH(22)) u_offset_x (
      .step        (edge_step_x[e]),
      .select      (column),
      .single_term (single_x),
      .double_term (double_x)
    );

    rast_lane_offset #(.WIDTH(22)) u_offset_y (
      .step        (edge_step_y[e]),
      .select      (row),
      .single_term (single_y),
      .double_term (double_y)
    );

    assign value = 37'($signed(edge_origin[e])) + 37'(single_x) + 37'(double_x)
                 + 37'(single_y) + 37'(double_y);
    assign edge_inside[e] = ~value[36];
  end

  assign clip_inside = clip_mask[lane_id];

  assign pixel_inside = &edge_inside & clip_inside;

endmodule
