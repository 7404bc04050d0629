// Request, queue-search and way-compare stages of the slice pipeline.
module fpr_slice_lookup (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              accept,
    input  logic [162:0]      req_data,
    input  logic              sweep_go,
    input  logic [7:0]        sweep_set,
    input  logic [1:0]        queue_hit,
    input  logic [1:0][118:0] queue_entry,
    input  logic [1:0][118:0] table_entry,
    output logic              request_valid,
    output logic              request_sweep,
    output logic [7:0]        request_set,
    output logic              search_valid,
    output logic              search_sweep,
    output logic              search_bank,
    output logic [7:0]        search_set,
    output logic              compare_valid,
    output logic              compare_sweep,
    output logic [162:0]      compare_data,
    output logic [1:0][118:0] compare_entry,
    output logic [1:0]        compare_key_match,
    output logic [1:0]        compare_same_key,
    output logic [1:0]        compare_same_set
);

  // Index 0 of the same_key and same_set pairs is the request one stage ahead,
  // index 1 the request two stages ahead.

  logic [162:0]      request_data;
  logic [162:0]      search_data;
  logic [1:0]        search_queue_hit;
  logic [1:0][118:0] search_queue_entry;
  logic [1:0]        search_same_key;
  logic [1:0]        search_same_set;

  // STAGE 4 REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_sweep <= 1'b0;
    end else begin
      request_valid <= accept || sweep_go;
      request_sweep <= sweep_go;
    end
  end

  // Request and sweep fields are used only under request_valid, so they take no reset.
  always_ff @(posedge clk) begin
    if (accept)
      request_data <= req_data;
    else if (sweep_go)
      request_data <= {67'd0, sweep_set, 88'd0};
  end

  assign request_set = request_data[95:88];

  // STAGE 5 QUEUE SEARCH
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      search_valid <= 1'b0;
      search_sweep <= 1'b0;
    end else begin
      search_valid <= request_valid;
      search_sweep <= request_sweep;
    end
  end

  // Data stages are used only under their valid bits, so they take no reset.
  always_ff @(posedge clk) begin
    search_data <= request_data;
    search_queue_hit <= queue_hit;
    search_queue_entry <= queue_entry;
    search_same_key[0] <= request_data[87:0] == search_data[87:0];
    search_same_key[1] <= request_data[87:0] == compare_data[87:0];
    search_same_set[0] <= request_data[95:88] == search_data[95:88];
    search_same_set[1] <= request_data[95:88] == compare_data[95:88];
  end

  assign search_bank = search_data[95];
  assign search_set = search_data[95:88];

  // STAGE 6 WAY COMPARE
  logic [1:0][118:0] way_view;

  always_comb begin
    for (int way = 0; way < 2; way++)
      way_view[way] = search_queue_hit[way] ? search_queue_entry[way] : table_entry[way];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      compare_sweep <= 1'b0;
    end else begin
      compare_valid <= search_valid;
      compare_sweep <= search_sweep;
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= search_data;
    compare_entry <= way_view;
    compare_key_match[0] <= way_view[0][87:0] == search_data[87:0];
    compare_key_match[1] <= way_view[1][87:0] == search_data[87:0];
    compare_same_key <= search_same_key;
    compare_same_set <= search_same_set;
  end

endmodule
