// Core-side register block with the crossing, rule tables, slice windows and rule-table walk.
module fpr_reg_block (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cross_req,     // register clock level
  input  logic            cross_we,
  input  logic [15:2]     cross_addr,
  input  logic [31:0]     cross_wdata,
  output logic            cross_ack,
  output logic [31:0]     cross_rdata,

  input  logic [3:0]      stage0_busy,
  output logic            table_access,
  output logic            table_write,
  output logic [7:0]      table_addr,
  output logic [31:0]     table_wdata,
  input  logic [31:0]     table_rdata,   // pipe 0 copy
  output logic            ingress_open,

  output logic [3:0]      csr_req,
  output logic            csr_we,
  output logic [7:0]      csr_addr,
  output logic [31:0]     csr_wdata,
  input  logic [3:0]      csr_ack,
  input  logic [3:0][31:0] csr_rdata,
  input  logic [3:0]      csr_ready
);

  localparam logic [31:0] BLOCK_ID = 32'h4650_5201;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    RULE_WAIT,
    RULE_READ,
    SLICE_WAIT,
    DONE
  } state_t;

  // CROSSING

  logic   request_seen;
  logic   walk_done;
  logic   walks_done;
  state_t state;

  fpr_sync u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (request_seen)
  );

  assign walks_done = walk_done & (&csr_ready);

  // Access fields
  logic        access_we;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;

  // The fields are loaded when an access starts, while the register side holds them stable. They
  // take no reset because they are read only in the states that follow the load.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && walks_done) begin
      access_we <= cross_we;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // DECODE

  logic       is_rule;
  logic       is_slice;
  logic [1:0] slice_index;
  logic [31:0] fixed_rdata;

  assign is_rule = (access_addr[15:10] == 6'b000001);
  assign is_slice = (access_addr[15:10] == 6'b000100);
  assign slice_index = access_addr[9:8];
  assign fixed_rdata = (access_addr == 14'd0) ? BLOCK_ID : 32'd0;

  // RULE-TABLE WALK

  logic [7:0] walk_addr;
  logic       table_free;

  assign table_free = ~|stage0_busy;
  assign table_access = table_free & (~walk_done | (state == RULE_WAIT));
  assign table_write = ~walk_done | access_we;
  assign table_addr = walk_done ? access_addr[9:2] : walk_addr;
  assign table_wdata = walk_done ? access_wdata : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_addr <= 8'd0;
      walk_done <= 1'b0;
    end else if (~walk_done & table_free) begin
      walk_addr <= walk_addr + 8'd1;
      walk_done <= (walk_addr == 8'hFF);
    end
  end

  // A rule access stops every pipe from accepting, so that stage 0 drains and frees all four ports.
  assign ingress_open = walks_done & (state != RULE_WAIT);

  // ACCESS SEQUENCE

  logic slice_ack;

  assign slice_ack = csr_ack[slice_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_ack <= 1'b0;
      csr_req <= 4'd0;
    end else begin
      csr_req <= 4'd0;
      case (state)
        IDLE: begin
          if (request_seen && walks_done)
            state <= DECODE;
        end
        DECODE: begin
          if (is_rule) begin
            state <= RULE_WAIT;
          end else if (is_slice) begin
            state <= SLICE_WAIT;
            csr_req[slice_index] <= 1'b1;
          end else begin
            state <= DONE;
            cross_ack <= 1'b1;
          end
        end
        RULE_WAIT: begin
          if (table_free) begin
            if (access_we) begin
              state <= DONE;
              cross_ack <= 1'b1;
            end else begin
              state <= RULE_READ;
            end
          end
        end
        RULE_READ: begin
          state <= DONE;
          cross_ack <= 1'b1;
        end
        SLICE_WAIT: begin
          if (slice_ack) begin
            state <= DONE;
            cross_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data takes no reset and is loaded only by a read, so that a core reset can't change it under
  // an acknowledge that the register side has already seen.
  always_ff @(posedge clk) begin
    if (state == DECODE && !is_rule && !is_slice && !access_we)
      cross_rdata <= fixed_rdata;
    else if (state == RULE_READ)
      cross_rdata <= table_rdata;
    else if (state == SLICE_WAIT && slice_ack && !access_we)
      cross_rdata <= csr_rdata[slice_index];
  end

  // Slice request fields
  assign csr_we = access_we;
  assign csr_addr = {access_addr[7:2], 2'b00};
  assign csr_wdata = access_wdata;

endmodule
