// Result buffer that merges lookup and drain results ahead of the output register.
module fpr_slice_results (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         lookup_valid,
    input  logic [155:0] lookup_data,
    input  logic         drain_valid,
    input  logic [155:0] drain_data,
    output logic         res_valid,
    input  logic         res_ready,
    output logic [155:0] res_data,
    output logic [2:0]   used
);

  localparam int DEPTH = 6;
  localparam logic [2:0] LAST = 3'(DEPTH - 1);

  logic [155:0] entry [0:DEPTH-1];
  logic [2:0]   head;
  logic [2:0]   tail;
  logic [2:0]   tail_next;
  logic [2:0]   count;

  // ROUTING
  logic output_free;
  logic take_head;
  logic direct_lookup;
  logic direct_drain;
  logic push_lookup;
  logic push_drain;

  assign output_free = !res_valid || res_ready;
  assign take_head = output_free && count != 3'd0;
  assign direct_lookup = output_free && count == 3'd0 && lookup_valid;
  assign direct_drain = output_free && count == 3'd0 && !lookup_valid && drain_valid;
  assign push_lookup = lookup_valid && !direct_lookup;
  assign push_drain = drain_valid && !direct_drain;
  assign tail_next = tail == LAST ? '0 : tail + 3'd1;
  assign used = count + {2'd0, res_valid};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      res_valid <= 1'b0;
    else
      res_valid <= take_head || direct_lookup || direct_drain || (res_valid && !res_ready);
  end

  // Result data is used only under res_valid, so it takes no reset.
  always_ff @(posedge clk) begin
    if (take_head)
      res_data <= entry[head];
    else if (direct_lookup)
      res_data <= lookup_data;
    else if (direct_drain)
      res_data <= drain_data;
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (take_head)
        head <= head == LAST ? '0 : head + 3'd1;
      if (push_lookup && push_drain)
        tail <= tail_next == LAST ? '0 : tail_next + 3'd1;
      else if (push_lookup || push_drain)
        tail <= tail_next;
      count <= count + {2'd0, push_lookup} + {2'd0, push_drain} - {2'd0, take_head};
    end
  end

  // Entries are read only inside the count, so they take no reset.
  always_ff @(posedge clk) begin
    if (push_lookup)
      entry[tail] <= lookup_data;
    if (push_drain)
      entry[push_lookup ? tail_next : tail] <= drain_data;
  end

endmodule
