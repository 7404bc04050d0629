// Ingress pipe with input register, hash, rule lookup and request build.
module fpr_ingress #(
  parameter logic [1:0] PIPE         = 2'd0,
  parameter int         SOURCE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [157:0] ing_hdr,

  input  logic         open,                // walks done and no rule access waiting
  input  logic [2:0]   source_count,        // steering buffer fill
  input  logic         source_granted,      // this pipe's steering buffer or stage 2 moves on
  output logic         stage0_busy,

  input  logic         table_access,
  input  logic         table_write,
  input  logic [7:0]   table_addr,
  input  logic [31:0]  table_wdata,
  output logic [31:0]  table_rdata,

  output logic         out_valid,
  output logic [1:0]   out_slice,
  output logic [162:0] out_request
);

  // EDGE 0: INPUT REGISTER

  logic         ready;
  logic         stage0_valid;
  logic [157:0] stage0_hdr;
  logic         stage1_valid;
  logic         stage2_valid;
  logic         accept;
  logic [3:0]   in_flight;
  logic         room_now;
  logic         room_less_one;
  logic         room_more_one;

  assign accept = ing_valid & ready;

  // Ready is raised only while the steering buffer can take every header in stages 0 to 2 and one
  // more. The comparisons use registered counts, and the late grant and accept only select among
  // them.
  assign in_flight = {1'b0, source_count} + {3'b000, stage2_valid} + {3'b000, stage1_valid}
                   + {3'b000, stage0_valid};
  assign room_now = (in_flight < 4'(SOURCE_DEPTH));
  assign room_less_one = (in_flight < 4'(SOURCE_DEPTH - 1));
  assign room_more_one = (in_flight < 4'(SOURCE_DEPTH + 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      stage0_valid <= 1'b0;
    end else begin
      if (accept)
        ready <= open & (source_granted ? room_now : room_less_one);
      else
        ready <= open & (source_granted ? room_more_one : room_now);
      stage0_valid <= accept;
    end
  end

  assign ing_ready = ready & rst_n;
  assign stage0_busy = stage0_valid;

  // Data registers take no reset because a valid bit qualifies each of them.
  always_ff @(posedge clk) begin
    if (ing_valid)
      stage0_hdr <= ing_hdr;
  end

  // EDGE 1: HASH AND RULE-TABLE ADDRESS

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  hash;   // bits 13:8 select nothing
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  rule_word;
  logic [87:0]  stage1_key;
  logic [12:0]  stage1_offset;
  logic         stage1_more;
  logic [15:0]  stage1_port;
  logic [31:0]  stage1_context;
  logic [1:0]   stage1_slice;
  logic [7:0]   stage1_set;

  fpr_crc16 u_crc16 (
    .key (stage0_hdr[87:0]),
    .crc (hash)
  );

  // The walk and register accesses use the table port only in cycles in which stage 0 is empty.
  fpr_sram_1p256x32 u_rule_table (
    .clk   (clk),
    .ce    (stage0_valid | table_access),
    .we    (table_access & table_write),
    .addr  (table_access ? table_addr : stage0_hdr[109:102]),
    .wdata (table_wdata),
    .rdata (rule_word)
  );

  assign table_rdata = rule_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= stage0_valid;
  end

  always_ff @(posedge clk) begin
    if (stage0_valid) begin
      stage1_key <= stage0_hdr[87:0];
      stage1_offset <= stage0_hdr[100:88];
      stage1_more <= stage0_hdr[101];
      stage1_port <= stage0_hdr[125:110];
      stage1_context <= stage0_hdr[157:126];
      stage1_slice <= hash[15:14];
      stage1_set <= hash[7:0];
    end
  end

  // EDGE 2: PSID, KIND, SLICE AND SET

  logic        rule_valid;
  logic [3:0]  psid_offset;
  logic [4:0]  psid_length;
  logic [5:0]  psid_end;
  logic        usable;
  logic [15:0] port_shifted;
  logic [15:0] length_mask;
  logic [15:0] psid;
  logic        offset_zero;
  logic [1:0]  kind;

  // The rule word is used straight off the macro, which holds it for this one cycle only.
  assign rule_valid = rule_word[0];
  assign psid_offset = rule_word[4:1];
  assign psid_length = rule_word[9:5];
  assign psid_end = {2'b00, psid_offset} + {1'b0, psid_length};
  assign usable = rule_valid & (psid_length <= 5'd16) & (psid_end <= 6'd16);
  assign port_shifted = stage1_port >> (5'd16 - psid_end[4:0]);
  assign length_mask = ~(16'hFFFF << psid_length);
  assign offset_zero = (stage1_offset == 13'd0);
  assign kind = offset_zero ? (stage1_more ? 2'd0 : 2'd2) : 2'd1;
  assign psid = (usable & offset_zero) ? (port_shifted & length_mask) : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      out_slice <= stage1_slice;
      out_request <= {stage1_context, stage1_more, stage1_offset, PIPE, usable & offset_zero, psid, kind,
                      stage1_set, stage1_key};
    end
  end

  assign out_valid = stage2_valid;

endmodule
