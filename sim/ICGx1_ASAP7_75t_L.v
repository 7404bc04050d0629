// Behavioural model of the ASAP7 integrated clock gate for the project's own simulations.
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

  reg enable_latch;

  // Transparent while the clock is low, as the cell's latch_posedge_precontrol function
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
