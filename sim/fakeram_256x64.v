// Behavioural model of the fakeram_256x64 macro on its LEF pins.
`include "sim/fpr_memory_fill_pkg.svh"

module fakeram_256x64 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [63:0] wd_in,
    output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  // TEST FILL
  // Simulators may wake this block at time zero, when requests is still 0.
  always @(fpr_memory_fill_pkg::requests)
    if (fpr_memory_fill_pkg::requests != 0)
      for (int i = 0; i < 256; i++)
        memory[i] = fpr_memory_fill_pkg::all_ones ? {64{1'b1}} : {$urandom(), $urandom()};

endmodule
