// Behavioural model of the fakeregfile_128x64 macro on its LEF pins.
`include "sim/fpr_memory_fill_pkg.svh"

module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // A read of the address written at the same edge returns the old word,
  // because both sides update with nonblocking assignments.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // TEST FILL
  // Simulators may wake this block at time zero, when requests is still 0.
  always @(fpr_memory_fill_pkg::requests)
    if (fpr_memory_fill_pkg::requests != 0)
      for (int i = 0; i < 128; i++)
        memory[i] = fpr_memory_fill_pkg::all_ones ? {64{1'b1}} : {$urandom(), $urandom()};

endmodule
