// Return crossbar from the slices to the egress pipes.
module fpr_return_xbar #(
  parameter int SOURCE_DEPTH = 1,
  parameter int QUEUE_DEPTH  = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          res_valid,
  input  logic [3:0][155:0]   res_data,
  output logic [3:0]          res_ready,

  output logic [3:0]          pipe_valid,
  output logic [3:0][153:0]   pipe_result,   // result without its arrival pipe
  input  logic [3:0]          pipe_ready
);

  logic [3:0][1:0]   arrival_pipe;
  logic [3:0][153:0] result;
  logic [3:0][2:0]   count;
  logic [3:0]        granted;
  logic [3:0]        offered;

  assign offered = res_valid & res_ready;

  for (genvar s = 0; s < 4; s++) begin : g_field
    assign arrival_pipe[s] = res_data[s][109:108];
    assign result[s] = {res_data[s][155:110], res_data[s][107:0]};
  end

  fpr_crossbar #(
    .WIDTH        (154),
    .SOURCE_DEPTH (SOURCE_DEPTH),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_crossbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (offered),
    .in_dest           (arrival_pipe),
    .in_data           (result),
    .source_count      (count),
    .source_granted    (granted),
    .out_valid         (pipe_valid),
    .out_data          (pipe_result),
    .out_ready         (pipe_ready)
  );

  // A slice may offer a result in every cycle in which res_ready is high, so ready promises a free
  // buffer entry for the coming edge.
  for (genvar s = 0; s < 4; s++) begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n)
        res_ready[s] <= 1'b0;
      else
        res_ready[s] <= ({1'b0, count[s]} + {3'b000, offered[s]} < 4'(SOURCE_DEPTH) + {3'b000, granted[s]});
    end
  end

endmodule
