// ---------------------------------------------------------------------------
// rast_tri_queue.sv  Two-entry triangle input queue
// ---------------------------------------------------------------------------

module rast_tri_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_early,
  input  logic         scan_en,

  input  logic         tri_valid,
  input  logic [335:0] tri_data,
  output logic         tri_ready,
  output logic         tri_accepted,

  output logic         head_valid,
  output logic [335:0] head_data,
  input  logic         head_ready
);

  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         open_head;
  logic         open_tail;
  logic         head_from_tail;
  logic         head_clk;
  logic         tail_clk;
  logic [335:0] head_q;
  logic [335:0] tail_q;

  // Occupancy
  assign push = tri_valid & ready_q;
  assign pop  = head_valid & head_ready;

  always_comb begin
    count_next = count_q;
    if (push & ~pop)
      count_next = count_q + 2'd1;
    else if (pop & ~push)
      count_next = count_q - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= 2'd0;
    else
      count_q <= count_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_early)
      ready_q <= 1'b0;
    else
      ready_q <= (count_next != 2'd2);
  end

  // Entry loads. Each entry's clock opens in every cycle in which a transfer
  // could load it, from registers alone, so that tri_valid reaches no clock
  // gate enable: the gates hang high on the tree so that their registers
  // arrive with the others, and an enable from the port missed setup there.
  // An entry that opens without a transfer takes tri_data but stays
  // invalid, since the count does not move: the tail with one entry, the
  // head when the queue is empty or its only entry leaves. A valid head
  // never opens to the port (the queue then holds one or two entries).
  assign head_from_tail = (count_q == 2'd2);
  assign open_head = pop ? (head_from_tail | ready_q) : (ready_q & (count_q == 2'd0));
  assign open_tail = ready_q & ~pop & (count_q == 2'd1);

  rast_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (open_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rast_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (open_tail),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_from_tail ? tail_q : tri_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= tri_data;
  end

  assign tri_ready    = ready_q;
  assign tri_accepted = push;
  assign head_valid   = (count_q != 2'd0);
  assign head_data    = head_q;

endmodule
