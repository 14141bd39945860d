// ---------------------------------------------------------------------------
// rast_lane_product.sv  Split product with floor shift over two stages
// ---------------------------------------------------------------------------

module rast_lane_product #(
  parameter int A_WIDTH   = 24,
  parameter bit A_SIGNED  = 1'b1,
  parameter int B_WIDTH   = 24,
  parameter bit B_SIGNED  = 1'b1,
  parameter int PARTS     = 2,
  parameter bit CODED     = 1'b0,
  parameter int SHIFT     = 20,
  parameter int OUT_WIDTH = 28
) (
  input  logic                 clk_code,
  input  logic                 clk_partial,
  input  logic                 clk_sum,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  output logic [OUT_WIDTH-1:0] product
);

  localparam int DIGITS      = (B_WIDTH + (B_SIGNED ? 1 : 2)) / 2;
  localparam int PART_DIGITS = (DIGITS + PARTS - 1) / PARTS;
  localparam int LOW_WIDTH   = 2 * PART_DIGITS;
  localparam int PART_WIDTH  = A_WIDTH + LOW_WIDTH + 2;
  localparam int SUM_WIDTH   = A_WIDTH + 2 * DIGITS + 2;
  localparam int SUM_SHIFT   = SHIFT - LOW_WIDTH;

  logic signed [A_WIDTH:0]     a_extended;
  logic        [2*DIGITS:0]    b_extended;
  logic        [DIGITS-1:0]    negative;
  logic        [DIGITS-1:0]    single;
  logic        [DIGITS-1:0]    double;

  logic signed [PART_WIDTH-1:0] partial      [PARTS];
  logic signed [PART_WIDTH-1:0] partial_q    [PARTS];
  logic signed [SUM_WIDTH-1:0]  sum;

  assign a_extended = {A_SIGNED & a[A_WIDTH-1], a};
  if (B_SIGNED) begin : g_signed
    assign b_extended = {(2*DIGITS)'($signed(b)), 1'b0};
  end else begin : g_unsigned
    assign b_extended = {(2*DIGITS)'(b), 1'b0};
  end

  // Partial products, one group of radix-4 digits each
  if (CODED) begin : g_coded
    // The multiplier is recoded one stage early, where it is only delayed,
    // so the partial stage starts at the row selects.
    always_ff @(posedge clk_code) begin
      for (int i = 0; i < DIGITS; i++) begin
        negative[i] <= b_extended[2*i+2];
        single[i]   <= b_extended[2*i+1] ^ b_extended[2*i];
        double[i]   <= (b_extended[2*i+2] & ~b_extended[2*i+1] & ~b_extended[2*i])
                     | (~b_extended[2*i+2] & b_extended[2*i+1] & b_extended[2*i]);
      end
    end

    for (genvar p = 0; p < PARTS; p++) begin : g_part
      always_comb begin
        logic signed [A_WIDTH+1:0] row;

        partial[p] = '0;
        for (int j = 0; j < PART_DIGITS; j++) begin
          if (p * PART_DIGITS + j < DIGITS) begin
            row = single[p*PART_DIGITS+j] ? (A_WIDTH+2)'(a_extended)
                : double[p*PART_DIGITS+j] ? (A_WIDTH+2)'(a_extended) <<< 1
                : '0;
            row = row ^ {(A_WIDTH+2){negative[p*PART_DIGITS+j]}};
            partial[p] = partial[p] + (PART_WIDTH'(row) <<< (2*j))
                       + (PART_WIDTH'(negative[p*PART_DIGITS+j]) << (2*j));
          end
        end
      end
    end
  end else begin : g_plain
    // A group is worth its own bits as a signed number plus the bit below,
    // so synthesis builds each part with its own recoding. DIGITS must be a
    // multiple of PARTS here.
    for (genvar p = 0; p < PARTS; p++) begin : g_part
      logic signed [LOW_WIDTH-1:0] group_bits;

      assign group_bits = b_extended[LOW_WIDTH*(p+1) -: LOW_WIDTH];
      assign partial[p] = PART_WIDTH'(a_extended) * PART_WIDTH'(group_bits)
                        + (b_extended[LOW_WIDTH*p] ? PART_WIDTH'(a_extended) : '0);
    end
  end

  // The low LOW_WIDTH bits of the first group can never carry into the
  // result while SHIFT is at least LOW_WIDTH, so they are not registered.
  always_ff @(posedge clk_partial) begin
    partial_q[0] <= partial[0] >>> LOW_WIDTH;
    for (int p = 1; p < PARTS; p++) begin
      partial_q[p] <= partial[p];
    end
  end

  // Sum and floor
  always_comb begin
    sum = SUM_WIDTH'(partial_q[0]);
    for (int p = 1; p < PARTS; p++) begin
      sum = sum + (SUM_WIDTH'(partial_q[p]) <<< (LOW_WIDTH*(p-1)));
    end
  end

  always_ff @(posedge clk_sum) begin
    product <= OUT_WIDTH'(sum >>> SUM_SHIFT);
  end

endmodule
