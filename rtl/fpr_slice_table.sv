// Fragment table of eight two-port macros with its clearing walk.
module fpr_slice_table (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              read_valid,
    input  logic [7:0]        read_set,
    input  logic              bank_select,
    output logic [1:0][118:0] way_entry,
    input  logic              write_valid,
    input  logic [7:0]        write_set,
    input  logic [1:0]        write_mask,
    input  logic [118:0]      write_entry,
    output logic              walk_active
);

  logic [6:0]  walk_address;
  logic [63:0] read_data [0:1][0:1][0:1];

  // CLEARING WALK
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= 1'b1;
      walk_address <= '0;
    end else if (walk_active) begin
      walk_address <= walk_address + 7'd1;
      if (walk_address == 7'd127)
        walk_active <= 1'b0;
    end
  end

  // MACROS
  for (genvar way = 0; way < 2; way++) begin : g_way
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic        read_enable;
      logic        write_enable;
      logic [6:0]  write_address;
      logic [127:0] write_word;

      assign read_enable = read_valid && read_set[7] == bank[0];
      assign write_enable = walk_active || (write_valid && write_mask[way] && write_set[7] == bank[0]);
      assign write_address = walk_active ? walk_address : write_set[6:0];
      assign write_word = walk_active ? 128'd0 : {9'd0, write_entry};

      for (genvar half = 0; half < 2; half++) begin : g_half
        fpr_sram_2p128x64 u_sram (
            .clk          (clk),
            .read_enable  (read_enable),
            .read_address (read_set[6:0]),
            .read_data    (read_data[way][bank][half]),
            .write_enable (write_enable),
            .write_address(write_address),
            .write_data   (write_word[64*half+:64])
        );
      end
    end

    // BANK SELECT
    logic [127:0] selected;

    assign selected = bank_select ? {read_data[way][1][1], read_data[way][1][0]}
                                  : {read_data[way][0][1], read_data[way][0][0]};

    // Bits 127:119 are always written as zero.
    assign way_entry[way] = selected[118:0];

    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] unused_bits;
    assign unused_bits = selected[127:119];
    /* verilator lint_on UNUSEDSIGNAL */
  end

endmodule
