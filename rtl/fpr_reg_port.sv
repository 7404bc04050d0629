// Register-port side of the four-phase crossing to the core clock.
module fpr_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cross_req,
  output logic        cross_we,
  output logic [15:2] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,     // core clock level
  input  logic [31:0] cross_rdata    // held by the core side under its acknowledge
);

  logic ack_seen;
  logic ack;
  logic start;
  logic finish;

  fpr_sync u_ack_sync (
    .clk (clk),
    .d   (cross_ack),
    .q   (ack_seen)
  );

  // A new request waits until the core side has dropped its last acknowledge.
  assign start = reg_req & ~cross_req & ~ack & ~ack_seen;
  assign finish = cross_req & ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_req <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (start)
        cross_req <= 1'b1;
      else if (finish)
        cross_req <= 1'b0;

      if (finish)
        ack <= 1'b1;
      else if (~reg_req)
        ack <= 1'b0;
    end
  end

  // Request fields take no reset and load only at a start, so that a register reset can't change
  // them while the core side may still be sampling them.
  always_ff @(posedge clk) begin
    if (start) begin
      cross_we <= reg_we;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // Read data takes no reset because it is used only while reg_ack is high.
  always_ff @(posedge clk) begin
    if (finish)
      reg_rdata <= cross_rdata;
  end

  assign reg_ack = ack & rst_n;

endmodule
