// CRC-16/CCITT of the 88-bit fragment key as one balanced XOR tree per bit.
module fpr_crc16 (
  input  logic [87:0] key,
  output logic [15:0] crc
);

  // Bit-serial form, evaluated only at elaboration
  function automatic logic [15:0] serial(input logic [87:0] data, input logic [15:0] start);
    logic [15:0] value;
    logic        feedback;
    value = start;
    for (int i = 87; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // The CRC is linear in the key, so each output bit is a fixed XOR of key bits and a constant.
  function automatic logic [87:0] mask(input logic [3:0] bit_index);
    logic [87:0] result;
    logic [15:0] column;
    for (int i = 0; i < 88; i++) begin
      column = serial(88'd1 << i, 16'h0000);
      result[i] = column[bit_index];
    end
    return result;
  endfunction

  localparam logic [15:0] OFFSET = serial(88'd0, 16'hFFFF);

  for (genvar j = 0; j < 16; j++) begin : g_bit
    localparam logic [87:0] MASK = mask(4'(j));
    assign crc[j] = OFFSET[j] ^ (^(key & MASK));
  end

endmodule
