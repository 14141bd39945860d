// ---------------------------------------------------------------------------
// rast_top.sv  Rasterizer top level with sixteen lane tiles
// ---------------------------------------------------------------------------

module rast_top #(
  parameter int SCAN_CHAINS = 304,
  parameter int CREDITS     = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   tri_valid,
  input  logic [335:0]           tri_data,
  output logic                   tri_ready,

  output logic                   cov_valid,
  output logic [147:0]           cov_data,
  input  logic                   cov_credit,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets and crossings
  // ==========================================================================

  logic        core_rst_n;
  logic        core_rst_n_early;
  logic        apb_rst_n;
  logic        apb_rst_n_early;
  logic        core_in_reset;
  logic [48:0] config_word;
  logic        config_send;
  logic        config_busy;
  logic        config_valid;
  logic        config_enable;
  logic [11:0] clip_x_min;
  logic [11:0] clip_x_max;
  logic [11:0] clip_y_min;
  logic [11:0] clip_y_max;
  logic        snapshot_request;
  logic        snapshot_done;
  logic [70:0] snapshot_data;
  logic        tri_accepted;
  logic        issue;
  logic        issue_allowed;
  logic [5:0]  credit_count;
  logic        credit_error;

  rast_cdc u_cdc (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .core_rst_n       (core_rst_n),
    .core_rst_n_early (core_rst_n_early),
    .apb_rst_n        (apb_rst_n),
    .apb_rst_n_early  (apb_rst_n_early),
    .core_in_reset    (core_in_reset),
    .config_word      (config_word),
    .config_send      (config_send),
    .config_busy      (config_busy),
    .config_valid     (config_valid),
    .config_enable    (config_enable),
    .clip_x_min       (clip_x_min),
    .clip_x_max       (clip_x_max),
    .clip_y_min       (clip_y_min),
    .clip_y_max       (clip_y_max),
    .snapshot_request (snapshot_request),
    .snapshot_done    (snapshot_done),
    .snapshot_data    (snapshot_data),
    .tri_accepted     (tri_accepted),
    .stamp_issued     (issue),
    .credit_count     (credit_count),
    .credit_error     (credit_error)
  );

  rast_apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .rst_n_early      (apb_rst_n_early),
    .core_in_reset    (core_in_reset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .config_word      (config_word),
    .config_send      (config_send),
    .config_busy      (config_busy),
    .snapshot_request (snapshot_request),
    .snapshot_done    (snapshot_done),
    .snapshot_data    (snapshot_data)
  );

  // ==========================================================================
  // Triangle input and setup
  // ==========================================================================

  // Triangle slots between setup and the traverser, 594 bits each
  localparam int SLOTS = 4;

  logic          head_valid;
  logic [335:0]  head_data;
  logic          head_ready;
  logic          slot_filled;
  logic          slot_release;
  logic [SLOTS*594-1:0] slot_data;

  rast_tri_queue u_tri_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_n_early  (core_rst_n_early),
    .scan_en      (scan_en),
    .tri_valid    (tri_valid),
    .tri_data     (tri_data),
    .tri_ready    (tri_ready),
    .tri_accepted (tri_accepted),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_ready   (head_ready)
  );

  rast_setup #(.SLOTS(SLOTS)) u_setup (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tri_valid     (head_valid),
    .tri_data      (head_data),
    .tri_ready     (head_ready),
    .config_valid  (config_valid),
    .cfg_enable    (config_enable),
    .cfg_clip_xmin (clip_x_min),
    .cfg_clip_xmax (clip_x_max),
    .cfg_clip_ymin (clip_y_min),
    .cfg_clip_ymax (clip_y_max),
    .tri_taken     (),
    .slot_filled   (slot_filled),
    .slot_release  (slot_release),
    .slot_data     (slot_data)
  );

  // ==========================================================================
  // Traversal, issue and credits
  // ==========================================================================

  logic       span_load;
  logic [1:0] span_slot;
  logic [1:0] issue_slot;
  logic [9:0] issue_rx;
  logic [9:0] issue_ry;

  rast_traverser #(.SLOTS(SLOTS)) u_traverser (
    .clk           (clk),
    .rst_n         (core_rst_n),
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

  rast_credit #(
    .CREDITS (CREDITS)
  ) u_credit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cov_credit    (cov_credit),
    .stamp_issued  (issue),
    .issue_allowed (issue_allowed),
    .credit_count  (credit_count),
    .credit_error  (credit_error)
  );

  logic         issue_valid;
  logic [504:0] issue_data;
  logic         stamp_valid;
  logic [9:0]   stamp_x;
  logic [9:0]   stamp_y;

  rast_issue #(.SLOTS(SLOTS)) u_issue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .span_load   (span_load),
    .span_slot   (span_slot),
    .issue       (issue),
    .issue_slot  (issue_slot),
    .issue_rx    (issue_rx),
    .issue_ry    (issue_ry),
    .slot_data   (slot_data),
    .bc_valid    (issue_valid),
    .bc_data     (issue_data),
    .stamp_valid (stamp_valid),
    .stamp_x     (stamp_x),
    .stamp_y     (stamp_y)
  );

  // ==========================================================================
  // Broadcast and lanes
  // ==========================================================================

  logic         bc_valid;
  logic [504:0] bc_data;
  logic         tile_rst_n;
  logic [127:0] lane_cov;

  rast_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_data  (issue_data),
    .bc_valid    (bc_valid),
    .bc_data     (bc_data),
    .tile_rst_n  (tile_rst_n)
  );

  rast_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd0),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[0 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0 +: 16]),
    .scan_out (scan_out[0 +: 16])
  );

  rast_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd1),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[8 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[16 +: 16]),
    .scan_out (scan_out[16 +: 16])
  );

  rast_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd2),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[16 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[32 +: 16]),
    .scan_out (scan_out[32 +: 16])
  );

  rast_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd3),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[24 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[48 +: 16]),
    .scan_out (scan_out[48 +: 16])
  );

  rast_tile u_tile_4 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd4),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[32 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[64 +: 16]),
    .scan_out (scan_out[64 +: 16])
  );

  rast_tile u_tile_5 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd5),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[40 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[80 +: 16]),
    .scan_out (scan_out[80 +: 16])
  );

  rast_tile u_tile_6 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd6),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[48 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[96 +: 16]),
    .scan_out (scan_out[96 +: 16])
  );

  rast_tile u_tile_7 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd7),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[56 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[112 +: 16]),
    .scan_out (scan_out[112 +: 16])
  );

  rast_tile u_tile_8 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd8),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[64 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[128 +: 16]),
    .scan_out (scan_out[128 +: 16])
  );

  rast_tile u_tile_9 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd9),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[72 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[144 +: 16]),
    .scan_out (scan_out[144 +: 16])
  );

  rast_tile u_tile_10 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd10),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[80 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[160 +: 16]),
    .scan_out (scan_out[160 +: 16])
  );

  rast_tile u_tile_11 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd11),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[88 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[176 +: 16]),
    .scan_out (scan_out[176 +: 16])
  );

  rast_tile u_tile_12 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd12),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[96 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[192 +: 16]),
    .scan_out (scan_out[192 +: 16])
  );

  rast_tile u_tile_13 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd13),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[104 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[208 +: 16]),
    .scan_out (scan_out[208 +: 16])
  );

  rast_tile u_tile_14 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd14),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[112 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[224 +: 16]),
    .scan_out (scan_out[224 +: 16])
  );

  rast_tile u_tile_15 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .lane_id  (4'd15),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .px_cov   (lane_cov[120 +: 8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[240 +: 16]),
    .scan_out (scan_out[240 +: 16])
  );

  // Scan chains of the top level are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:256] = '0;

  // ==========================================================================
  // Coverage output
  // ==========================================================================

  rast_collector u_collector (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_n_early (core_rst_n_early),
    .scan_en     (scan_en),
    .stamp_valid (stamp_valid),
    .stamp_x     (stamp_x),
    .stamp_y     (stamp_y),
    .lane_cov    (lane_cov),
    .cov_valid   (cov_valid),
    .cov_data    (cov_data)
  );

endmodule
