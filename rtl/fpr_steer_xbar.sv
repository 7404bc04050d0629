// Steering crossbar from the ingress pipes to the slices.
module fpr_steer_xbar #(
  parameter int SOURCE_DEPTH = 4,
  parameter int QUEUE_DEPTH  = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          pipe_valid,
  input  logic [3:0][1:0]     pipe_slice,
  input  logic [3:0][162:0]   pipe_request,
  output logic [3:0][2:0]     pipe_count,
  output logic [3:0]          pipe_granted,

  output logic [3:0]          req_valid,
  output logic [3:0][162:0]   req_data,
  input  logic [3:0]          req_ready
);

  fpr_crossbar #(
    .WIDTH        (163),
    .SOURCE_DEPTH (SOURCE_DEPTH),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_crossbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (pipe_valid),
    .in_dest           (pipe_slice),
    .in_data           (pipe_request),
    .source_count      (pipe_count),
    .source_granted    (pipe_granted),
    .out_valid         (req_valid),
    .out_data          (req_data),
    .out_ready         (req_ready)
  );

endmodule
