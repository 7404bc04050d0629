// Behavioural model of the fakeram7_256x32 macro.
`include "sim/fpr_memory_fill_pkg.svh"

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // A write replaces the word and the read port shows the old one. An idle edge drops the read
  // word, so logic that relies on the macro holding it fails in simulation.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

  // TEST FILL
  // Simulators may wake this block at time zero, when requests is still 0.
  always @(fpr_memory_fill_pkg::requests)
    if (fpr_memory_fill_pkg::requests != 0)
      for (int i = 0; i < 256; i++)
        mem[i] = fpr_memory_fill_pkg::all_ones ? {32{1'b1}} : $urandom();

endmodule
