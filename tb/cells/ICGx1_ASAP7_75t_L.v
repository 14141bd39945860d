// ---------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v  Behavioural clock gate for RTL simulation
// ---------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Latch open while CLK is low
  always @(CLK or ENA or SE)
    enable_latched = CLK ? enable_latched : (ENA | SE);

  assign GCLK = CLK & enable_latched;

endmodule
