// Two-flop synchronizer for one level signal.
module fpr_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // The stages take no reset, so they keep following the other domain through a reset of this one.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
