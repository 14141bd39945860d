// ---------------------------------------------------------------------------
// rast_lane_product.sv  Two-stage split product with floor shift
// ---------------------------------------------------------------------------

module rast_lane_product #(
  parameter int A_WIDTH   = 24,
  parameter bit A_SIGNED  = 1'b1,
  parameter int B_WIDTH   = 24,
  parameter bit B_SIGNED  = 1'b1,
  parameter int LOW_WIDTH = 12,
  parameter int SHIFT     = 20,
  parameter int OUT_WIDTH = 28
) (
  input  logic                 clk_partial,
  input  logic                 clk_sum,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  output logic [OUT_WIDTH-1:0] product
);

  localparam int HIGH_WIDTH  = B_WIDTH - LOW_WIDTH;
  localparam int LOW_BITS    = A_WIDTH + LOW_WIDTH;
  localparam int SUM_WIDTH   = A_WIDTH + HIGH_WIDTH;
  localparam bit SUM_SIGNED  = A_SIGNED | B_SIGNED;
  localparam int SUM_SHIFT   = SHIFT - LOW_WIDTH;

  logic signed [A_WIDTH:0]    a_extended;
  logic signed [LOW_WIDTH:0]  b_low;
  logic signed [HIGH_WIDTH:0] b_high;
  logic [LOW_BITS-1:0]        low_product;
  logic [A_WIDTH-1:0]         low_partial;
  logic [SUM_WIDTH-1:0]       high_partial;
  logic [SUM_WIDTH-1:0]       low_term;
  logic [SUM_WIDTH-1:0]       sum;
  logic [SUM_WIDTH-1:0]       floored;

  // Partial products
  assign a_extended  = {A_SIGNED & a[A_WIDTH-1], a};
  assign b_low       = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high      = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]};
  assign low_product = LOW_BITS'(a_extended) * LOW_BITS'(b_low);

  // The low LOW_WIDTH bits of the low partial can never carry into the
  // result while SHIFT is at least LOW_WIDTH, so they are not registered.
  always_ff @(posedge clk_partial) begin
    low_partial  <= low_product[LOW_BITS-1:LOW_WIDTH];
    high_partial <= SUM_WIDTH'(a_extended) * SUM_WIDTH'(b_high);
  end

  // Sum and floor
  assign low_term = {{HIGH_WIDTH{A_SIGNED & low_partial[A_WIDTH-1]}}, low_partial};
  assign sum      = low_term + high_partial;
  assign floored  = {{SUM_SHIFT{SUM_SIGNED & sum[SUM_WIDTH-1]}}, sum[SUM_WIDTH-1:SUM_SHIFT]};

  always_ff @(posedge clk_sum) begin
    product <= floored[OUT_WIDTH-1:0];
  end

endmodule
