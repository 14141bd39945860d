// ---------------------------------------------------------------------------
// tb_apb_cdc.sv  Unit testbench for the APB registers and crossings
// ---------------------------------------------------------------------------

module tb_apb_cdc;

  // Clock periods in time units: clk 10, pclk 51 (free-running, no common
  // phase). A reset lasts at least four pclk periods.
  localparam int CLK_HALF   = 5;
  localparam int PCLK_LOW   = 25;
  localparam int PCLK_HIGH  = 26;
  localparam int MIN_RESET  = 4 * (PCLK_LOW + PCLK_HIGH);
  localparam int TIMEOUT    = 200;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CLIP_X      = 12'h008;
  localparam logic [11:0] ADDR_CLIP_Y      = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT      = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_TRI_COUNT   = 12'h020;
  localparam logic [11:0] ADDR_STAMP_COUNT = 12'h024;
  localparam logic [11:0] ADDR_CREDIT      = 12'h028;

  localparam logic [48:0] CONFIG_DEFAULT = {1'b0, 12'hFFF, 12'd0, 12'hFFF, 12'd0};

  // ==========================================================================
  // Clocks, pins and the device
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        tri_accepted = 1'b0;
  logic        stamp_issued = 1'b0;
  logic [5:0]  credit_count = 6'd17;
  logic        credit_error = 1'b1;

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

  always #CLK_HALF clk = ~clk;

  initial begin
    repeat ($urandom_range(PCLK_LOW)) #1;
    forever begin
      #PCLK_LOW pclk = 1'b1;
      #PCLK_HIGH pclk = 1'b0;
    end
  end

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
    .stamp_issued     (stamp_issued),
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

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic        model_enable;
  logic [23:0] model_shadow_x;
  logic [23:0] model_shadow_y;
  logic [23:0] model_commit_x;
  logic [23:0] model_commit_y;

  function automatic logic [48:0] model_config();
    return {model_enable, model_commit_y, model_commit_x};
  endfunction

  task automatic model_defaults();
    model_enable   = 1'b0;
    model_shadow_x = {12'hFFF, 12'd0};
    model_shadow_y = {12'hFFF, 12'd0};
    model_commit_x = {12'hFFF, 12'd0};
    model_commit_y = {12'hFFF, 12'd0};
  endtask

  task automatic model_write(logic [11:0] address, logic [31:0] data);
    case (address)
      ADDR_CTRL:   model_enable   = data[0];
      ADDR_CLIP_X: model_shadow_x = {data[27:16], data[11:0]};
      ADDR_CLIP_Y: model_shadow_y = {data[27:16], data[11:0]};
      ADDR_COMMIT: begin
        model_commit_x = model_shadow_x;
        model_commit_y = model_shadow_y;
      end
      default: ;
    endcase
  endtask

  // Registers are cleared on every pclk edge that sees the domain reset
  always @(posedge pclk)
    if (!apb_rst_n)
      model_defaults();

  // ==========================================================================
  // Core side: counters and configuration monitor
  // ==========================================================================

  bit          traffic        = 1'b0;
  bit          monitor_on     = 1'b0;
  int unsigned model_tris     = 0;
  int unsigned model_stamps   = 0;
  logic [48:0] allowed [$];
  logic [48:0] core_config;
  int          config_changes = 0;
  logic [48:0] last_config    = '0;
  bit          last_valid     = 1'b0;

  assign core_config = {config_enable, clip_y_max, clip_y_min, clip_x_max, clip_x_min};

  always @(negedge clk) begin
    tri_accepted <= traffic && ($urandom_range(3) == 0);
    stamp_issued <= traffic && ($urandom_range(1) == 0);
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      model_tris   = 0;
      model_stamps = 0;
    end else begin
      model_tris   = model_tris + int'(tri_accepted);
      model_stamps = model_stamps + int'(stamp_issued);
    end
    if (monitor_on && config_valid === 1'b1) begin
      bit found;
      found = 1'b0;
      foreach (allowed[index])
        if (allowed[index] === core_config)
          found = 1'b1;
      if (!found)
        fail($sformatf("core holds configuration %h, which was never current", core_config));
      if (!last_valid || last_config !== core_config)
        config_changes++;
    end
    last_valid  = (config_valid === 1'b1);
    last_config = core_config;
  end

  function automatic bit is_allowed(logic [48:0] value);
    foreach (allowed[index])
      if (allowed[index] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic allow(logic [48:0] value);
    if (!is_allowed(value))
      allowed.push_back(value);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic [31:0] last_rdata;
  bit          last_error;
  int          last_waits;

  // Called just after a pclk edge; returns just after the completing edge
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    if (write) begin
      logic        saved_enable;
      logic [23:0] saved_x;
      logic [23:0] saved_y;
      saved_enable = model_enable;
      saved_x      = model_commit_x;
      saved_y      = model_commit_y;
      model_write(address, data);
      allow(model_config());
      model_enable   = saved_enable;
      model_commit_x = saved_x;
      model_commit_y = saved_y;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    last_waits  = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      last_waits++;
      if (last_waits > TIMEOUT) begin
        fail($sformatf("transfer to %h never completes", address));
        break;
      end
    end
    last_rdata = apb_prdata;
    last_error = apb_pslverr;
    if (write && !last_error) begin
      model_write(address, data);
      allow(model_config());
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (last_error)
      fail($sformatf("write to %h refused", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected);
    apb_transfer(1'b0, address, '0);
    if (last_error || last_rdata !== expected)
      fail($sformatf("read %h gave %h error %b, expected %h", address, last_rdata, last_error, expected));
  endtask

  task automatic expect_error(bit write, logic [11:0] address);
    apb_transfer(write, address, 32'hFFFF_FFFF);
    if (!last_error || last_rdata !== 32'd0 || last_waits != 0)
      fail($sformatf("access %b to %h gave error %b data %h waits %0d", write, address, last_error,
                     last_rdata, last_waits));
  endtask

  // Poll STATUS until both domains are out of reset and no transfer is open
  task automatic wait_settled();
    int polls;
    polls = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, '0);
      if (!last_error && last_rdata[1:0] == 2'b00)
        break;
      polls++;
      if (polls > 100) begin
        fail("STATUS never settles");
        break;
      end
    end
  endtask

  task automatic check_core_config();
    if (config_valid !== 1'b1 || core_config !== model_config())
      fail($sformatf("core configuration %h valid %b, registers hold %h", core_config, config_valid,
                     model_config()));
  endtask

  task automatic check_counters();
    bit saved;
    saved   = traffic;
    traffic = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    idle(1);
    read_expect(ADDR_TRI_COUNT, model_tris);
    read_expect(ADDR_STAMP_COUNT, model_stamps);
    read_expect(ADDR_CREDIT, {23'd0, credit_error, 2'd0, credit_count});
    traffic = saved;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The old configuration may still land until the APB reset has reached
  // the core side of the handshake; after that only new values may.
  task automatic pulse_reset(bit core, bit apb, int length);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    fork
      begin
        repeat (length) #1;
        rst_n   = 1'b1;
        presetn = 1'b1;
      end
      if (core) begin
        wait (core_rst_n === 1'b0);
        repeat (2) @(posedge clk);
        if (config_valid !== 1'b0)
          fail("config_valid still set in a core reset");
      end
      if (apb) begin
        wait (apb_rst_n === 1'b0);
        repeat (4) @(posedge clk);
        if (config_valid !== 1'b0)
          fail("config_valid still set after an APB reset reached the core");
        allowed.delete();
        allowed.push_back(CONFIG_DEFAULT);
      end
    join
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int          before_count;
  int          sweep_errors;

  initial begin
    model_defaults();
    allowed.push_back(CONFIG_DEFAULT);

    // Power-up, from any start state
    #MIN_RESET;
    monitor_on = 1'b1;
    #MIN_RESET;
    @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    idle(4);
    if ($isunknown({apb_pready, apb_pslverr, config_valid, core_in_reset, core_rst_n, apb_rst_n}))
      fail("control signal unknown after reset");
    wait_settled();
    check_core_config();
    if (config_enable !== 1'b0 || {clip_x_max, clip_x_min} !== {12'hFFF, 12'd0})
      fail("reset configuration is not enable 0 with a full-screen clip");

    // Register map
    read_expect(ADDR_ID, 32'h5241_0100);
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_CLIP_X, 32'h0FFF_0000);
    read_expect(ADDR_CLIP_Y, 32'h0FFF_0000);
    read_expect(ADDR_COMMIT, 32'd0);
    read_expect(ADDR_STATUS, 32'd0);
    if (last_waits != 0)
      fail("register read has wait states");
    expect_error(1'b1, ADDR_ID);
    expect_error(1'b1, ADDR_STATUS);
    expect_error(1'b1, ADDR_TRI_COUNT);
    expect_error(1'b1, ADDR_STAMP_COUNT);
    expect_error(1'b1, ADDR_CREDIT);
    expect_error(1'b0, 12'h018);
    expect_error(1'b1, 12'h01C);
    expect_error(1'b0, 12'h02C);
    expect_error(1'b0, 12'hFFC);
    expect_error(1'b1, 12'h01A);
    read_expect(12'h003, 32'h5241_0100);
    read_expect(ADDR_ID, 32'h5241_0100);

    // Shadow clip, commit and enable
    write_ok(ADDR_CLIP_X, 32'hF123_F045);
    write_ok(ADDR_CLIP_Y, 32'h0456_0078);
    read_expect(ADDR_CLIP_X, 32'h0123_0045);
    read_expect(ADDR_CLIP_Y, 32'h0456_0078);
    idle(20);
    if ({clip_x_max, clip_x_min} !== {12'hFFF, 12'd0})
      fail("shadow clip reached the core without a commit");
    write_ok(ADDR_COMMIT, 32'd0);
    write_ok(ADDR_CTRL, 32'd1);
    wait_settled();
    check_core_config();
    read_expect(ADDR_CTRL, 32'd1);

    // Back-to-back writes, the last one wins
    for (int index = 0; index < 8; index++) begin
      apb_transfer(1'b1, ADDR_CLIP_X, $urandom & 32'h0FFF_0FFF);
      apb_transfer(1'b1, ADDR_COMMIT, 32'd0);
      apb_transfer(1'b1, ADDR_CTRL, $urandom);
    end
    wait_settled();
    check_core_config();

    // Handshake timing over random phases
    begin
      int edges;
      int config_min;
      int config_max;
      int wait_min;
      int wait_max;
      config_min = 1000;
      config_max = 0;
      wait_min   = 1000;
      wait_max   = 0;
      for (int index = 0; index < 40; index++) begin
        idle(6);
        repeat ($urandom_range(40)) #1;
        write_ok(ADDR_CTRL, {31'd0, ~config_enable});
        edges = 0;
        while (config_enable !== model_enable && edges < TIMEOUT) begin
          @(posedge clk);
          edges++;
        end
        config_min = (edges < config_min) ? edges : config_min;
        config_max = (edges > config_max) ? edges : config_max;
        idle(6);
        repeat ($urandom_range(40)) #1;
        apb_transfer(1'b0, ADDR_CREDIT, '0);
        wait_min = (last_waits < wait_min) ? last_waits : wait_min;
        wait_max = (last_waits > wait_max) ? last_waits : wait_max;
      end
      $display("configuration applied %0d to %0d clk edges after the write completes", config_min, config_max);
      $display("snapshot read: %0d to %0d wait states", wait_min, wait_max);
      wait_settled();
      check_core_config();
    end

    // Counter snapshots, exact and under traffic
    traffic = 1'b1;
    idle(50);
    check_counters();
    for (int index = 0; index < 20; index++) begin
      int unsigned low;
      low = model_tris;
      apb_transfer(1'b0, ADDR_TRI_COUNT, '0);
      if (last_error || last_rdata < low || last_rdata > model_tris)
        fail($sformatf("TRI_COUNT %0d outside %0d..%0d", last_rdata, low, model_tris));
      if (last_waits < 2)
        fail($sformatf("snapshot read with %0d wait states", last_waits));
      idle($urandom_range(3));
    end

    // Snapshot read while the core is in reset ends at once
    rst_n = 1'b0;
    idle(4);
    apb_transfer(1'b0, ADDR_STAMP_COUNT, '0);
    if (!last_error || last_rdata !== 32'd0 || last_waits != 0)
      fail($sformatf("snapshot in core reset: error %b data %h waits %0d", last_error, last_rdata, last_waits));
    read_expect(ADDR_STATUS, 32'd3);

    // Configuration written while the core is in reset
    write_ok(ADDR_CLIP_X, 32'h0234_0011);
    write_ok(ADDR_CLIP_Y, 32'h0567_0022);
    write_ok(ADDR_COMMIT, 32'd0);
    write_ok(ADDR_CTRL, 32'd0);
    write_ok(ADDR_CTRL, 32'd1);
    idle(10);
    if (config_valid !== 1'b0)
      fail("config_valid set while the core is in reset");
    rst_n = 1'b1;
    wait_settled();
    check_core_config();
    check_counters();

    // Core reset alone in mid-traffic: the same configuration returns
    traffic = 1'b1;
    idle(7);
    pulse_reset(1'b1, 1'b0, MIN_RESET);
    wait_settled();
    check_core_config();
    if (config_enable !== 1'b1)
      fail("enable lost by a core reset");
    check_counters();

    // APB reset alone in mid-traffic: defaults return, counters run on
    traffic = 1'b1;
    before_count = model_tris;
    pulse_reset(1'b0, 1'b1, MIN_RESET);
    wait_settled();
    check_core_config();
    if (core_config !== CONFIG_DEFAULT)
      fail("APB reset did not return the core to the default configuration");
    if (model_tris < before_count)
      fail("core counters cleared by the APB reset");
    check_counters();

    // Access in the first cycle after each reset
    presetn = 1'b0;
    #MIN_RESET;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    write_ok(ADDR_CTRL, 32'd1);
    $display("write after APB reset: %0d wait states", last_waits);
    read_expect(ADDR_CTRL, 32'd1);
    wait_settled();
    check_core_config();

    rst_n = 1'b0;
    #MIN_RESET;
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    apb_transfer(1'b0, ADDR_TRI_COUNT, '0);
    $display("snapshot after core reset: error %b data %0d waits %0d", last_error, last_rdata, last_waits);
    if (last_error && last_rdata !== 32'd0)
      fail("refused snapshot returns data");
    rst_n = 1'b0;
    #MIN_RESET;
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    write_ok(ADDR_CTRL, 32'd0);
    wait_settled();
    check_core_config();

    // Core reset during a snapshot wait ends the read with PSLVERR
    traffic = 1'b1;
    idle(3);
    fork
      apb_transfer(1'b0, ADDR_STAMP_COUNT, '0);
      begin
        #2;
        rst_n = 1'b0;
        #MIN_RESET;
        rst_n = 1'b1;
      end
    join
    if (!last_error || last_rdata !== 32'd0 || last_waits > 5)
      fail($sformatf("snapshot cut by a core reset: error %b data %h waits %0d", last_error, last_rdata,
                     last_waits));
    wait_settled();
    check_core_config();

    // Resets at every phase of a transfer, at the minimum length and, as a
    // margin for a slow synchronizer, at half of it
    sweep_errors = errors;
    for (int length = 0; length < 2; length++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 160; offset++) begin
          bit core;
          bit apb;
          core    = (kind != 1);
          apb     = (kind != 0);
          traffic = 1'b1;
          idle(1);
          fork
            begin
              case (offset % 4)
                0: apb_transfer(1'b1, ADDR_CTRL, $urandom);
                1: begin
                  apb_transfer(1'b1, ADDR_CLIP_Y, $urandom & 32'h0FFF_0FFF);
                  apb_transfer(1'b1, ADDR_COMMIT, 32'd0);
                end
                2: apb_transfer(1'b0, ADDR_TRI_COUNT, '0);
                default: apb_transfer(1'b0, ADDR_CREDIT, '0);
              endcase
              if (last_error && last_rdata !== 32'd0)
                fail("refused access returns data");
            end
            begin
              repeat (7 * offset) #1;
              pulse_reset(core, apb, (length == 0) ? MIN_RESET : MIN_RESET / 2);
            end
          join
          // STATUS shows a core reset up to three pclk cycles late
          idle(4);
          wait_settled();
          check_core_config();
          if ((offset % 16) == 0)
            check_counters();
        end
      end
    end
    $display("reset sweep: 960 resets, %0d errors", errors - sweep_errors);
    $display("configuration changes seen by the core: %0d", config_changes);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
