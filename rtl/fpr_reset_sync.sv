// Reset synchronizer: two plain flops, so that every flop of the block can be a scan flop.
module fpr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // The stages are the reset source, so they take no reset. Both clocks run during a reset, so the
  // synchronized reset is asserted two edges after the pin falls.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  // Test mode bypasses the flops, so the pin controls the reset during scan.
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
