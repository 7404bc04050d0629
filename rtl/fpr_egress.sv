// Egress output register with a skid entry for one pipe.
module fpr_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [153:0] in_result,
  output logic         in_ready,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [191:0] egr_hdr
);

  logic         out_valid;
  logic [153:0] out_result;
  logic         skid_valid;
  logic [153:0] skid_result;
  logic         advance;

  // egr_ready drives only the output register's enable and two valid bits.
  assign advance = egr_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid & ~skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Data registers take no reset because a valid bit qualifies each of them.
  always_ff @(posedge clk) begin
    if (advance)
      out_result <= skid_valid ? skid_result : in_result;
  end

  always_ff @(posedge clk) begin
    if (~skid_valid & in_valid)
      skid_result <= in_result;
  end

  assign in_ready = ~skid_valid;
  assign egr_valid = out_valid & rst_n;

  // Egress header layout
  assign egr_hdr = {34'd0, out_result[153:122], out_result[103:88], 4'd0, out_result[107:104],
                    out_result[121], out_result[120:108], out_result[87:0]};

endmodule
