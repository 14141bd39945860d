// ---------------------------------------------------------------------------
// tb_credit.sv  Unit testbench for the credit counter
// ---------------------------------------------------------------------------

module tb_credit;

  localparam int CREDITS = 32;

  logic       clk          = 1'b0;
  logic       rst_n        = 1'b0;
  logic       cov_credit   = 1'b0;
  logic       stamp_issued = 1'b0;
  logic       issue_allowed;
  logic [5:0] credit_count;
  logic       credit_error;

  int   errors        = 0;
  int   issued        = 0;
  int   model_count   = CREDITS;
  bit   model_error   = 1'b0;
  bit   model_credit  = 1'b0;
  int   credit_percent = 50;
  int   issue_percent  = 50;
  bit   saw_empty     = 1'b0;
  bit   saw_overflow  = 1'b0;

  always #5 clk = ~clk;

  rast_credit #(
    .CREDITS (CREDITS)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cov_credit    (cov_credit),
    .stamp_issued  (stamp_issued),
    .issue_allowed (issue_allowed),
    .credit_count  (credit_count),
    .credit_error  (credit_error)
  );

  // ==========================================================================
  // Reference model and checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if (credit_count !== 6'(model_count) || credit_error !== model_error) begin
        $display("ERROR %0t: count %0d error %b, expected %0d %b", $time, credit_count, credit_error,
                 model_count, model_error);
        errors++;
      end
      if (issue_allowed !== ((model_count != 0) || model_credit)) begin
        $display("ERROR %0t: issue_allowed %b with count %0d", $time, issue_allowed, model_count);
        errors++;
      end
      if (stamp_issued && !issue_allowed) begin
        $display("ERROR %0t: stimulus issued without a credit", $time);
        errors++;
      end
      if (model_count == 0)
        saw_empty = 1'b1;
      if (model_credit && !stamp_issued && model_count == CREDITS) begin
        model_error  = 1'b1;
        saw_overflow = 1'b1;
      end else begin
        model_count = model_count + int'(model_credit) - int'(stamp_issued);
      end
      if (stamp_issued)
        issued++;
      model_credit = cov_credit;
    end else begin
      model_count  = CREDITS;
      model_error  = 1'b0;
      model_credit = 1'b0;
    end
  end

  // ==========================================================================
  // Stimulus on the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    cov_credit   <= ($urandom_range(99) < credit_percent);
    stamp_issued <= issue_allowed && ($urandom_range(99) < issue_percent);
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({issue_allowed, credit_count, credit_error})) begin
      $display("ERROR: unknown output after reset");
      errors++;
    end

    // Drain to empty, then run balanced
    credit_percent = 10;
    issue_percent  = 100;
    repeat (200) @(negedge clk);
    credit_percent = 50;
    issue_percent  = 60;
    repeat (2000) @(negedge clk);

    // Credits at full set the sticky error
    credit_percent = 60;
    issue_percent  = 0;
    repeat (200) @(negedge clk);
    credit_percent = 30;
    issue_percent  = 50;
    repeat (500) @(negedge clk);
    if (!credit_error) begin
      $display("ERROR: credit error not sticky");
      errors++;
    end

    // Core reset with credits arriving, then normal traffic
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (credit_error) begin
      $display("ERROR: credit error survives reset");
      errors++;
    end
    repeat (1000) @(negedge clk);

    $display("credit: %0d stamps issued, empty seen %b, overflow seen %b", issued, saw_empty, saw_overflow);
    if (!saw_empty || !saw_overflow || issued < 1000) begin
      $display("ERROR: coverage of the counter range incomplete");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
