// Fragment port-recovery block for four header pipes.
module fpr_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // Header bits 191:158 are reserved, reg_addr bits 1:0 are ignored and the top's own scan inputs
  // are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [191:0] ing0_hdr,
  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [191:0] ing1_hdr,
  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic [191:0] ing2_hdr,
  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic [191:0] ing3_hdr,

  output logic         egr0_valid,
  input  logic         egr0_ready,
  output logic [191:0] egr0_hdr,
  output logic         egr1_valid,
  input  logic         egr1_ready,
  output logic [191:0] egr1_hdr,
  output logic         egr2_valid,
  input  logic         egr2_ready,
  output logic [191:0] egr2_hdr,
  output logic         egr3_valid,
  input  logic         egr3_ready,
  output logic [191:0] egr3_hdr,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int STEER_SOURCE_DEPTH  = 4;
  localparam int STEER_QUEUE_DEPTH   = 4;
  localparam int RETURN_SOURCE_DEPTH = 1;
  localparam int RETURN_QUEUE_DEPTH  = 2;

  // RESETS

  logic rst_core_sync_n;
  logic rst_reg_sync_n;

  fpr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  fpr_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // PORT BUNDLES

  logic [3:0]          ing_valid;
  logic [3:0]          ing_ready;
  logic [3:0][157:0]   ing_hdr;
  logic [3:0]          egr_valid;
  logic [3:0]          egr_ready;
  logic [3:0][191:0]   egr_hdr;

  assign ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_hdr = {ing3_hdr[157:0], ing2_hdr[157:0], ing1_hdr[157:0], ing0_hdr[157:0]};
  assign {ing3_ready, ing2_ready, ing1_ready, ing0_ready} = ing_ready;

  assign egr_ready = {egr3_ready, egr2_ready, egr1_ready, egr0_ready};
  assign {egr3_valid, egr2_valid, egr1_valid, egr0_valid} = egr_valid;
  assign egr0_hdr = egr_hdr[0];
  assign egr1_hdr = egr_hdr[1];
  assign egr2_hdr = egr_hdr[2];
  assign egr3_hdr = egr_hdr[3];

  // REGISTER PORT AND CROSSING

  logic        cross_req;
  logic        cross_we;
  logic [15:2] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  fpr_reg_port u_reg_port (
    .clk         (clk_reg),
    .rst_n       (rst_reg_sync_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr[15:2]),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  // CORE REGISTER BLOCK

  logic [3:0]        stage0_busy;
  logic              table_access;
  logic              table_write;
  logic [7:0]        table_addr;
  logic [31:0]       table_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0]  table_rdata;   // only pipe 0's copy is read back
  /* verilator lint_on UNUSEDSIGNAL */
  logic              ingress_open;
  logic [3:0]        csr_req;
  logic              csr_we;
  logic [7:0]        csr_addr;
  logic [31:0]       csr_wdata;
  logic [3:0]        csr_ack;
  logic [3:0][31:0]  csr_rdata;
  logic [3:0]        csr_ready;

  fpr_reg_block u_reg_block (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .cross_req    (cross_req),
    .cross_we     (cross_we),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .stage0_busy  (stage0_busy),
    .table_access (table_access),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_rdata  (table_rdata[0]),
    .ingress_open (ingress_open),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .csr_ready    (csr_ready)
  );

  // INGRESS PIPES

  logic [3:0]          request_valid;
  logic [3:0][1:0]     request_slice;
  logic [3:0][162:0]   request_data;
  logic [3:0][2:0]     steer_count;
  logic [3:0]          steer_granted;

  for (genvar p = 0; p < 4; p++) begin : g_ingress
    fpr_ingress #(
      .PIPE         (2'(p)),
      .SOURCE_DEPTH (STEER_SOURCE_DEPTH)
    ) u_ingress (
      .clk               (clk_core),
      .rst_n             (rst_core_sync_n),
      .ing_valid         (ing_valid[p]),
      .ing_ready         (ing_ready[p]),
      .ing_hdr           (ing_hdr[p]),
      .open              (ingress_open),
      .source_count      (steer_count[p]),
      .source_granted    (steer_granted[p]),
      .stage0_busy       (stage0_busy[p]),
      .table_access      (table_access),
      .table_write       (table_write),
      .table_addr        (table_addr),
      .table_wdata       (table_wdata),
      .table_rdata       (table_rdata[p]),
      .out_valid         (request_valid[p]),
      .out_slice         (request_slice[p]),
      .out_request       (request_data[p])
    );
  end

  // STEERING CROSSBAR

  logic [3:0]          req_valid;
  logic [3:0][162:0]   req_data;
  logic [3:0]          req_ready;

  fpr_steer_xbar #(
    .SOURCE_DEPTH (STEER_SOURCE_DEPTH),
    .QUEUE_DEPTH  (STEER_QUEUE_DEPTH)
  ) u_steer_xbar (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .pipe_valid      (request_valid),
    .pipe_slice      (request_slice),
    .pipe_request    (request_data),
    .pipe_count      (steer_count),
    .pipe_granted    (steer_granted),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_ready       (req_ready)
  );

  // SLICES

  logic [3:0]          res_valid;
  logic [3:0][155:0]   res_data;
  logic [3:0]          res_ready;
  logic [3:0][3:0]     slice_scan_out;

  fpr_slice u_slice0 (
    .clk_core  (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (slice_scan_out[0]),
    .req_valid (req_valid[0]),
    .req_ready (req_ready[0]),
    .req_data  (req_data[0]),
    .res_valid (res_valid[0]),
    .res_ready (res_ready[0]),
    .res_data  (res_data[0]),
    .csr_req   (csr_req[0]),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack[0]),
    .csr_rdata (csr_rdata[0]),
    .csr_ready (csr_ready[0])
  );

  fpr_slice u_slice1 (
    .clk_core  (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (slice_scan_out[1]),
    .req_valid (req_valid[1]),
    .req_ready (req_ready[1]),
    .req_data  (req_data[1]),
    .res_valid (res_valid[1]),
    .res_ready (res_ready[1]),
    .res_data  (res_data[1]),
    .csr_req   (csr_req[1]),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack[1]),
    .csr_rdata (csr_rdata[1]),
    .csr_ready (csr_ready[1])
  );

  fpr_slice u_slice2 (
    .clk_core  (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (slice_scan_out[2]),
    .req_valid (req_valid[2]),
    .req_ready (req_ready[2]),
    .req_data  (req_data[2]),
    .res_valid (res_valid[2]),
    .res_ready (res_ready[2]),
    .res_data  (res_data[2]),
    .csr_req   (csr_req[2]),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack[2]),
    .csr_rdata (csr_rdata[2]),
    .csr_ready (csr_ready[2])
  );

  fpr_slice u_slice3 (
    .clk_core  (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (slice_scan_out[3]),
    .req_valid (req_valid[3]),
    .req_ready (req_ready[3]),
    .req_data  (req_data[3]),
    .res_valid (res_valid[3]),
    .res_ready (res_ready[3]),
    .res_data  (res_data[3]),
    .csr_req   (csr_req[3]),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack[3]),
    .csr_rdata (csr_rdata[3]),
    .csr_ready (csr_ready[3])
  );

  // RETURN CROSSBAR

  logic [3:0]          result_valid;
  logic [3:0][153:0]   result_data;
  logic [3:0]          result_ready;

  fpr_return_xbar #(
    .SOURCE_DEPTH (RETURN_SOURCE_DEPTH),
    .QUEUE_DEPTH  (RETURN_QUEUE_DEPTH)
  ) u_return_xbar (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .pipe_valid  (result_valid),
    .pipe_result (result_data),
    .pipe_ready  (result_ready)
  );

  // EGRESS

  for (genvar p = 0; p < 4; p++) begin : g_egress
    fpr_egress u_egress (
      .clk       (clk_core),
      .rst_n     (rst_core_sync_n),
      .in_valid  (result_valid[p]),
      .in_result (result_data[p]),
      .in_ready  (result_ready[p]),
      .egr_valid (egr_valid[p]),
      .egr_ready (egr_ready[p]),
      .egr_hdr   (egr_hdr[p])
    );
  end

  // SCAN

  // The top's own chains are stitched after placement, so their outputs are tied low here.
  assign scan_out = {8'd0, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

endmodule
