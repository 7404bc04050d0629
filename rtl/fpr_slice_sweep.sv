// Sweep timer, set pointer and age epoch, on the free-running clock.
module fpr_slice_sweep (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        sweep_ok,
    input  logic        accept,
    input  logic [15:0] sweep_interval,
    input  logic [7:0]  epoch_passes,
    output logic        sweep_go,
    output logic [7:0]  sweep_set,
    output logic [3:0]  epoch,
    output logic        hold_next
);

  logic [15:0] timer;
  logic        owed;
  logic        owed_next;
  logic        window_last;
  logic [7:0]  passes;

  // VISIT SLOT
  // A visit takes a cycle without an accepted request. When the window has
  // none left but its last cycle, req_ready is held low in that cycle.
  assign window_last = timer >= sweep_interval - 16'd1;
  assign sweep_go = owed && sweep_ok && !accept;
  assign owed_next = (owed && !sweep_go) || window_last;
  assign hold_next = owed_next && !window_last && timer == sweep_interval - 16'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timer <= '0;
      owed <= 1'b0;
    end else begin
      timer <= window_last ? 16'd0 : timer + 16'd1;
      owed <= owed_next;
    end
  end

  // PASSES AND EPOCH
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_set <= '0;
      passes <= '0;
      epoch <= '0;
    end else if (sweep_go) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        if (passes + 8'd1 >= epoch_passes) begin
          passes <= '0;
          epoch <= epoch + 4'd1;
        end else begin
          passes <= passes + 8'd1;
        end
      end
    end
  end

endmodule
