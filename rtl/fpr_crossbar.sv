// Four-by-four crossbar with a buffer at each source and a queue at each destination.
module fpr_crossbar #(
  parameter int WIDTH        = 8,
  parameter int SOURCE_DEPTH = 1,   // 1 to 7
  parameter int QUEUE_DEPTH  = 2    // 2 to 4, behind the output register
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            in_valid,
  input  logic [3:0][1:0]       in_dest,
  input  logic [3:0][WIDTH-1:0] in_data,
  output logic [3:0][2:0]       source_count,     // buffered entries, from flops
  output logic [3:0]            source_granted,
  output logic [3:0]            out_valid,
  output logic [3:0][WIDTH-1:0] out_data,
  input  logic [3:0]            out_ready
);

  localparam int ENTRIES = QUEUE_DEPTH + 1;

  // SOURCE BUFFERS

  logic [3:0]            candidate_valid;
  logic [3:0][1:0]       candidate_dest;
  logic [3:0][WIDTH-1:0] candidate_data;
  logic [3:0]            granted;

  assign source_granted = granted;

  for (genvar s = 0; s < 4; s++) begin : g_source
    logic [SOURCE_DEPTH-1:0][1:0]       entry_dest;
    logic [SOURCE_DEPTH-1:0][WIDTH-1:0] entry_data;
    logic [2:0]                         count;
    logic [2:0]                         count_next;
    logic [2:0]                         read_pointer;
    logic [2:0]                         write_pointer;
    logic                               held;        // count is not zero, kept as its own flop
    logic                               pop;
    logic                               push;
    logic [2:0]                         next_pointer;
    logic [1:0]                         head_dest;   // copy of entry_dest[read_pointer]

    assign pop = held & granted[s];
    assign push = in_valid[s] & (held | ~granted[s]);
    assign count_next = count + {2'b00, push} - {2'b00, pop};

    // Head of the buffer, else the live input
    assign candidate_valid[s] = held | in_valid[s];
    assign candidate_dest[s] = held ? head_dest : in_dest[s];
    assign candidate_data[s] = held ? entry_data[read_pointer] : in_data[s];

    assign next_pointer = (read_pointer == 3'(SOURCE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;

    // The head's destination has its own register, so arbitration does not wait for the read mux.
    // Like the entries, it takes no reset because the count qualifies it.
    always_ff @(posedge clk) begin
      if (pop && count != 3'd1)
        head_dest <= entry_dest[next_pointer];
      else if (pop || !held)
        head_dest <= in_dest[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 3'd0;
        held <= 1'b0;
        read_pointer <= 3'd0;
        write_pointer <= 3'd0;
      end else begin
        count <= count_next;
        held <= (count_next != 3'd0);
        if (pop)
          read_pointer <= next_pointer;
        if (push)
          write_pointer <= (write_pointer == 3'(SOURCE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
    end

    assign source_count[s] = count;

    // Every live input is written at the write pointer before the grant is known, which keeps the
    // late grant off the entry enables. The sender's credit guarantees that this entry is free, and
    // the count qualifies every entry, so entries take no reset.
    for (genvar i = 0; i < SOURCE_DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (in_valid[s] && write_pointer == 3'(i)) begin
          entry_dest[i] <= in_dest[s];
          entry_data[i] <= in_data[s];
        end
      end
    end
  end

  // DESTINATION QUEUES

  logic [3:0][ENTRIES-1:0]            queue_full;   // thermometer, entry 0 is the output register
  logic [3:0][ENTRIES-1:0][WIDTH-1:0] queue_data;
  logic [3:0][3:0]                    grant_first;
  logic [3:0][3:0]                    grant_second;

  // Round-robin choice of up to two requesters, starting at the pointer
  function automatic logic [7:0] pick_two(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] first;
    logic [3:0] second;
    logic [1:0] index;
    first = '0;
    second = '0;
    for (int k = 0; k < 4; k++) begin
      index = pointer + 2'(k);
      if (request[index]) begin
        if (first == '0)
          first[index] = 1'b1;
        else if (second == '0)
          second[index] = 1'b1;
      end
    end
    return {second, first};
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (onehot[i])
        index = 2'(i);
    end
    return index;
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_granted
    assign granted[s] = grant_first[0][s] | grant_first[1][s] | grant_first[2][s] | grant_first[3][s]
                      | grant_second[0][s] | grant_second[1][s] | grant_second[2][s] | grant_second[3][s];
  end

  for (genvar d = 0; d < 4; d++) begin : g_queue
    logic [3:0]             request;
    logic [1:0]             pointer;
    logic [7:0]             picked;
    logic                   pop;
    logic [ENTRIES:0]   shifted_full;
    logic                   room_one;
    logic                   room_two;
    logic                   any_first;
    logic                   any_second;
    logic [WIDTH-1:0]       first_data;
    logic [WIDTH-1:0]       second_data;

    for (genvar s = 0; s < 4; s++) begin : g_request
      assign request[s] = candidate_valid[s] & (candidate_dest[s] == 2'(d));
    end

    assign picked = pick_two(request, pointer);
    assign pop = queue_full[d][0] & out_ready[d];

    for (genvar i = 0; i < ENTRIES; i++) begin : g_shift
      if (i + 1 < ENTRIES) begin : g_inner
        assign shifted_full[i] = pop ? queue_full[d][i+1] : queue_full[d][i];
      end else begin : g_last
        assign shifted_full[i] = pop ? 1'b0 : queue_full[d][i];
      end
    end
    assign shifted_full[ENTRIES] = 1'b0;

    assign room_one = ~shifted_full[ENTRIES-1];
    assign room_two = ~shifted_full[ENTRIES-2];
    assign grant_first[d] = room_one ? picked[3:0] : 4'b0000;
    assign grant_second[d] = room_two ? picked[7:4] : 4'b0000;
    assign any_first = |grant_first[d];
    assign any_second = |grant_second[d];

    assign first_data = (candidate_data[0] & {WIDTH{grant_first[d][0]}})
                      | (candidate_data[1] & {WIDTH{grant_first[d][1]}})
                      | (candidate_data[2] & {WIDTH{grant_first[d][2]}})
                      | (candidate_data[3] & {WIDTH{grant_first[d][3]}});
    assign second_data = (candidate_data[0] & {WIDTH{grant_second[d][0]}})
                       | (candidate_data[1] & {WIDTH{grant_second[d][1]}})
                       | (candidate_data[2] & {WIDTH{grant_second[d][2]}})
                       | (candidate_data[3] & {WIDTH{grant_second[d][3]}});

    // Pointer moves past the last source served
    always_ff @(posedge clk) begin
      if (!rst_n)
        pointer <= 2'd0;
      else if (any_second)
        pointer <= encode(grant_second[d]) + 2'd1;
      else if (any_first)
        pointer <= encode(grant_first[d]) + 2'd1;
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic at_first;
      logic at_second;
      logic from_next;

      if (i == 0) begin : g_head
        assign at_first = ~shifted_full[0];
        assign at_second = 1'b0;
      end else if (i == 1) begin : g_second
        assign at_first = ~shifted_full[1] & shifted_full[0];
        assign at_second = ~shifted_full[0];
      end else begin : g_rest
        assign at_first = ~shifted_full[i] & shifted_full[i-1];
        assign at_second = ~shifted_full[i-1] & shifted_full[i-2];
      end

      if (i + 1 < ENTRIES) begin : g_shift
        assign from_next = pop & queue_full[d][i+1];
      end else begin : g_last
        assign from_next = 1'b0;
      end

      always_ff @(posedge clk) begin
        if (!rst_n)
          queue_full[d][i] <= 1'b0;
        else
          queue_full[d][i] <= shifted_full[i] | (at_first & any_first) | (at_second & any_second);
      end

      // Entries take no reset because their full bits qualify them.
      always_ff @(posedge clk) begin
        if (from_next)
          queue_data[d][i] <= queue_data[d][(i + 1 < ENTRIES) ? i + 1 : i];
        else if (at_first & any_first)
          queue_data[d][i] <= first_data;
        else if (at_second & any_second)
          queue_data[d][i] <= second_data;
      end
    end

    assign out_valid[d] = queue_full[d][0];
    assign out_data[d] = queue_data[d][0];
  end

endmodule
