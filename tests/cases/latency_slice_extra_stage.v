// Slice netlist with one more register stage on its result bus, which the latency check must reject.
module fpr_slice (
  input          clk_core,
  input          rst_n,
  input          scan_en,
  input          test_mode,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,
  input          req_valid,
  output         req_ready,
  input  [162:0] req_data,
  output reg     res_valid,
  input          res_ready,
  output reg [155:0] res_data,
  input          csr_req,
  input          csr_we,
  input  [7:0]   csr_addr,
  input  [31:0]  csr_wdata,
  output         csr_ack,
  output [31:0]  csr_rdata,
  output         csr_ready
);

  wire         final_valid;
  wire         final_ready;
  wire [155:0] final_data;

  fpr_slice_final u_final (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .res_valid (final_valid),
    .res_ready (final_ready),
    .res_data  (final_data),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .csr_ready (csr_ready)
  );

  // EXTRA RESULT STAGE
  assign final_ready = !res_valid || res_ready;

  always @(posedge clk_core)
    if (!rst_n)
      res_valid <= 1'b0;
    else if (final_ready) begin
      res_valid <= final_valid;
      res_data <= final_data;
    end

endmodule
