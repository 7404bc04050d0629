`timescale 1ns/1ps
`include "sim/fpr_memory_fill_pkg.svh"

module fpr_tb;
  import fpr_ref_pkg::*;
  import fpr_stim_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h46505201;
  localparam real REG_PERIOD = 10.0;
  localparam int WALK_CYCLES = 256;

  // CLOCKS AND RESETS
  real core_period;
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;

  // PORTS
  logic [3:0] ing_valid;
  logic [3:0] ing_ready;
  logic [191:0] ing_hdr [4];
  logic [3:0] egr_valid;
  logic [3:0] egr_ready;
  logic [191:0] egr_hdr [4];
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  fpr_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .ing0_valid (ing_valid[0]),
    .ing0_ready (ing_ready[0]),
    .ing0_hdr   (ing_hdr[0]),
    .ing1_valid (ing_valid[1]),
    .ing1_ready (ing_ready[1]),
    .ing1_hdr   (ing_hdr[1]),
    .ing2_valid (ing_valid[2]),
    .ing2_ready (ing_ready[2]),
    .ing2_hdr   (ing_hdr[2]),
    .ing3_valid (ing_valid[3]),
    .ing3_ready (ing_ready[3]),
    .ing3_hdr   (ing_hdr[3]),
    .egr0_valid (egr_valid[0]),
    .egr0_ready (egr_ready[0]),
    .egr0_hdr   (egr_hdr[0]),
    .egr1_valid (egr_valid[1]),
    .egr1_ready (egr_ready[1]),
    .egr1_hdr   (egr_hdr[1]),
    .egr2_valid (egr_valid[2]),
    .egr2_ready (egr_ready[2]),
    .egr2_hdr   (egr_hdr[2]),
    .egr3_valid (egr_valid[3]),
    .egr3_ready (egr_ready[3]),
    .egr3_hdr   (egr_hdr[3]),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  fpr_model model;
  fpr_stim stim;
  string test_name;
  longint cycle;
  bit finished;

  // BENCH STATE
  bit judging;
  bit reg_judging;
  bit accepted_now [4];
  longint offered_at [4];
  int ready_percent [4];
  longint hold_until [4];
  bit egress_waiting [4];
  logic [191:0] egress_last [4];
  int core_low_edges;
  int reg_low_edges;
  int core_falls;
  real core_release_time;
  int release_edges;
  bit walk_watch;
  bit ack_may_drop;
  int reg_release_edges;
  bit reg_read_active;
  bit ack_previous;
  bit req_previous;
  logic [31:0] rdata_previous;
  bit read_known;
  logic [31:0] read_last;
  longint last_progress;
  longint window_accepts;
  bit lone_check;
  int lone_waits;
  longint stall_limit;
  int unsigned sweep_shadow [4];
  int unsigned passes_shadow [4];
  bit config_follows;
  bit watcher_running;
  bit fill_on_reset;
  bit fill_ones_next;
  int error_stop;
  bit replacement_watch;
  bit record_edges;
  longint accept_edge [int unsigned];
  longint leave_edge [int unsigned];
  logic [191:0] leave_header [int unsigned];

  initial begin
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #3.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // CORE-SIDE MONITOR
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    model.now = cycle;

    // transfers, sampled before the edge updates anything
    for (int p = 0; p < 4; p++) accepted_now[p] = judging && ing_valid[p] && ing_ready[p] === 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (!accepted_now[p]) continue;
      last_progress = cycle;
      window_accepts++;
      if (lone_check && cycle - offered_at[p] > 1) begin
        lone_waits++;
        model.fail($sformatf("pipe %0d held a lone header for %0d cycles before accepting it", p,
                             cycle - offered_at[p] - 1));
      end
      // a header taken just before the reset takes hold is lost with the rest
      if (!rst_core_n) begin
        model.lost[ing_hdr[p][157:126]] = null;
        continue;
      end
      model.accept(p, ing_hdr[p], cycle);
      if (replacement_watch) judge_replacements();
      stim.accepted(ing_hdr[p][157:126], cycle);
      if (record_edges) accept_edge[ing_hdr[p][157:126]] = cycle;
    end
    for (int p = 0; p < 4; p++) begin
      if (!(judging && egr_valid[p] === 1'b1 && egr_ready[p])) continue;
      last_progress = cycle;
      model.egress(p, egr_hdr[p], cycle);
      stim.retired(egr_hdr[p][157:126], int'(egr_hdr[p][105:102]));
      if (record_edges) begin
        leave_edge[egr_hdr[p][157:126]] = cycle;
        leave_header[egr_hdr[p][157:126]] = egr_hdr[p];
      end
    end

    // egress holds its header until it transfers
    for (int p = 0; p < 4; p++) begin
      if (judging && rst_core_n && egress_waiting[p] && (egr_valid[p] !== 1'b1 || egr_hdr[p] !== egress_last[p]))
        model.fail($sformatf("egress %0d changed valid or header while egr%0d_ready was low", p, p));
      egress_waiting[p] = judging && rst_core_n && egr_valid[p] === 1'b1 && !egr_ready[p];
      egress_last[p] = egr_hdr[p];
    end

    // no transfer while the core is in reset, and none during the clearing walks
    if (!rst_core_n) begin
      core_low_edges++;
      if (core_low_edges == 5 && fill_on_reset) fill_memories();
      if (core_low_edges >= 4) begin
        if (ing_ready !== 4'h0) model.fail($sformatf("ingP_ready %b high in core reset", ing_ready));
        if (egr_valid !== 4'h0) model.fail($sformatf("egrP_valid %b high in core reset", egr_valid));
      end
    end else if (walk_watch) begin
      release_edges++;
      if (release_edges <= WALK_CYCLES && ing_ready !== 4'h0)
        model.fail($sformatf("ingP_ready %b high %0d cycles after core reset, before the walks can be done", ing_ready,
                             release_edges));
      // the synchronizer holds the reset for two edges after the pin rises, except in test mode
      if (release_edges <= 2 && !test_mode && egr_valid !== 4'h0)
        model.fail($sformatf("egrP_valid %b high with the synchronized core reset still asserted", egr_valid));
      if (release_edges > WALK_CYCLES) walk_watch = 0;
    end

    if (cycle % 16 == 0) model.sweep(cycle);
    if (judging && model.due_count() != 0 && cycle - last_progress > stall_limit) begin
      model.fail($sformatf("no progress for %0d cycles with %0d results due", stall_limit, model.due_count()));
      last_progress = cycle;
    end
    if (model.errors > error_stop) finish_run();
  end

  // INGRESS AND EGRESS DRIVERS
  always @(negedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_core_n) begin
        ing_valid[p] <= 1'b0;
        continue;
      end
      if (ing_valid[p] && !accepted_now[p]) continue;
      stim.fill(p, cycle);
      if (stim.offers[p].size() != 0 && stim.offers[p][0].at <= cycle) begin
        ing_valid[p] <= 1'b1;
        ing_hdr[p] <= stim.offers[p][0].header;
        offered_at[p] = cycle;
        stim.offers[p].delete(0);
      end else begin
        ing_valid[p] <= 1'b0;
        ing_hdr[p] <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      end
      accepted_now[p] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      if (!judging) egr_ready[p] <= 1'b0;
      else if (cycle < hold_until[p]) egr_ready[p] <= 1'b0;
      else egr_ready[p] <= ($urandom_range(0, 99) < ready_percent[p]);
    end
  end

  // MEMORY STATE
  // Every macro array is loaded once the core's reset has taken hold, so the clearing walks start from it.
  function automatic void fill_memories();
    fpr_memory_fill_pkg::all_ones = fill_ones_next;
    fpr_memory_fill_pkg::requests++;
    fill_ones_next = 0;
  endfunction

  // RESET EVENTS
  always @(negedge rst_core_n) core_reset_begins();
  always @(posedge rst_core_n) core_reset_ends();

  // also called at time zero, possibly before the main block has built the model
  function automatic void core_reset_begins();
    if (model == null || stim == null) return;
    core_low_edges = 0;
    core_falls++;
    ack_may_drop = 1;
    model.core_reset(cycle);
    stim.reset();
    for (int s = 0; s < 4; s++) begin
      sweep_shadow[s] = 1024;
      passes_shadow[s] = 4;
    end
  endfunction

  function automatic void core_reset_ends();
    if (model == null) return;
    core_release_time = $realtime;
    release_edges = 0;
    walk_watch = judging;
    model.core_release(cycle);
  endfunction

  // REGISTER-SIDE MONITOR
  // A read abandoned by a register reset may still load the core's holding register, so the held value is unknown
  // until the next read completes.
  always @(negedge rst_reg_n) begin
    reg_low_edges = 0;
    reg_req = 1'b0;
    read_known = 0;
  end
  always @(posedge rst_reg_n) begin
    reg_release_edges = 0;
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      if (reg_low_edges >= 4) begin
        reg_judging = 1;
        if (reg_ack !== 1'b0) model.fail("reg_ack high in register reset");
      end
    end else begin
      reg_release_edges++;
      if (reg_judging && reg_release_edges <= 2 && !test_mode && reg_ack !== 1'b0)
        model.fail("reg_ack high with the synchronized register reset still asserted");
      if (reg_judging && reg_release_edges > 1) begin
        if (reg_ack === 1'b1 && !ack_previous && !req_previous) model.fail("reg_ack rose without reg_req");
        if (reg_ack === 1'b0 && ack_previous && req_previous && !ack_may_drop)
          model.fail("reg_ack fell while reg_req was still high");
        if (reg_ack === 1'b1 && ack_previous && reg_read_active && reg_rdata !== rdata_previous)
          model.fail($sformatf("reg_rdata changed from %08x to %08x under reg_ack", rdata_previous, reg_rdata));
      end
      // only a read loads the read data, so writes and core resets leave it as the last read returned it
      if (read_known && !reg_read_active && reg_rdata !== read_last) begin
        model.fail($sformatf("reg_rdata changed from %08x to %08x without a read", read_last, reg_rdata));
        read_last = reg_rdata;
      end
    end
    ack_previous = (reg_ack === 1'b1);
    req_previous = reg_req;
    rdata_previous = reg_rdata;
    if (ack_may_drop && rst_core_n && $realtime > core_release_time + 2000.0) ack_may_drop = 0;
  end

  // REGISTER ACCESS
  // Returns acked when reg_ack was seen, and applied when the access reached the core after any core reset.
  real ack_time;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked, output bit applied);
    int waited;
    int falls;
    read_data = 32'h0;
    acked = 0;
    applied = 0;
    ack_time = 0.0;
    @(negedge clk_reg);
    if (!rst_reg_n) return;
    falls = core_falls;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_read_active = !write;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) return;
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > 3000) begin
        model.fail($sformatf("no reg_ack for %s of %04x", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    acked = 1;
    ack_time = $realtime;
    if (!write) begin
      read_last = reg_rdata;
      read_known = 1;
    end
    applied = (falls == core_falls) || (rst_core_n && $realtime > core_release_time);
    @(negedge clk_reg);
    if (!rst_reg_n) return;
    reg_req = 1'b0;
    reg_we = $urandom_range(0, 1);
    reg_addr = 16'($urandom());
    reg_wdata = $urandom();
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) return;
      if (reg_ack !== 1'b1) break;
      waited++;
      if (waited > 3000) begin
        model.fail($sformatf("reg_ack stuck high after %04x", address));
        return;
      end
    end
    reg_read_active = 0;
  endtask

  function automatic bit is_rule(logic [15:0] address);
    return address >= 16'h0400 && address < 16'h0800;
  endfunction

  function automatic int rule_index(logic [15:0] address);
    return int'(address[9:2]);
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    bit applied;
    int slice;
    if (is_rule(address)) model.rule_write_begin(rule_index(address));
    reg_access(1, address, data, ignored, acked, applied);
    if (is_rule(address) && acked && applied) model.rule_write_end(rule_index(address), data);
    if (address[15:12] == 4'h1 && address[11:10] == 2'b00 && acked && applied) begin
      slice = int'(address[9:8]);
      if (address[7:2] == 6'h00) sweep_shadow[slice] = data[15:0] < 16 ? 16 : data[15:0];
      if (address[7:2] == 6'h01) passes_shadow[slice] = data[7:0] == 0 ? 1 : data[7:0];
      if ((address[7:2] == 6'h00 || address[7:2] == 6'h01) && config_follows)
        model.slice_config(slice, sweep_shadow[slice], passes_shadow[slice]);
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit acked;
    bit applied;
    reg_access(0, address, 32'h0, data, acked, applied);
  endtask

  function automatic bit quiet();
    return stim.offers_empty() && ing_valid == 4'h0 && model.due_count() == 0 && model.slices[0].leaving_count == 0
           && model.slices[1].leaving_count == 0 && model.slices[2].leaving_count == 0
           && model.slices[3].leaving_count == 0;
  endfunction

  // the value a read must return now, where the model knows it
  function automatic bit expected_value(logic [15:0] address, output logic [31:0] value);
    logic [15:0] word;
    int slice;
    word = {address[15:2], 2'b00};
    value = 32'h0;
    if (word == 16'h0000) begin
      value = ID_VALUE;
      return 1;
    end
    if (is_rule(word)) begin
      value = model.rules[rule_index(word)];
      return !model.rule_busy[rule_index(word)];
    end
    if (word[15:10] != 6'b000100 || word[7:0] > 8'h18) return 1;
    slice = int'(word[9:8]);
    case (word[7:0])
      8'h00: value = sweep_shadow[slice];
      8'h04: value = passes_shadow[slice];
      8'h08: begin
        int epoch;
        bit known;
        known = model.epoch_known(slice, cycle - 200, cycle + 200, epoch);
        value = epoch;
        return known;
      end
      8'h0C: begin
        value = model.slices[slice].parked_count;
        return quiet();
      end
      8'h10: begin
        value = model.slices[slice].results_seen;
        return quiet();
      end
      8'h14: begin
        value = model.slices[slice].parks;
        return quiet();
      end
      8'h18: begin
        value = model.slices[slice].drops_seen;
        return quiet();
      end
      default: value = 32'h0;
    endcase
    return 1;
  endfunction

  task automatic reg_check(logic [15:0] address, string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    reg_read(address, data);
    known = expected_value(address, expected);
    if (known && data !== expected)
      model.fail($sformatf("register %04x (%s) read %08x, expected %08x", address, what, data, expected));
  endtask

  task automatic check_slice_registers();
    for (int s = 0; s < 4; s++) begin
      for (int offset = 0; offset <= 8'h18; offset += 4)
        reg_check(16'h1000 + 16'(s * 256 + offset), $sformatf("slice %0d register %02x", s, offset));
    end
  endtask

  // STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (ing_ready !== 4'hF) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("ingress not ready %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  // stop offering, then wait until every result that is due has left
  task automatic drain(int limit);
    int waited;
    for (int p = 0; p < 4; p++) begin
      stim.finishing[p] = 1;
      stim.generate_on[p] = 0;
    end
    waited = 0;
    while (!quiet() || !stim.finished()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("%0d results still due after %0d cycles of drain", model.due_count(), limit));
        return;
      end
    end
    for (int p = 0; p < 4; p++) stim.finishing[p] = 0;
    cycles(8);
  endtask

  task automatic all_ready();
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 100;
      hold_until[p] = 0;
    end
  endtask

  task automatic offer(int pipe, logic [191:0] header, longint at);
    stim.offer(pipe, header, at);
  endtask

  // RESETS
  // low for the minimum time: 16 clk_core cycles and 4 clk_reg cycles
  function automatic real minimum_reset_ns();
    real core_part;
    core_part = 16.0 * core_period;
    return core_part > 4.0 * REG_PERIOD ? core_part : 4.0 * REG_PERIOD;
  endfunction

  task automatic core_reset_pulse(real low_ns);
    rst_core_n = 1'b0;
    #(low_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real low_ns);
    rst_reg_n = 1'b0;
    #(low_ns);
    rst_reg_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real low_ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(low_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic standard_rules();
    reg_write(16'h0404, make_rule(1, 0, 8, 22'h0));
    reg_write(16'h0408, make_rule(1, 4, 6, 22'h0));
    reg_write(16'h040C, make_rule(1, 0, 16, 22'h0));
    reg_write(16'h0410, make_rule(1, 10, 6, 22'h0));
    reg_write(16'h0414, make_rule(1, 6, 0, 22'h0));
    reg_write(16'h0418, make_rule(1, 15, 1, 22'h0));
    reg_write(16'h041C, make_rule(1, 2, 9, 22'h2AB5C3));
    reg_write(16'h0420, make_rule(0, 0, 8, 22'h0));
    reg_write(16'h0424, make_rule(1, 0, 17, 22'h0));
    reg_write(16'h0428, make_rule(1, 9, 8, 22'h0));
    reg_write(16'h042C, make_rule(1, 15, 2, 22'h1));
  endtask

  task automatic usable_rules();
    stim.rule_choices.delete();
    for (int i = 1; i <= 7; i++) stim.rule_choices.push_back(i);
  endtask

  // both resets from power-up, then the rule table
  task automatic power_up(real low_ns);
    power_up_bare(low_ns);
    standard_rules();
    usable_rules();
  endtask

  task automatic power_up_bare(real low_ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_begins();
    #(low_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_reset_ends();
    walk_watch = 1;
    wait_ready(4000);
  endtask

  // TESTS
  `include "fpr_tb_tests.svh"

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("accepted %0d, left %0d, errors %0d", model.accepted_total, model.egress_total, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    model.fail($sformatf("watchdog: run %s still busy after %0.0f us", test_name, limit_us));
    finish_run();
  end

  // MAIN
  initial begin
    int seed;
    model = new();
    stim = new(model);
    cycle = 0;
    finished = 0;
    judging = 0;
    reg_judging = 0;
    core_low_edges = 0;
    reg_low_edges = 0;
    core_falls = 0;
    core_release_time = 0.0;
    release_edges = 0;
    walk_watch = 0;
    ack_may_drop = 1;
    reg_release_edges = 0;
    reg_read_active = 0;
    ack_previous = 0;
    req_previous = 0;
    rdata_previous = 32'h0;
    read_known = 0;
    read_last = 32'h0;
    last_progress = 0;
    window_accepts = 0;
    lone_check = 0;
    lone_waits = 0;
    stall_limit = 20000;
    config_follows = 1;
    watcher_running = 0;
    fill_on_reset = 0;
    fill_ones_next = 0;
    error_stop = 200;
    void'($value$plusargs("error_stop=%d", error_stop));
    replacement_watch = 0;
    record_edges = 0;
    ack_time = 0.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 24'h0;
    ing_valid = 4'h0;
    egr_ready = 4'h0;
    for (int p = 0; p < 4; p++) begin
      ing_hdr[p] = 192'h0;
      accepted_now[p] = 0;
      offered_at[p] = 0;
      ready_percent[p] = 100;
      hold_until[p] = 0;
      egress_waiting[p] = 0;
      egress_last[p] = 192'h0;
      sweep_shadow[p] = 1024;
      passes_shadow[p] = 4;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (crc16_bits(88'h313233343536373839, 72) != 16'h29B1) model.fail("CRC-16 reference check value");
    fork
      begin
        #(core_period * 4.5);
        judging = 1;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "idle": test_idle();
      "visibility": test_visibility();
      "parking": test_parking();
`ifndef FPR_POWER_RUNS
      "aging": test_aging();
`endif
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "unfragmented": test_unfragmented();
      "cases": begin
        test_cases();
        replacement_checks();
      end
      "replacement": test_replacement();
      "random": test_random();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    if (model.outstanding.size() != 0) begin
      int shown;
      shown = 0;
      foreach (model.outstanding[tag]) begin
        if (shown < 8)
          $display("outstanding %08x pipe %0d slice %0d set %0d parked %0d", tag, model.outstanding[tag].pipe,
                   model.outstanding[tag].slice, model.outstanding[tag].set, model.outstanding[tag].parked);
        shown++;
      end
      model.fail($sformatf("%0d accepted headers never left", model.outstanding.size()));
    end
    finish_run();
  end

endmodule
