// Pending-update queue between the decision stage and the table write ports.
module fpr_slice_puq #(
    parameter int DEPTH = 8
) (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              push_valid,
    input  logic [7:0]        push_set,
    input  logic [1:0]        push_mask,
    input  logic [118:0]      push_entry,
    input  logic              write_busy,
    input  logic [7:0]        search_set,
    output logic [1:0]        search_hit,
    output logic [1:0][118:0] search_entry,
    output logic              write_valid,
    output logic [7:0]        write_set,
    output logic [1:0]        write_mask,
    output logic [118:0]      write_entry,
    output logic [4:0]        count
);

  localparam int INDEX_BITS = DEPTH > 8 ? 4 : DEPTH > 4 ? 3 : 2;
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  logic [DEPTH-1:0]              entry_valid;
  logic [7:0]                    entry_set    [0:DEPTH-1];
  logic [1:0]                    entry_mask   [0:DEPTH-1];
  logic [1:0]                    entry_newest [0:DEPTH-1];   // newest update of its set for each way
  logic [118:0]                  entry_data   [0:DEPTH-1];
  logic [INDEX_BITS-1:0]         head;
  logic [INDEX_BITS-1:0]         tail;

  // SEARCH
  // Every entry stays searchable up to and including the cycle in which it is
  // written, because the table returns the old word for a read at that edge.
  always_comb begin
    search_hit = '0;
    search_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int way = 0; way < 2; way++) begin
        if (entry_valid[i] && entry_newest[i][way] && entry_set[i] == search_set) begin
          search_hit[way] = 1'b1;
          search_entry[way] = search_entry[way] | entry_data[i];
        end
      end
    end
  end

  // WRITE PORT
  // Storage is decoded entry by entry, so that synthesis builds exactly DEPTH entries and no
  // memory rounded up to a power of two.
  assign write_valid = count != 5'd0 && !write_busy;

  always_comb begin
    write_set = '0;
    write_mask = '0;
    write_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == INDEX_BITS'(i)) begin
        write_set = entry_set[i];
        write_mask = entry_mask[i];
        write_entry = entry_data[i];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        entry_valid[head] <= 1'b0;
        head <= head == LAST ? '0 : head + 1'b1;
      end
      if (push_valid) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail == LAST ? '0 : tail + 1'b1;
      end
      count <= count + {4'd0, push_valid} - {4'd0, write_valid};
    end
  end

  // STORAGE
  // Data fields are used only under entry_valid, so they take no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && tail == INDEX_BITS'(i)) begin
        entry_set[i] <= push_set;
        entry_mask[i] <= push_mask;
        entry_newest[i] <= push_mask;
        entry_data[i] <= push_entry;
      end else if (push_valid && entry_valid[i] && entry_set[i] == push_set) begin
        entry_newest[i] <= entry_newest[i] & ~push_mask;
      end
    end
  end

endmodule
