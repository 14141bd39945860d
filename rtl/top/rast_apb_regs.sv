// ---------------------------------------------------------------------------
// rast_apb_regs.sv  APB3 register file in the pclk domain
// ---------------------------------------------------------------------------

module rast_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        rst_n_early,
  input  logic        core_in_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [48:0] config_word,
  output logic        config_send,
  input  logic        config_busy,

  output logic        snapshot_request,
  input  logic        snapshot_done,
  input  logic [70:0] snapshot_data
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_CLIP_X      = 10'h002;
  localparam logic [9:0] WORD_CLIP_Y      = 10'h003;
  localparam logic [9:0] WORD_COMMIT      = 10'h004;
  localparam logic [9:0] WORD_STATUS      = 10'h005;
  localparam logic [9:0] WORD_TRI_COUNT   = 10'h008;
  localparam logic [9:0] WORD_STAMP_COUNT = 10'h009;
  localparam logic [9:0] WORD_CREDIT      = 10'h00A;

  localparam logic [31:0] ID_VALUE = 32'h5241_0100;

  logic [9:0] word;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_clip_x;
  logic       hit_clip_y;
  logic       hit_commit;
  logic       hit_status;
  logic       hit_tri_count;
  logic       hit_stamp_count;
  logic       hit_credit;
  logic       hit_snapshot;
  logic       writable;
  logic       readable;
  logic       access_error;

  // Byte address bits 1:0 are ignored
  assign word = apb_paddr[11:2];

  assign hit_id          = (word == WORD_ID);
  assign hit_ctrl        = (word == WORD_CTRL);
  assign hit_clip_x      = (word == WORD_CLIP_X);
  assign hit_clip_y      = (word == WORD_CLIP_Y);
  assign hit_commit      = (word == WORD_COMMIT);
  assign hit_status      = (word == WORD_STATUS);
  assign hit_tri_count   = (word == WORD_TRI_COUNT);
  assign hit_stamp_count = (word == WORD_STAMP_COUNT);
  assign hit_credit      = (word == WORD_CREDIT);
  assign hit_snapshot    = hit_tri_count | hit_stamp_count | hit_credit;

  assign writable = hit_ctrl | hit_clip_x | hit_clip_y | hit_commit;
  assign readable = writable | hit_id | hit_status | hit_snapshot;

  assign access_error = apb_pwrite ? ~writable : ~readable;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A transfer starts on the first cycle out of reset in which the slave
  // sees psel, which is the access phase itself if the setup phase fell in
  // reset. PREADY then stays high until the access phase has been seen.
  logic        start;
  logic        write_enable;
  logic        snapshot_read;
  logic        snapshot_begin;
  logic        snapshot_refused;
  logic        snapshot_abort;
  logic        snapshot_finish;
  logic        respond;
  logic        respond_error;
  logic        waiting_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] read_value;
  logic [31:0] snapshot_word;

  assign start = apb_psel & ~pready_q & ~waiting_q & rst_n;

  assign write_enable     = start & apb_pwrite & writable;
  assign snapshot_read    = start & ~apb_pwrite & hit_snapshot;
  assign snapshot_begin   = snapshot_read & ~core_in_reset;
  assign snapshot_refused = snapshot_read & core_in_reset;
  assign snapshot_abort   = waiting_q & core_in_reset;
  assign snapshot_finish  = waiting_q & ~core_in_reset & snapshot_done;

  assign respond       = (start & ~snapshot_begin) | snapshot_abort | snapshot_finish;
  assign respond_error = (start & (access_error | snapshot_refused)) | snapshot_abort;

  always_ff @(posedge pclk) begin
    if (!rst_n)
      waiting_q <= 1'b0;
    else
      waiting_q <= snapshot_begin | (waiting_q & ~snapshot_abort & ~snapshot_finish);
  end

  always_ff @(posedge pclk) begin
    if (!rst_n_early) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      if (respond) begin
        pready_q  <= 1'b1;
        pslverr_q <= respond_error;
      end else if (apb_penable) begin
        pready_q  <= 1'b0;
        pslverr_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        enable_q;
  logic [11:0] shadow_x_min_q;
  logic [11:0] shadow_x_max_q;
  logic [11:0] shadow_y_min_q;
  logic [11:0] shadow_y_max_q;
  logic [11:0] commit_x_min_q;
  logic [11:0] commit_x_max_q;
  logic [11:0] commit_y_min_q;
  logic [11:0] commit_y_max_q;

  always_comb begin
    read_value = 32'd0;
    if (~apb_pwrite) begin
      if (hit_id)
        read_value = ID_VALUE;
      if (hit_ctrl)
        read_value = {31'd0, enable_q};
      if (hit_clip_x)
        read_value = {4'd0, shadow_x_max_q, 4'd0, shadow_x_min_q};
      if (hit_clip_y)
        read_value = {4'd0, shadow_y_max_q, 4'd0, shadow_y_min_q};
      if (hit_status)
        read_value = {30'd0, core_in_reset, config_busy};
    end
  end

  // The snapshot word comes from core-domain flops that hold still until
  // the handshake returns to idle, so it is sampled only with snapshot_done.
  always_comb begin
    snapshot_word = 32'd0;
    if (hit_tri_count)
      snapshot_word = snapshot_data[31:0];
    if (hit_stamp_count)
      snapshot_word = snapshot_data[63:32];
    if (hit_credit)
      snapshot_word = {23'd0, snapshot_data[70], 2'd0, snapshot_data[69:64]};
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      prdata_q <= 32'd0;
    else if (start)
      prdata_q <= read_value;
    else if (snapshot_finish)
      prdata_q <= snapshot_word;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      enable_q       <= 1'b0;
      shadow_x_min_q <= 12'd0;
      shadow_x_max_q <= 12'hFFF;
      shadow_y_min_q <= 12'd0;
      shadow_y_max_q <= 12'hFFF;
      commit_x_min_q <= 12'd0;
      commit_x_max_q <= 12'hFFF;
      commit_y_min_q <= 12'd0;
      commit_y_max_q <= 12'hFFF;
    end else if (write_enable) begin
      if (hit_ctrl)
        enable_q <= apb_pwdata[0];
      if (hit_clip_x) begin
        shadow_x_min_q <= apb_pwdata[11:0];
        shadow_x_max_q <= apb_pwdata[27:16];
      end
      if (hit_clip_y) begin
        shadow_y_min_q <= apb_pwdata[11:0];
        shadow_y_max_q <= apb_pwdata[27:16];
      end
      if (hit_commit) begin
        commit_x_min_q <= shadow_x_min_q;
        commit_x_max_q <= shadow_x_max_q;
        commit_y_min_q <= shadow_y_min_q;
        commit_y_max_q <= shadow_y_max_q;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign config_word = {enable_q, commit_y_max_q, commit_y_min_q, commit_x_max_q, commit_x_min_q};
  assign config_send = write_enable & (hit_ctrl | hit_commit);

  assign snapshot_request = snapshot_begin | waiting_q;

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
