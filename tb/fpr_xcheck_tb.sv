// Four-state check that no control output of fpr_top is unknown once reset has acted.
`timescale 1ns/1ps
module fpr_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.588 clk_core = ~clk_core;
  always #5.0 clk_reg = ~clk_reg;

  logic [3:0] ing_valid;
  logic [3:0] ing_ready;
  logic [3:0][191:0] ing_hdr;
  logic [3:0] egr_valid;
  logic [3:0] egr_ready;
  logic [3:0][191:0] egr_hdr;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [23:0] scan_out;

  fpr_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .ing0_valid (ing_valid[0]), .ing0_ready (ing_ready[0]), .ing0_hdr (ing_hdr[0]),
    .ing1_valid (ing_valid[1]), .ing1_ready (ing_ready[1]), .ing1_hdr (ing_hdr[1]),
    .ing2_valid (ing_valid[2]), .ing2_ready (ing_ready[2]), .ing2_hdr (ing_hdr[2]),
    .ing3_valid (ing_valid[3]), .ing3_ready (ing_ready[3]), .ing3_hdr (ing_hdr[3]),
    .egr0_valid (egr_valid[0]), .egr0_ready (egr_ready[0]), .egr0_hdr (egr_hdr[0]),
    .egr1_valid (egr_valid[1]), .egr1_ready (egr_ready[1]), .egr1_hdr (egr_hdr[1]),
    .egr2_valid (egr_valid[2]), .egr2_ready (egr_ready[2]), .egr2_hdr (egr_hdr[2]),
    .egr3_valid (egr_valid[3]), .egr3_ready (egr_ready[3]), .egr3_hdr (egr_hdr[3]),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUT MONITOR
  // Each domain is judged from its third edge on, once its synchronized reset has taken hold.
  logic checking = 1'b0;
  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;

  initial begin
    repeat (3) @(posedge clk_core);
    core_checking = 1'b1;
  end

  initial begin
    repeat (3) @(posedge clk_reg);
    reg_checking = 1'b1;
  end
  int unknown_count = 0;
  int accepted = 0;
  int returned = 0;

  always @(posedge clk_core)
    if (core_checking) begin
      if ($isunknown(ing_ready) || $isunknown(egr_valid)) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("XCHECK unknown core control output at %0t: ing_ready=%b egr_valid=%b", $time, ing_ready, egr_valid);
      end
      if (!checking && (ing_ready != 4'd0 || egr_valid != 4'd0)) begin
        unknown_count = unknown_count + 1;
        $display("XCHECK core port open during reset at %0t", $time);
      end
      accepted = accepted + $countones(ing_valid & ing_ready);
      returned = returned + $countones(egr_valid & egr_ready);
    end

  always @(posedge clk_reg)
    if (reg_checking && $isunknown(reg_ack)) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 10)
        $display("XCHECK unknown reg_ack at %0t", $time);
    end

  // HEADER WITH A GIVEN KEY
  function automatic logic [191:0] header(input int number, input logic first);
    logic [191:0] value;
    value = '0;
    value[87:56] = 32'h0a000000 + number;
    value[55:24] = 32'hc6336401;
    value[23:8] = number[15:0];
    value[7:0] = 8'd17;
    value[100:88] = first ? 13'd0 : 13'd185;
    value[101] = first;
    value[125:110] = 16'h1234;
    return value;
  endfunction

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_reg);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    ing_valid = '0;
    ing_hdr = '0;
    egr_ready = '1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // both resets for longer than their minimum lengths
    repeat (8) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // three edges of each synchronizer and the slice's registered reset
    repeat (4) @(posedge clk_reg);
    checking = 1'b1;

    register_access(1'b1, 16'h0400, 32'h0000_0049);
    register_access(1'b0, 16'h0000, 32'h0);
    if ($isunknown(reg_rdata))
      $display("XCHECK note: reg_rdata unknown after the read completed");

    wait (&ing_ready === 1'b1);
    for (int n = 0; n < 64; n++) begin
      @(negedge clk_core);
      ing_valid = 4'b1111;
      for (int p = 0; p < 4; p++)
        ing_hdr[p] = header(4 * (n / 2) + p, !n[0]);
    end
    @(negedge clk_core);
    ing_valid = '0;
    repeat (400) @(posedge clk_core);

    $display("XCHECK accepted %0d returned %0d unknown %0d", accepted, returned, unknown_count);
    if (unknown_count == 0 && accepted > 0 && accepted == returned)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
