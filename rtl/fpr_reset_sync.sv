// Reset synchronizer, asserted asynchronously and released on the clock.
module fpr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // These two flops are the only ones with an asynchronous clear, so the reset takes hold without
  // a clock edge.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Test mode bypasses the flops, so the pin controls the reset during scan.
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
