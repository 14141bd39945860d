// ---------------------------------------------------------------------------
// rast_credit.sv  Coverage credit counter
// ---------------------------------------------------------------------------

module rast_credit #(
  parameter int CREDITS = 32
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cov_credit,
  input  logic       stamp_issued,
  output logic       issue_allowed,

  output logic [5:0] credit_count,
  output logic       credit_error
);

  localparam logic [5:0] FULL = 6'(CREDITS);

  logic       credit_q;
  logic [5:0] count_q;
  logic       error_q;
  logic       overflow;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= 1'b0;
    else
      credit_q <= cov_credit;
  end

  // Count and sticky error
  assign overflow = credit_q & ~stamp_issued & (count_q == FULL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= FULL;
      error_q <= 1'b0;
    end else begin
      if (overflow)
        error_q <= 1'b1;
      else
        count_q <= count_q + {5'd0, credit_q} - {5'd0, stamp_issued};
    end
  end

  assign issue_allowed = (count_q != 6'd0) | credit_q;
  assign credit_count  = count_q;
  assign credit_error  = error_q;

endmodule
