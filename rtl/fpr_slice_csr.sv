// Slice register bank on the core-domain register bus.
module fpr_slice_csr (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        csr_req,
    input  logic        csr_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  csr_addr,       // byte offset, bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,
    output logic        busy,
    input  logic [3:0]  epoch,
    input  logic [8:0]  park_used,
    input  logic        result_transfer,
    input  logic        result_drop,
    input  logic        park_event,
    output logic [15:0] sweep_interval,
    output logic [7:0]  epoch_passes
);

  localparam logic [5:0] WORD_SWEEP_INTERVAL = 6'h00;
  localparam logic [5:0] WORD_EPOCH_PASSES = 6'h01;
  localparam logic [5:0] WORD_EPOCH = 6'h02;
  localparam logic [5:0] WORD_PARK_USED = 6'h03;
  localparam logic [5:0] WORD_RESULT_COUNT = 6'h04;
  localparam logic [5:0] WORD_PARK_COUNT = 6'h05;
  localparam logic [5:0] WORD_DROP_COUNT = 6'h06;

  logic        pending;
  logic        pending_write;
  logic [5:0]  pending_word;
  logic [15:0] pending_data;
  logic [31:0] result_count;
  logic [31:0] park_count;
  logic [31:0] drop_count;
  logic        transfer_event;
  logic        drop_event;
  logic        parked_event;

  assign busy = pending || csr_ack || transfer_event || parked_event;

  // REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_word <= '0;
      pending_data <= '0;
    end else begin
      pending <= csr_req;
      if (csr_req) begin
        pending_write <= csr_we;
        pending_word <= csr_addr[7:2];
        pending_data <= csr_wdata;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_interval <= 16'd1024;
      epoch_passes <= 8'd4;
    end else if (pending && pending_write) begin
      if (pending_word == WORD_SWEEP_INTERVAL)
        sweep_interval <= pending_data[15:4] == 12'd0 ? 16'd16 : pending_data;
      if (pending_word == WORD_EPOCH_PASSES)
        epoch_passes <= pending_data[7:0] == 8'd0 ? 8'd1 : pending_data[7:0];
    end
  end

  // COUNTERS
  // Events are registered first, so res_ready and the decision stage do not
  // reach the 32-bit carry chains in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transfer_event <= 1'b0;
      drop_event <= 1'b0;
      parked_event <= 1'b0;
      result_count <= '0;
      park_count <= '0;
      drop_count <= '0;
    end else begin
      transfer_event <= result_transfer;
      drop_event <= result_transfer && result_drop;
      parked_event <= park_event;
      if (transfer_event)
        result_count <= result_count + 32'd1;
      if (parked_event)
        park_count <= park_count + 32'd1;
      if (drop_event)
        drop_count <= drop_count + 32'd1;
    end
  end

  // READ AND ACKNOWLEDGE
  logic [31:0] read_word;

  always_comb begin
    case (pending_word)
      WORD_SWEEP_INTERVAL: read_word = {16'd0, sweep_interval};
      WORD_EPOCH_PASSES:   read_word = {24'd0, epoch_passes};
      WORD_EPOCH:          read_word = {28'd0, epoch};
      WORD_PARK_USED:      read_word = {23'd0, park_used};
      WORD_RESULT_COUNT:   read_word = result_count;
      WORD_PARK_COUNT:     read_word = park_count;
      WORD_DROP_COUNT:     read_word = drop_count;
      default:             read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= pending;
      if (pending)
        csr_rdata <= pending_write ? 32'd0 : read_word;
    end
  end

endmodule
