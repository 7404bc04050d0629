  // DIRECTED HELPERS
  function automatic logic [15:0] slice_register(int slice, int offset);
    return 16'h1000 + 16'(slice * 256 + offset);
  endfunction

  task automatic settle();
    drain(20000);
  endtask

  task automatic wait_offers(int limit);
    int waited;
    waited = 0;
    while (!offers_taken()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("offers not taken within %0d cycles", limit));
        return;
      end
    end
  endtask

  // directed offers have gone; generating pipes keep offering
  function automatic bit offers_taken();
    if (!stim.offers_empty()) return 0;
    for (int p = 0; p < 4; p++) if (!stim.generate_on[p] && !stim.finishing[p] && ing_valid[p]) return 0;
    return 1;
  endfunction

  task automatic generate_all(bit on);
    for (int p = 0; p < 4; p++) begin
      stim.generate_on[p] = on;
      if (!on) stim.finishing[p] = 1;
    end
  endtask

  task automatic random_ready(int percent);
    for (int p = 0; p < 4; p++) ready_percent[p] = percent;
  endtask

  function automatic bit presented(int rule);
    for (int p = 0; p < 4; p++) if (ing_valid[p] && int'(ing_hdr[p][109:102]) == rule) return 1;
    return 0;
  endfunction

  // keep a rule out of new headers until nothing that reads it is still to be offered
  task automatic quiesce_rule(int rule);
    int waited;
    stim.drop_rule(rule);
    waited = 0;
    while (stim.rule_pending(rule) || presented(rule)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        model.fail($sformatf("rule %0d still in use after %0d cycles", rule, waited));
        return;
      end
    end
    cycles(2);
  endtask

  function automatic longint soon();
    return cycle + 3;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint start_cycle;
    real start_ns;
    real end_ns;
    real rate;
    power_up(2.0 * minimum_reset_ns());
    all_ready();
    stim.weight[SHAPE_IN_ORDER_2] = 2;
    stim.weight[SHAPE_IN_ORDER_3] = 3;
    stim.weight[SHAPE_IN_ORDER_4] = 2;
    stim.weight[SHAPE_REVERSED_4] = 1;
    stim.active_limit = 4;
    stim.in_order_set_lo = 0;
    stim.in_order_set_hi = 63;
    stim.parking_set_lo = 64;
    stim.parking_set_hi = 255;
    $display("workload: all four pipes offer in every cycle with egress ready; datagram mix:%s", stim.mix());
    $display("workload: arrival order: in-order datagrams send offset 0 first and then rising offsets; reversed ones");
    $display("workload: send their non-first fragments from the highest offset down and the first fragment last;");
    $display("workload: each pipe interleaves the fragments of up to four datagrams at random");
    generate_all(1);
    cycles(1500);
    window_accepts = 0;
    start_cycle = cycle;
    start_ns = $realtime;
    cycles(10000);
    end_ns = $realtime;
    rate = real'(window_accepts) / (end_ns - start_ns);
    $display("workload: %0d fragments accepted in %0d cycles (%0.3f per cycle)", window_accepts, cycle - start_cycle,
             real'(window_accepts) / real'(cycle - start_cycle));
    $display("FIGURE throughput_gfps %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    drain(20000);
    check_slice_registers();
    model.report_codes("workload");
    $display("workload datagrams:%s", stim.counts());
  endtask

  // LATENCY
  task automatic lone(int pipe, logic [191:0] header);
    offer(pipe, header, 0);
    wait_offers(100);
    drain(100);
    cycles($urandom_range(2, 6));
  endtask

  task automatic lone_datagram(int pipe, int slice, int set, int rule);
    logic [87:0] key;
    key = stim.key_for(slice, set, set);
    lone(pipe, stim.first(key, rule, 16'($urandom())));
    lone((pipe + 1) % 4, stim.later(key, 185, 1));
    lone(pipe, stim.later(key, 370, 0));
    lone((pipe + 2) % 4, stim.whole(stim.key_for(slice, set, set), rule, 16'($urandom())));
  endtask

  task automatic stream_own_slices(int length);
    logic [87:0] key;
    int base_set;
    for (int p = 0; p < 4; p++) begin
      base_set = 100;
      for (int i = 0; i < length; i += 4) begin
        key = stim.key_for(p, base_set + (i / 4) % 120, base_set + (i / 4) % 120);
        offer(p, stim.first(key, 1 + i % 7, 16'($urandom())), 0);
        offer(p, stim.later(key, 185, 1), 0);
        offer(p, stim.later(key, 370, 0), 0);
        offer(p, stim.whole(stim.key_for(p, 0, 255), 1 + i % 7, 16'($urandom())), 0);
      end
    end
    wait_offers(4 * length);
    drain(200);
  endtask

  task automatic test_latency();
    int set;
    logic [87:0] key;
    power_up(2.0 * minimum_reset_ns());
    all_ready();
    cycles(20);
    model.latency_limit = 10;
    model.measure_latency = 1;
    lone_check = 1;
    set = 0;

    // every pipe to every slice
    for (int i = 0; i < 16; i++) begin
      lone_datagram(i % 4, i / 4, set, 1 + i % 7);
      set++;
    end
    lone_datagram(0, 2, set, 8);
    set++;

    // back-to-back headers, each pipe into its own slice, meet no contention either; the streams are shorter than a
    // sweep window, so no window lacks an idle cycle
    stream_own_slices(480);

    // after a long idle period
    cycles(6000);
    key = stim.key_for(1, set, set);
    set++;
    lone(2, stim.first(key, 3, 16'($urandom())));
    cycles(3000);
    lone(3, stim.later(key, 185, 0));

    // every phase of the sweeper's window, at the shortest interval
    lone_check = 0;
    for (int s = 0; s < 4; s++) begin
      reg_write(slice_register(s, 0), 16);
      reg_write(slice_register(s, 4), 255);
    end
    cycles(64);
    lone_check = 1;
    for (int i = 0; i < 40; i++) begin
      key = stim.key_for(i % 4, set, set);
      set++;
      offer(i % 4, stim.first(key, 1 + i % 7, 16'($urandom())), 0);
      cycles(17);
      offer((i + 1) % 4, stim.later(key, 185, 0), 0);
      cycles(17 + i % 3);
    end
    drain(200);
    $display("latency: %0d results measured, lone headers held at ingress %0d times", model.latency_count, lone_waits);
    $display("FIGURE psid_latency_cycles %0d", model.latency_max);
  endtask

  // IDLE
  task automatic test_idle();
    real start_ns;
    int idle;
    int not_ready;
    idle = 70000;
    void'($value$plusargs("idle_cycles=%d", idle));
    power_up(2.0 * minimum_reset_ns());
    all_ready();
    for (int s = 0; s < 4; s++) reg_write(slice_register(s, 0), 16'hFFFF);
    cycles(1100);
    start_ns = $realtime;
    not_ready = 0;
    for (int i = 0; i < idle; i++) begin
      @(posedge clk_core);
      if (ing_ready !== 4'hF) not_ready++;
    end
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (not_ready != 0) model.fail($sformatf("ingress not ready in %0d idle cycles", not_ready));
    check_slice_registers();
  endtask

  // VISIBILITY
  task automatic test_visibility();
    logic [87:0] key;
    logic [87:0] other;
    logic [87:0] third;
    logic [87:0] pool [4][$];
    int epoch_before [4];
    logic [31:0] data;
    longint base;
    longint stop;
    int slice;
    int set;
    int step;
    power_up(2.0 * minimum_reset_ns());
    all_ready();
    cycles(10);

    // a non-first fragment 1, 2 and 3 cycles behind its first, on each pipe
    for (int distance = 1; distance <= 3; distance++) begin
      for (int p = 0; p < 4; p++) begin
        key = stim.key_for((distance + p) % 4, 10 + distance + 4 * p, 10 + distance + 4 * p);
        base = soon();
        offer(p, stim.first(key, 1, 16'($urandom())), base);
        offer(p, stim.later(key, 185, 1), base + distance);
        settle();
      end
    end
    key = stim.key_for(0, 20, 20);
    base = soon();
    offer(1, stim.first(key, 2, 16'($urandom())), base);
    offer(1, stim.later(key, 185, 1), base + 1);
    offer(1, stim.later(key, 370, 1), base + 2);
    offer(1, stim.later(key, 555, 0), base + 3);
    settle();

    // a first fragment 1, 2 and 3 cycles behind a non-first that parks
    for (int distance = 1; distance <= 3; distance++) begin
      key = stim.key_for(1, 20 + distance, 20 + distance);
      base = soon();
      offer(2, stim.later(key, 185, 0), base);
      offer(2, stim.first(key, 3, 16'($urandom())), base + distance);
      settle();
    end

    // duplicate first fragments back to back: one entry, rewritten by the second
    key = stim.key_for(2, 30, 30);
    other = stim.key_for(2, 30, 30);
    third = stim.key_for(2, 30, 30);
    base = soon();
    offer(0, stim.first(key, 3, 16'h1111), base);
    offer(0, stim.first(key, 3, 16'h2222), base + 1);
    offer(0, stim.later(key, 185, 1), base + 2);
    offer(0, stim.first(other, 3, 16'h3333), base + 6);
    offer(0, stim.first(third, 3, 16'h4444), base + 8);
    offer(0, stim.later(key, 370, 0), base + 12);
    offer(0, stim.later(other, 185, 0), base + 13);
    settle();

    // two datagrams of one set back to back take both ways
    key = stim.key_for(3, 31, 31);
    other = stim.key_for(3, 31, 31);
    third = stim.key_for(3, 31, 31);
    base = soon();
    offer(1, stim.first(key, 1, 16'($urandom())), base);
    offer(1, stim.first(other, 1, 16'($urandom())), base + 1);
    offer(1, stim.later(key, 185, 0), base + 2);
    offer(1, stim.later(other, 185, 0), base + 3);
    offer(1, stim.later(third, 185, 0), base + 4);
    settle();
    key = stim.key_for(3, 32, 32);
    other = stim.key_for(3, 32, 32);
    base = soon();
    offer(2, stim.later(key, 185, 1), base);
    offer(2, stim.later(other, 185, 1), base + 1);
    offer(2, stim.first(key, 1, 16'($urandom())), base + 2);
    offer(2, stim.first(other, 1, 16'($urandom())), base + 3);
    settle();

    // back to back behind requests that change nothing in the set
    for (int p = 0; p < 4; p++) begin
      key = stim.key_for(p, 35, 35);
      other = stim.key_for(p, 35, 35);
      third = stim.key_for(p, 35, 35);
      base = soon();
      offer(p, stim.first(key, 1, 16'($urandom())), base);
      offer(p, stim.first(other, 2, 16'($urandom())), base + 1);
      offer(p, stim.later(third, 185, 1), base + 2);
      offer(p, stim.later(third, 370, 1), base + 3);
      offer(p, stim.first(third, 3, 16'($urandom())), base + 4);
      offer(p, stim.later(third, 555, 0), base + 5);
      offer(p, stim.later(other, 185, 0), base + 6);
      offer(p, stim.later(key, 185, 0), base + 7);
      offer(p, stim.whole(key, 4, 16'($urandom())), base + 8);
      offer(p, stim.later(key, 370, 0), base + 9);
      offer(p, stim.later(third, 740, 0), base + 10);
      settle();
    end

    // non-first fragments of a pending datagram back to back share one queue
    key = stim.key_for(0, 33, 33);
    base = soon();
    offer(3, stim.later(key, 185, 1), base);
    offer(3, stim.later(key, 370, 1), base + 1);
    offer(3, stim.later(key, 555, 1), base + 2);
    offer(3, stim.later(key, 740, 1), base + 10);
    offer(3, stim.later(key, 925, 0), base + 11);
    offer(3, stim.first(key, 4, 16'($urandom())), base + 20);
    offer(3, stim.later(key, 1110, 0), base + 21);
    settle();

    // a first fragment into a set whose ways both hold parked fragments, its second fragment one cycle later
    for (int gap = 1; gap <= 2; gap++) begin
      key = stim.key_for(1, 40 + gap, 40 + gap);
      other = stim.key_for(1, 40 + gap, 40 + gap);
      third = stim.key_for(1, 40 + gap, 40 + gap);
      base = soon();
      offer(0, stim.later(key, 185, 1), base);
      offer(0, stim.later(key, 370, 0), base + 1);
      offer(0, stim.later(other, 185, 1), base + 2);
      offer(0, stim.later(other, 370, 0), base + 3);
      offer(gap - 1, stim.first(third, 2, 16'($urandom())), base + 16);
      offer(gap - 1, stim.later(third, 185, 1), base + 16 + gap);
      offer(gap - 1, stim.later(third, 370, 0), base + 17 + gap);
      offer(0, stim.first(other, 2, 16'($urandom())), base + 40);
      offer(0, stim.first(key, 2, 16'($urandom())), base + 50);
      offer(0, stim.later(key, 555, 0), base + 51);
      offer(0, stim.later(third, 555, 0), base + 52);
      settle();
    end

    // An entry written just before an epoch step is found on the next cycle. Each pipe streams into its own slice
    // while the sweeper invalidates stale entries in the other sets.
    for (int s = 0; s < 4; s++) begin
      reg_write(slice_register(s, 0), 16);
      reg_write(slice_register(s, 4), 1);
      for (int i = 0; i < 48; i++) pool[s].push_back(stim.key_for(s, 128 + i / 2, 128 + i / 2));
    end
    cycles(6000);
    for (int s = 0; s < 4; s++) begin
      reg_read(slice_register(s, 8), data);
      epoch_before[s] = int'(data[3:0]);
    end
    // sets below 64 still hold entries of the cases above, at an age the model cannot place
    for (int set = 64; set < 256; set++) begin
      if (set >= 128 && set < 152) continue;
      for (int p = 0; p < 4; p++) begin
        offer(p, stim.first(stim.key_for(p, set, set), 1, 16'($urandom())), 0);
        offer(p, stim.first(stim.key_for(p, set, set), 2, 16'($urandom())), 0);
      end
    end
    wait_offers(4000);
    stop = cycle + 13000;
    step = 0;
    while (cycle < stop) begin
      for (int p = 0; p < 4; p++) begin
        if (step % 8 == 7) begin
          // a burst of updates only, then one lookup of each key
          for (int i = 0; i < 16; i++) offer(p, stim.first(pool[p][(step + i) % 48], 1 + i % 7, 16'($urandom())), 0);
          for (int i = 0; i < 16; i++) offer(p, stim.later(pool[p][(step + i) % 48], 185, 0), 0);
        end else begin
          key = pool[p][step % 48];
          offer(p, stim.first(key, 1 + step % 7, 16'($urandom())), 0);
          offer(p, stim.first(key, 1 + (step + 3) % 7, 16'($urandom())), 0);
          offer(p, stim.later(key, 185, 1), 0);
          offer(p, stim.later(key, 370, 0), 0);
        end
      end
      step++;
      wait_offers(400);
    end
    settle();
    for (int s = 0; s < 4; s++) begin
      int advanced;
      reg_read(slice_register(s, 8), data);
      advanced = (int'(data[3:0]) - epoch_before[s] + 16) % 16;
      if (advanced < 3 || advanced > 5)
        model.fail($sformatf("slice %0d epoch advanced by %0d over 14000 cycles at 4096 cycles a period", s,
                             advanced));
    end
    $display("visibility: %0d datagrams streamed across an epoch step", step * 4);
    check_slice_registers();
  endtask

  // PARKING
  task automatic test_parking();
    logic [87:0] key;
    logic [87:0] other;
    logic [87:0] third;
    logic [87:0] crowd [$];
    longint base;
    longint start_cycle;
    real rate;
    power_up(2.0 * minimum_reset_ns());
    all_ready();
    cycles(10);

    // parks of one datagram while another drains
    key = stim.key_for(0, 50, 50);
    other = stim.key_for(0, 51, 51);
    third = stim.key_for(0, 52, 52);
    base = soon();
    for (int i = 0; i < 8; i++) offer(0, stim.later(key, 185 * (i + 1), i != 7), base + i);
    offer(0, stim.first(key, 1, 16'($urandom())), base + 20);
    for (int i = 0; i < 6; i++) offer(0, stim.later(other, 185 * (i + 1), i != 5), base + 21 + i);
    for (int i = 0; i < 6; i++) offer(1, stim.later(third, 185 * (i + 1), i != 5), base + 21 + i);
    offer(0, stim.first(other, 2, 16'($urandom())), base + 40);
    offer(1, stim.first(third, 3, 16'($urandom())), base + 41);
    settle();

    // releases that become due while another queue drains wait their turn
    key = stim.key_for(1, 56, 56);
    other = stim.key_for(1, 57, 57);
    third = stim.key_for(1, 58, 58);
    base = soon();
    for (int i = 0; i < 5; i++) begin
      offer(3, stim.later(key, 185 * (i + 1), i != 4), base + 3 * i);
      offer(3, stim.later(other, 185 * (i + 1), i != 4), base + 3 * i + 1);
      offer(3, stim.later(third, 185 * (i + 1), i != 4), base + 3 * i + 2);
    end
    offer(3, stim.first(key, 1, 16'($urandom())), base + 30);
    offer(3, stim.first(other, 2, 16'($urandom())), base + 31);
    offer(3, stim.first(third, 3, 16'($urandom())), base + 32);
    settle();

    // a drain that reaches a slot whose park is still being written
    for (int distance = 1; distance <= 2; distance++) begin
      key = stim.key_for(3, 52 + distance, 52 + distance);
      base = soon();
      offer(2, stim.later(key, 185, 1), base);
      offer(2, stim.later(key, 370, 0), base + 1);
      offer(2, stim.first(key, 5, 16'($urandom())), base + 1 + distance);
      settle();
    end

    // a first fragment on another pipe than the parked ones
    key = stim.key_for(2, 60, 60);
    base = soon();
    offer(2, stim.later(key, 185, 1), base);
    offer(2, stim.later(key, 370, 1), base + 1);
    offer(3, stim.later(key, 555, 1), base + 14);
    offer(1, stim.later(key, 740, 0), base + 28);
    offer(0, stim.first(key, 6, 16'($urandom())), base + 50);
    settle();

    // a full park store, in every slice
    for (int slice = 0; slice < 4; slice++) begin
      key = stim.key_for(slice, 70, 70);
      other = stim.key_for(slice, 71, 71);
      third = stim.key_for(slice, 70, 70);
      base = soon();
      for (int i = 0; i < PARK_SLOTS + 2; i++) offer(slice, stim.later(key, i + 1, 1), base + i);
      offer(slice, stim.later(other, 185, 0), base + PARK_SLOTS + 2);
      offer(slice, stim.first(third, 1, 16'($urandom())), base + PARK_SLOTS + 3);
      offer(slice, stim.later(stim.key_for(slice, 70, 70), 185, 0), base + PARK_SLOTS + 4);
      wait_offers(1000);
      cycles(40);
      reg_check(slice_register(slice, 8'h0C), $sformatf("PARK_USED of slice %0d at a full park store", slice));
      offer(slice, stim.first(other, 1, 16'($urandom())), 0);
      offer(slice, stim.later(other, 370, 0), 0);
      offer(slice, stim.first(key, 3, 16'($urandom())), 0);
      settle();
    end
    check_slice_registers();

    // reverse-order datagrams into one slice, against the 1/(2p) bound
    stim.weight[SHAPE_IN_ORDER_3] = 0;
    stim.weight[SHAPE_REVERSED_4] = 1;
    stim.slice_only = 1;
    stim.active_limit = 4;
    generate_all(1);
    cycles(300);
    window_accepts = 0;
    start_cycle = cycle;
    cycles(2000);
    rate = real'(window_accepts) / real'(cycle - start_cycle);
    $display("parking: four fragments, first fragment last (p = 0.75), into slice 1: %0.3f a cycle, bound %0.3f", rate,
             1.0 / 1.5);
    $display("FIGURE reverse_order_fragments_per_cycle %0.3f", rate);
    if (rate > 1.0 / 1.5 + 0.02) model.fail("reverse-order rate above the park store's bound");
    drain(20000);
    $display("parking datagrams:%s", stim.counts());
    check_slice_registers();
  endtask

  // Left out of the power runs, since Verilator 5.046 cannot build the forked watcher with trace code
`ifndef FPR_POWER_RUNS
  // AGING
  // Polls the epochs of slices 0, 2 and 3, slice 0 in every other read, and anchors the model to every step it sees.
  bit epoch_watch;
  int epoch_steps_seen;

  task automatic watch_epoch();
    int watched [3];
    longint period [3];
    logic [31:0] data;
    longint sent;
    longint returned;
    longint previous_request [3];
    longint last_step [3];
    int epoch [3];
    longint absolute [3];
    int steps [3];
    int index;
    int turn;
    watcher_running = 1;
    watched = '{0, 2, 3};
    period = '{4096, 256 * 20 * 3, 256 * 16 * 2};
    for (int i = 0; i < 3; i++) begin
      reg_read(slice_register(watched[i], 8), data);
      epoch[i] = int'(data[3:0]);
      absolute[i] = epoch[i];
      previous_request[i] = cycle;
      last_step[i] = -1;
      steps[i] = 0;
    end
    turn = 0;
    while (epoch_watch) begin
      index = turn % 2 == 0 ? 0 : 1 + (turn / 2) % 2;
      turn++;
      sent = cycle;
      reg_read(slice_register(watched[index], 8), data);
      returned = cycle;
      if (int'(data[3:0]) != epoch[index]) begin
        if ((int'(data[3:0]) - epoch[index] + 16) % 16 != 1)
          model.fail($sformatf("slice %0d epoch jumped from %0d to %0d", watched[index], epoch[index], data[3:0]));
        epoch[index] = int'(data[3:0]);
        absolute[index]++;
        model.epoch_seen(watched[index], previous_request[index], returned, absolute[index]);
        if (last_step[index] >= 0) begin
          longint interval;
          interval = (previous_request[index] + returned) / 2 - last_step[index];
          if (interval < period[index] - 300 || interval > period[index] + 300)
            model.fail($sformatf("slice %0d epoch period %0d cycles, expected %0d", watched[index], interval,
                                 period[index]));
        end
        last_step[index] = (previous_request[index] + returned) / 2;
        steps[index]++;
        if (index == 0) epoch_steps_seen++;
      end
      previous_request[index] = sent;
    end
    $display("aging: epoch steps seen: slice 0 %0d at 4096 cycles a period, slice 2 %0d at %0d, slice 3 %0d at %0d",
             steps[0], steps[1], period[1], steps[2], period[2]);
    if (steps[1] < 3) model.fail($sformatf("slice 2 stepped its epoch %0d times", steps[1]));
    // Slice 3 must pass epoch 8 and then end a pass without a step, so that bit 3 of the epoch is held there.
    if (steps[2] < 9) model.fail($sformatf("slice 3 stepped its epoch %0d times", steps[2]));
    watcher_running = 0;
  endtask

`endif

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk_core);
  endtask

`ifndef FPR_POWER_RUNS
  // until the watcher has seen slice 0 reach the epoch, then a further delay from the step
  task automatic wait_epoch(longint epoch, longint delay);
    fpr_slice_model s;
    int last;
    s = model.slices[0];
    while (s.anchor_epoch[s.anchor_epoch.size() - 1] < epoch) @(posedge clk_core);
    last = s.anchor_lo.size() - 1;
    wait_until((s.anchor_lo[last] + s.anchor_hi[last]) / 2 + delay);
  endtask

  task automatic test_aging();
    logic [87:0] key_a;
    logic [87:0] key_b;
    logic [87:0] key_c;
    logic [87:0] key_d;
    logic [87:0] key_g;
    logic [87:0] key_h [3];
    logic [87:0] key_e [3];
    logic [87:0] key_f [4];
    logic [87:0] key_k [2];
    logic [87:0] key_quiet [4];
    longint epoch_start;
    longint period;
    int ignored;
    power_up(2.0 * minimum_reset_ns());
    all_ready();
    model.margin = 800;
    period = 4096;
    reg_write(slice_register(0, 0), 16);
    reg_write(slice_register(0, 4), 1);
    reg_write(slice_register(2, 0), 20);
    reg_write(slice_register(2, 4), 3);
    reg_write(slice_register(1, 0), 16);
    reg_write(slice_register(1, 4), 1);
    reg_write(slice_register(3, 0), 16);
    reg_write(slice_register(3, 4), 2);

    // anchor the model to the epoch steps
    epoch_watch = 1;
    epoch_steps_seen = 0;
    fork
      watch_epoch();
    join_none
    while (epoch_steps_seen < 2) @(posedge clk_core);

    // flood slice 0 from pipes 1 to 3 with a key pool, egress ready at random
    stim.use_pool = 1;
    for (int set = 0; set < 64; set++) begin
      stim.key_pool.push_back(stim.key_for(0, set, set));
      stim.key_pool.push_back(stim.key_for(0, set, set));
    end
    for (int p = 1; p < 4; p++) begin
      stim.generate_on[p] = 1;
      ready_percent[p] = 50;
    end
    fork
      while (epoch_watch) begin
        cycles(1000);
        hold_until[1 + $urandom_range(0, 2)] = cycle + $urandom_range(50, 250);
      end
    join_none
    cycles(200);

    // planted entries, written just after a step
    epoch_start = model.slices[0].anchor_epoch[model.slices[0].anchor_epoch.size() - 1];
    wait_epoch(epoch_start + 1, 400);
    key_a = stim.key_for(0, 200, 200);
    key_b = stim.key_for(0, 201, 201);
    key_c = stim.key_for(0, 202, 202);
    key_d = stim.key_for(0, 203, 203);
    key_g = stim.key_for(0, 204, 204);
    for (int i = 0; i < 3; i++) key_h[i] = stim.key_for(0, 205, 205);
    for (int i = 0; i < 3; i++) key_e[i] = stim.key_for(0, 206, 206);
    for (int i = 0; i < 4; i++) key_f[i] = stim.key_for(0, 207, 207);
    for (int i = 0; i < 2; i++) key_k[i] = stim.key_for(0, 208, 208);
    offer(0, stim.first(key_a, 3, 16'hA001), 0);
    offer(0, stim.later(key_b, 185, 1), 0);
    offer(0, stim.later(key_b, 370, 0), 0);
    offer(0, stim.first(key_c, 3, 16'hC001), 0);
    offer(0, stim.first(key_d, 3, 16'hD001), 0);
    offer(0, stim.later(key_g, 185, 1), 0);
    offer(0, stim.later(key_g, 370, 0), 0);
    offer(0, stim.first(key_h[0], 3, 16'hB000), 0);
    offer(0, stim.first(key_h[1], 3, 16'hB001), 0);

    // one entry in each quiet slice, which nothing touches until it has been swept
    for (int slice = 1; slice < 4; slice++) begin
      key_quiet[slice] = stim.key_for(slice, 210, 210);
      offer(0, stim.first(key_quiet[slice], 3, 16'h5000 + 16'(slice)), 0);
    end

    // the least recently used way is evicted even when it is pending
    offer(0, stim.later(key_e[0], 185, 0), 0);
    offer(0, stim.first(key_e[1], 3, 16'hE001), 0);
    offer(0, stim.first(key_e[2], 3, 16'hE002), 0);
    offer(0, stim.later(key_e[1], 185, 0), 0);

    // both ways pending with parked fragments
    offer(0, stim.later(key_f[0], 185, 1), 0);
    offer(0, stim.later(key_f[0], 370, 0), 0);
    offer(0, stim.later(key_f[1], 185, 1), 0);
    offer(0, stim.later(key_f[1], 370, 0), 0);
    offer(0, stim.later(key_f[3], 185, 0), 0);
    offer(0, stim.first(key_f[2], 3, 16'hF002), 0);
    offer(0, stim.later(key_f[2], 185, 0), 0);

    // both ways pending and never released, so one sweep visit drops both queues
    offer(0, stim.later(key_k[0], 185, 1), 0);
    offer(0, stim.later(key_k[0], 370, 0), 0);
    offer(0, stim.later(key_k[1], 185, 0), 0);
    wait_offers(3000);
    offer(0, stim.first(key_f[1], 3, 16'hF001), 0);
    offer(0, stim.first(key_e[0], 3, 16'hE000), 0);

    // the least recently used way is evicted: way 0 is rewritten after the next step, way 1 is not
    wait_epoch(epoch_start + 2, 400);
    offer(0, stim.first(key_h[0], 3, 16'hB010), 0);
    offer(0, stim.first(key_h[2], 3, 16'hB002), 0);
    offer(0, stim.later(key_h[0], 185, 0), 0);
    offer(0, stim.later(key_h[1], 185, 0), 0);

    // an entry is still found more than one period after it was written
    wait_epoch(epoch_start + 2, 2000);
    offer(0, stim.later(key_d, 185, 0), 0);

    // a stale entry gives no PSID, and a stale pending way that is reused drops its queue
    wait_epoch(epoch_start + 3, 400);
    offer(0, stim.later(key_a, 185, 1), 0);
    offer(0, stim.first(key_g, 3, 16'h6002), 0);
    wait_offers(3000);
    cycles(100);
    offer(0, stim.first(key_a, 3, 16'hA002), 0);
    offer(0, stim.later(key_a, 370, 0), 0);

    // sixteen steps later an unswept entry would compare as current
    wait_epoch(epoch_start + 17, 2000);
    offer(0, stim.later(key_c, 185, 1), 0);
    wait_offers(3000);
    cycles(100);
    offer(0, stim.first(key_c, 3, 16'hC002), 0);
    offer(0, stim.later(key_c, 370, 0), 0);
    for (int slice = 1; slice < 4; slice++) offer(0, stim.later(key_quiet[slice], 185, 1), 0);
    wait_offers(3000);
    cycles(100);
    for (int slice = 1; slice < 4; slice++) begin
      offer(0, stim.first(key_quiet[slice], 3, 16'h5100 + 16'(slice)), 0);
      offer(0, stim.later(key_quiet[slice], 370, 0), 0);
    end
    wait_offers(3000);

    generate_all(0);
    all_ready();
    drain(20000);
    epoch_watch = 0;
    while (watcher_running) @(posedge clk_core);
    reg_check(slice_register(0, 8'h0C), "PARK_USED after aging");
    reg_check(slice_register(0, 8'h18), "DROP_COUNT after aging");
    reg_check(slice_register(0, 8'h10), "RESULT_COUNT after aging");
    model.report_codes("aging");
  endtask

`endif

  // BACKPRESSURE
  task automatic test_backpressure();
    power_up(2.0 * minimum_reset_ns());
    all_ready();
    stim.weight[SHAPE_IN_ORDER_2] = 2;
    stim.weight[SHAPE_IN_ORDER_3] = 3;
    stim.weight[SHAPE_IN_ORDER_4] = 2;
    stim.weight[SHAPE_REVERSED_4] = 1;
    stim.weight[SHAPE_MIDDLE_3] = 1;
    stim.active_limit = 4;
    generate_all(1);

    // egress ready at random
    random_ready(30);
    cycles(3000);

    // egress held low on every pipe while every pipe offers
    for (int p = 0; p < 4; p++) hold_until[p] = cycle + 2000;
    cycles(2000);
    random_ready(100);
    cycles(600);

    // a flood into one slice, with long holds on two pipes
    stim.slice_only = 2;
    random_ready(60);
    for (int round = 0; round < 6; round++) begin
      hold_until[round % 2 == 0 ? 1 : 3] = cycle + 300;
      cycles(500);
    end

    // drains under traffic
    stim.slice_only = -1;
    stim.weight[SHAPE_REVERSED_4] = 4;
    stim.weight[SHAPE_MIDDLE_3] = 4;
    random_ready(80);
    cycles(3000);
    generate_all(0);
    all_ready();
    drain(20000);
    check_slice_registers();
    model.report_codes("backpressure");
    $display("backpressure datagrams:%s", stim.counts());
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [15:0] unmapped [$];
    logic [15:0] held_targets [$];
    logic [31:0] held;
    int epoch_start [4];
    fill_on_reset = 1;
    fill_ones_next = 1;
    power_up_bare(2.0 * minimum_reset_ns());
    all_ready();

    // reset values, before the bench writes anything, from memories of all ones
    for (int i = 0; i < 256; i++) reg_check(16'h0400 + 16'(4 * i), $sformatf("RULE[%0d] after reset", i));
    reg_check(16'h0000, "ID");
    check_slice_registers();

    // rule table write and read-back, with reserved bits and byte offsets
    for (int i = 0; i < 256; i++) begin
      pattern = {$urandom()} ^ 32'(i * 32'h01010101);
      reg_write(16'h0400 + 16'(4 * i) + 16'(i % 4), pattern);
    end
    for (int i = 0; i < 256; i++) reg_check(16'h0400 + 16'(4 * i) + 16'(3 - i % 4), $sformatf("RULE[%0d]", i));

    // unmapped addresses read 0 and ignore writes; read-only registers ignore writes
    unmapped = '{16'h0004, 16'h0008, 16'h03FC, 16'h0800, 16'h0FFC, 16'h101C, 16'h1080, 16'h10FC, 16'h111C,
                 16'h13FC, 16'h1400, 16'h2000, 16'h4400, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i], "unmapped");
    end
    reg_write(16'h0000, 32'h0);
    for (int s = 0; s < 4; s++) begin
      for (int offset = 8; offset <= 8'h18; offset += 4) reg_write(slice_register(s, offset), 32'hFFFF_FFFF);
    end
    reg_check(16'h0000, "ID after a write");
    reg_check(16'h0400, "RULE[0] after unmapped writes");
    reg_check(16'h07FC, "RULE[255] after unmapped writes");
    check_slice_registers();

    // read data held through writes of every kind
    reg_write(16'h0400 + 4 * 17, 32'hA5C3_0F1E);
    reg_read(16'h0400 + 4 * 17, held);
    held_targets = '{16'h0004, 16'h0000, 16'h2000, 16'h0400 + 4 * 18, slice_register(2, 8'h0C),
                     slice_register(1, 8'h10), slice_register(3, 8'h1C)};
    foreach (held_targets[i]) begin
      reg_write(held_targets[i], ~held);
      if (reg_rdata !== held)
        model.fail($sformatf("reg_rdata %08x after a write to %04x, expected the last read's %08x", reg_rdata,
                             held_targets[i], held));
    end
    reg_check(16'h0400 + 4 * 18, "RULE[18] after a write under held read data");

    // SWEEP_INTERVAL and EPOCH_PASSES clamping and unused bits
    reg_write(slice_register(0, 0), 5);
    reg_check(slice_register(0, 0), "SWEEP_INTERVAL written 5");
    reg_write(slice_register(1, 0), 0);
    reg_check(slice_register(1, 0), "SWEEP_INTERVAL written 0");
    reg_write(slice_register(2, 0), 15);
    reg_check(slice_register(2, 0), "SWEEP_INTERVAL written 15");
    reg_write(slice_register(3, 0), 16);
    reg_check(slice_register(3, 0), "SWEEP_INTERVAL written 16");
    reg_write(slice_register(0, 0), 32'hFFFF_FFFF);
    reg_check(slice_register(0, 0), "SWEEP_INTERVAL written all ones");
    reg_write(slice_register(1, 0), 17);
    reg_check(slice_register(1, 0), "SWEEP_INTERVAL written 17");
    reg_write(slice_register(0, 4), 0);
    reg_check(slice_register(0, 4), "EPOCH_PASSES written 0");
    reg_write(slice_register(1, 4), 1);
    reg_check(slice_register(1, 4), "EPOCH_PASSES written 1");
    reg_write(slice_register(2, 4), 32'hFFFF_FFFF);
    reg_check(slice_register(2, 4), "EPOCH_PASSES written all ones");
    reg_write(slice_register(3, 4), 32'h0000_0102);
    reg_check(slice_register(3, 4), "EPOCH_PASSES written 0x102");

    // long epoch periods for the traffic below, so no step can change its outcome
    for (int s = 0; s < 4; s++) begin
      reg_write(slice_register(s, 0), 16'hFFF0 + 16'(s));
      reg_write(slice_register(s, 4), 8'hF0 + 8'(s));
    end
    cycles(200);
    for (int s = 0; s < 4; s++) begin
      reg_read(slice_register(s, 8), data);
      epoch_start[s] = int'(data[3:0]);
      model.assume_no_step(s, cycle, epoch_start[s]);
    end
    check_slice_registers();

    // traffic over every rule, with rule and slice register writes in the middle of it
    config_follows = 0;
    stim.rule_choices.delete();
    for (int i = 0; i < 256; i++) stim.rule_choices.push_back(i);
    stim.weight[SHAPE_IN_ORDER_3] = 3;
    stim.weight[SHAPE_REVERSED_4] = 1;
    stim.weight[SHAPE_UNFRAGMENTED] = 1;
    random_ready(85);
    generate_all(1);
    cycles(500);
    for (int round = 0; round < 6; round++) begin
      logic [31:0] lowest;
      logic [31:0] highest;
      int s;
      s = round % 4;
      lowest = model.slices[s].results_seen;
      reg_read(slice_register(s, 8'h10), data);
      highest = model.slices[s].results_due;
      if (data < lowest || data > highest)
        model.fail($sformatf("RESULT_COUNT of slice %0d read %0d in traffic, outside %0d to %0d", s, data, lowest,
                             highest));
      quiesce_rule(77);
      quiesce_rule(200);
      reg_write(16'h0400 + 4 * 77, make_rule(1, round % 8, 4 + round, 22'(round)));
      reg_write(16'h0400 + 4 * 200, make_rule(round % 2, 3, 7, 22'h3FFFFF));
      stim.rule_choices.push_back(77);
      stim.rule_choices.push_back(200);
      reg_write(slice_register(s, 0), 16'hFF00 + 16'(round));
      reg_write(slice_register(s, 4), 8'hE0 + 8'(round));
      reg_check(slice_register(s, 0), "SWEEP_INTERVAL in traffic");
      reg_check(slice_register(s, 4), "EPOCH_PASSES in traffic");
      reg_check(slice_register(s, 8), "EPOCH in traffic");
      reg_check(16'h0400 + 4 * 77, "RULE[77] in traffic");
      cycles(300);
    end
    generate_all(0);
    all_ready();
    drain(20000);
    check_slice_registers();
    model.report_codes("registers");
  endtask

  // RESETS
  task automatic traffic_on();
    usable_rules();
    stim.weight[SHAPE_IN_ORDER_2] = 1;
    stim.weight[SHAPE_IN_ORDER_3] = 2;
    stim.weight[SHAPE_REVERSED_4] = 1;
    stim.weight[SHAPE_MIDDLE_3] = 1;
    random_ready(80);
    generate_all(1);
  endtask

  // after a core reset: a header and a register access in the first cycle, then the rules again
  task automatic after_core_reset();
    logic [31:0] data;
    logic [87:0] key;
    real requested;
    key = stim.key_for(-1, 0, 255);
    offer(0, stim.first(key, 3, 16'($urandom())), 0);
    requested = $realtime;
    reg_read(16'h0000, data);
    if (data !== ID_VALUE) model.fail($sformatf("ID read %08x in the first cycle after core reset", data));
    if ($realtime - core_release_time < WALK_CYCLES * core_period)
      model.fail("a register access completed before the clearing walks could be done");
    wait_ready(4000);
    wait_offers(100);
    every_rule_invalid();
    standard_rules();
  endtask

  // an unfragmented header over each rule index, which the walk has made invalid
  task automatic every_rule_invalid();
    for (int rule = 0; rule < 256; rule++)
      offer(rule % 4, stim.whole(stim.key_for(-1, 0, 255), rule, 16'($urandom())), 0);
    wait_offers(1000);
  endtask

  // Two datagrams into every set of every slice. A way that the walk left valid is the least recently used when the
  // second first fragment arrives and is evicted. A pending one then drops a queue of fragments that the bench never
  // sent, and a resolved one goes unseen.
  task automatic cleared_table_probe();
    logic [87:0] keys [4][256][$];
    logic [87:0] key;
    logic [15:0] hash;
    int missing;
    missing = 4 * 256 * 2;
    while (missing > 0) begin
      key = {$urandom(), $urandom(), $urandom()};
      hash = crc16(key);
      if (keys[hash[15:14]][hash[7:0]].size() >= 2) continue;
      keys[hash[15:14]][hash[7:0]].push_back(key);
      missing--;
    end
    for (int set = 0; set < 256; set++) begin
      for (int s = 0; s < 4; s++) begin
        offer(s, stim.first(keys[s][set][0], 1 + $urandom_range(0, 6), 16'($urandom())), 0);
        offer(s, stim.first(keys[s][set][1], 1 + $urandom_range(0, 6), 16'($urandom())), 0);
        offer(s, stim.later(keys[s][set][0], 185, 0), 0);
        offer(s, stim.later(keys[s][set][1], 185, 0), 0);
      end
    end
    wait_offers(8000);
    settle();
  endtask

  task automatic after_reg_reset();
    logic [31:0] data;
    reg_read(16'h0000, data);
    if (data !== ID_VALUE) model.fail($sformatf("ID read %08x in the first cycle after register reset", data));
  endtask

  task automatic held_access(bit write, int index, logic [31:0] value, output bit acked, output bit applied,
                             output logic [31:0] data);
    reg_access(write, write ? 16'h0400 + 16'(4 * index) : 16'h0000, value, data, acked, applied);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] previous;
    real requested;
    real transfer_ns;
    int transfer_cycles;
    bit acked;
    bit applied;
    real low;
    low = minimum_reset_ns();

    // from the power-up state, both resets at their minimum length; every core reset starts from random memories
    fill_on_reset = 1;
    power_up_bare(low);
    every_rule_invalid();
    standard_rules();
    usable_rules();
    cleared_table_probe();
    traffic_on();
    cycles(1500);

    // core reset alone in the middle of traffic
    #($urandom_range(0, 1000) / 1000.0);
    core_reset_pulse(low);
    after_core_reset();
    traffic_on();
    cycles(1500);

    // register reset alone in the middle of traffic and of an access
    fork
      reg_read(slice_register(1, 8'h10), data);
      begin
        reg_cycles(2);
        #1.7;
        reg_reset_pulse(low);
      end
    join
    after_reg_reset();
    cycles(1500);

    // both together in the middle of traffic, from memories of all ones
    #($urandom_range(0, 1000) / 1000.0);
    fill_ones_next = 1;
    both_reset_pulse(low);
    after_core_reset();
    usable_rules();
    cleared_table_probe();
    traffic_on();
    cycles(1000);
    generate_all(0);
    drain(20000);

    // read data held through a core reset and the write that waits for its walks
    reg_read(16'h0404, held);
    fork
      core_reset_pulse(low);
      begin
        reg_cycles(1);
        reg_write(16'h0008, ~held);
      end
    join
    if (reg_rdata !== held)
      model.fail($sformatf("reg_rdata %08x after a core reset and a write, expected the last read's %08x", reg_rdata,
                           held));
    wait_ready(4000);
    standard_rules();

    // length of one transfer, in core cycles
    requested = $realtime;
    reg_read(16'h0000, data);
    transfer_ns = $realtime - requested + REG_PERIOD;
    transfer_cycles = int'(transfer_ns / core_period) + 2;
    $display("resets: one register transfer takes about %0d core cycles", transfer_cycles);

    // a core reset in each cycle of a transfer: rule writes and ID reads in turn
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      bit write;
      write = (offset % 2 == 0);
      value = $urandom();
      fork
        begin
          held_access(write, 90, value, acked, applied, data);
        end
        begin
          @(negedge clk_reg);
          #(offset * core_period + 0.3);
          core_reset_pulse(low);
        end
      join
      wait_ready(4000);
      if (!write && acked && data !== ID_VALUE)
        model.fail($sformatf("ID read %08x with a core reset %0d cycles into the transfer", data, offset));
      if (write) begin
        // a write acknowledged after the reset was done after the walks; one acknowledged before was cleared
        model.rule_write_end(90, (acked && ack_time > core_release_time) ? value : 32'h0);
        reg_check(16'h0400 + 4 * 90, $sformatf("RULE[90] written with a core reset %0d cycles into the transfer",
                                                offset));
      end
    end
    standard_rules();

    // a register reset in each cycle of a transfer
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      bit write;
      write = (offset % 2 == 0);
      value = $urandom();
      previous = model.rules[91];
      model.rule_write_begin(91);
      fork
        begin
          held_access(write, 91, value, acked, applied, data);
        end
        begin
          @(negedge clk_reg);
          #(offset * core_period + 0.3);
          reg_reset_pulse(low);
        end
      join
      reg_read(16'h0400 + 4 * 91, data);
      if (data !== previous && !(write && data === value))
        model.fail($sformatf("RULE[91] read %08x after a register reset %0d cycles into a %s, expected %08x%s", data,
                             offset, write ? "write" : "read", previous, write ? $sformatf(" or %08x", value) : ""));
      model.rule_write_end(91, data);
      if (offset % 8 == 0) begin
        reg_check(16'h0400, "RULE[0] after a register reset");
        reg_check(16'h0404, "RULE[1] after a register reset");
        reg_check(slice_register(0, 0), "SWEEP_INTERVAL after a register reset");
      end
    end

    // test mode bypasses the core reset synchronizer, so ingress closes with the pin and not edges later
    test_mode = 1'b1;
    cycles(4);
    wait_ready(100);
    @(negedge clk_core);
    fork
      core_reset_pulse(low);
      begin
        #(core_period / 4.0);
        if (ing_ready !== 4'h0) model.fail($sformatf("ingP_ready %b high with rst_core_n low in test mode", ing_ready));
      end
    join
    wait_ready(4000);
    test_mode = 1'b0;
    standard_rules();

    traffic_on();
    cycles(1000);
    generate_all(0);
    all_ready();
    drain(20000);
    check_slice_registers();
    model.report_codes("resets");
  endtask

  // UNFRAGMENTED AND NO_RULE
  task automatic test_unfragmented();
    logic [87:0] key;
    logic [87:0] other;
    logic [87:0] third;
    longint base;
    power_up(2.0 * minimum_reset_ns());
    all_ready();
    cycles(10);

    // every rule, usable or not, on every pipe
    for (int rule = 0; rule <= 12; rule++) begin
      for (int p = 0; p < 4; p++) offer(p, stim.whole(stim.key_for(-1, 0, 255), rule, 16'($urandom())), 0);
      settle();
    end

    // an unfragmented header inserts nothing
    key = stim.key_for(1, 80, 80);
    base = soon();
    offer(0, stim.whole(key, 1, 16'($urandom())), base);
    offer(0, stim.later(key, 185, 0), base + 1);
    offer(0, stim.first(key, 1, 16'($urandom())), base + 12);
    settle();

    // nor does it evict
    key = stim.key_for(2, 81, 81);
    other = stim.key_for(2, 81, 81);
    base = soon();
    offer(1, stim.first(key, 2, 16'($urandom())), base);
    offer(1, stim.first(other, 2, 16'($urandom())), base + 1);
    for (int i = 0; i < 3; i++) offer(1, stim.whole(stim.key_for(2, 81, 81), 2, 16'($urandom())), base + 2 + i);
    offer(1, stim.later(key, 185, 0), base + 5);
    offer(1, stim.later(other, 185, 0), base + 6);
    settle();

    // nor does it release a pending datagram of its own key
    key = stim.key_for(3, 82, 82);
    base = soon();
    offer(2, stim.later(key, 185, 0), base);
    offer(2, stim.whole(key, 3, 16'($urandom())), base + 1);
    offer(2, stim.first(key, 3, 16'($urandom())), base + 12);
    settle();

    // unusable rules on first fragments, on hits and on released queues
    key = stim.key_for(0, 83, 83);
    other = stim.key_for(0, 84, 84);
    third = stim.key_for(0, 85, 85);
    base = soon();
    offer(3, stim.first(key, 8, 16'($urandom())), base);
    offer(3, stim.later(key, 185, 0), base + 1);
    offer(3, stim.later(other, 185, 1), base + 2);
    offer(3, stim.later(other, 370, 0), base + 3);
    offer(3, stim.first(other, 9, 16'($urandom())), base + 4);
    offer(3, stim.first(third, 1, 16'($urandom())), base + 5);
    offer(3, stim.first(third, 10, 16'($urandom())), base + 6);
    offer(3, stim.later(third, 185, 0), base + 7);
    offer(3, stim.first(third, 11, 16'($urandom())), base + 8);
    offer(3, stim.first(third, 4, 16'($urandom())), base + 9);
    offer(3, stim.later(third, 370, 0), base + 10);
    settle();

    // unfragmented headers mixed into fragment traffic, over usable and unusable rules
    stim.rule_choices.delete();
    for (int i = 0; i <= 12; i++) stim.rule_choices.push_back(i);
    stim.weight[SHAPE_IN_ORDER_3] = 3;
    stim.weight[SHAPE_REVERSED_4] = 1;
    stim.weight[SHAPE_MIDDLE_3] = 1;
    stim.weight[SHAPE_UNFRAGMENTED] = 3;
    random_ready(70);
    generate_all(1);
    cycles(4000);
    generate_all(0);
    all_ready();
    drain(20000);
    check_slice_registers();
    model.report_codes("unfragmented");
  endtask

  // CASE FILES
  task automatic play_case(string path, int index);
    int file;
    int items;
    string line;
    longint base;
    int at;
    int pipe;
    int datagram;
    int offset;
    int length;
    string kind;
    int slice;
    int set;
    logic [87:0] keys [int];
    logic [15:0] ports [int];
    int holds;
    int headers;
    file = $fopen(path, "r");
    if (file == 0) begin
      model.fail($sformatf("cannot read %s", path));
      return;
    end
    slice = index % 4;
    set = (16 + 37 * index) % 256;
    base = cycle + 4;
    holds = 0;
    headers = 0;
    while ($fgets(line, file) != 0) begin
      int first_char;
      string word;
      if (line.len() == 0) continue;
      first_char = 0;
      while (first_char < line.len() && (line[first_char] == " " || line[first_char] == "\t")) first_char++;
      if (first_char >= line.len() || line[first_char] == "#" || line[first_char] == "\n") continue;
      items = $sscanf(line, "%d %s", at, word);
      if (items < 2) continue;
      if (word == "hold") begin
        items = $sscanf(line, "%d %s %d %d", at, word, pipe, length);
        wait_until(base + at);
        hold_until[pipe] = cycle + length;
        holds++;
        continue;
      end
      items = $sscanf(line, "%d %d %d %s %d", at, pipe, datagram, kind, offset);
      if (items != 5 || pipe < 0 || pipe > 3) begin
        model.fail($sformatf("%s: cannot read line '%s'", path, line));
        continue;
      end
      if (!keys.exists(datagram)) begin
        keys[datagram] = stim.key_for(slice, set, set);
        ports[datagram] = 16'($urandom());
      end
      // offers are queued in file order; a header whose cycle has passed goes at once
      wait_until(base + at - 2);
      case (kind)
        "f": offer(pipe, stim.first(keys[datagram], 3, ports[datagram]), base + at);
        "n": offer(pipe, stim.later(keys[datagram], offset == 0 ? 1 : offset, 1), base + at);
        "u": offer(pipe, stim.whole(keys[datagram], 3, ports[datagram]), base + at);
        default: model.fail($sformatf("%s: unknown kind '%s'", path, kind));
      endcase
      headers++;
    end
    $fclose(file);
    wait_offers(20000);
    cycles(40);

    // release what the case left parked
    foreach (keys[datagram]) begin
      bit parked;
      parked = 0;
      foreach (model.outstanding[tag]) begin
        if (model.outstanding[tag].parked && model.outstanding[tag].header[87:0] == keys[datagram]) parked = 1;
      end
      if (parked) offer(0, stim.first(keys[datagram], 3, ports[datagram]), 0);
    end
    all_ready();
    settle();
    $display("cases: %s: %0d headers, %0d holds, %0d datagrams, slice %0d set %0d", path, headers, holds, keys.size(),
             slice, set);
  endtask

  task automatic test_cases();
    int list;
    string line;
    string name;
    int count;
    power_up(2.0 * minimum_reset_ns());
    all_ready();
    cycles(10);
    list = $fopen("tests/cases/cases.list", "r");
    if (list == 0) begin
      model.fail("cannot read tests/cases/cases.list");
      return;
    end
    count = 0;
    while ($fgets(line, list) != 0) begin
      if ($sscanf(line, "%s", name) != 1) continue;
      if (name[0] == "#") continue;
      play_case({"tests/cases/", name}, count);
      count++;
    end
    $fclose(list);
    if (count == 0) model.fail("no case files listed");
    check_slice_registers();
    model.report_codes("cases");
  endtask

  // REPLACEMENT
  int unsigned given_up;
  int unsigned given_up_unused;

  // A datagram in flight that loses its way while the other way holds one that nothing has used since before it
  // began breaks the replacement rule's purpose.
  function automatic void judge_replacements();
    fpr_replacement record;
    longint began;
    while (model.replacements.size() != 0) begin
      record = model.replacements.pop_front();
      if (!stim.in_flight(record.lost_key, began)) continue;
      given_up++;
      if (record.kept_used >= began) continue;
      given_up_unused++;
      model.fail($sformatf("slice %0d set %0d: %h, in flight since %0d, lost its way to %h past %h, unused since %0d",
                           record.slice, record.set, record.lost_key, began, record.new_key, record.kept_key,
                           record.kept_used));
    end
  endfunction

  function automatic void expect_accept(logic [191:0] header, string name, longint edge_expected);
    int unsigned tag;
    tag = header[157:126];
    if (!accept_edge.exists(tag)) model.fail($sformatf("replacement: %s was never accepted", name));
    else if (accept_edge[tag] != edge_expected)
      model.fail($sformatf("replacement: %s accepted at edge %0d, expected %0d", name, accept_edge[tag],
                           edge_expected));
  endfunction

  // a negative edge leaves the leave edge open
  function automatic longint expect_leave(logic [191:0] header, string name, longint edge_expected, int code,
                                          logic [15:0] psid);
    int unsigned tag;
    int got_code;
    logic [15:0] got_psid;
    tag = header[157:126];
    if (!leave_edge.exists(tag)) begin
      model.fail($sformatf("replacement: %s never left", name));
      return -1;
    end
    got_code = int'(leave_header[tag][105:102]);
    got_psid = leave_header[tag][125:110];
    $display("replacement: %s left at edge %0d as %s 0x%04x", name, leave_edge[tag], code_name(got_code), got_psid);
    if (got_code != code || got_psid !== psid)
      model.fail($sformatf("replacement: %s left as %s 0x%04x, expected %s 0x%04x", name, code_name(got_code),
                           got_psid, code_name(code), psid));
    if (edge_expected >= 0 && leave_edge[tag] != edge_expected)
      model.fail($sformatf("replacement: %s left at edge %0d, expected %0d", name, leave_edge[tag], edge_expected));
    return leave_edge[tag];
  endfunction

  function automatic logic [87:0] other_key(int slice, int set, logic [87:0] taken [$]);
    logic [87:0] key;
    bit fresh;
    do begin
      key = stim.key_for(slice, set, set);
      fresh = 1;
      foreach (taken[i]) if (taken[i] == key) fresh = 0;
    end while (!fresh);
    return key;
  endfunction

  // two finished datagrams fill the set, then two new ones each take one way and keep it
  task automatic replacement_recent_case(int slice, int set);
    logic [87:0] keys [$];
    logic [191:0] first_a;
    logic [191:0] first_b;
    logic [191:0] last_a;
    logic [191:0] last_b;
    longint base;
    longint t;
    for (int i = 0; i < 4; i++) keys.push_back(other_key(slice, set, keys));
    base = soon();
    offer(0, stim.first(keys[0], 3, 16'($urandom())), base);
    offer(0, stim.first(keys[1], 3, 16'($urandom())), base + 1);
    first_a = stim.first(keys[2], 3, 16'h1111);
    first_b = stim.first(keys[3], 3, 16'h2222);
    last_a = stim.later(keys[2], 185, 0);
    last_b = stim.later(keys[3], 185, 0);
    offer(0, first_a, base + 200);
    offer(0, first_b, base + 201);
    offer(0, last_a, base + 202);
    offer(0, last_b, base + 203);
    wait_offers(400);
    settle();
    $display("replacement: recent-way case in slice %0d set %0d", slice, set);
    t = accept_edge.exists(first_a[157:126]) ? accept_edge[first_a[157:126]] : 0;
    expect_accept(first_b, "B's first fragment", t + 1);
    expect_accept(last_a, "A's last fragment", t + 2);
    expect_accept(last_b, "B's last fragment", t + 3);
    void'(expect_leave(first_a, "A's first fragment", t + 10, CODE_FIRST, 16'h1111));
    void'(expect_leave(first_b, "B's first fragment", t + 11, CODE_FIRST, 16'h2222));
    void'(expect_leave(last_a, "A's last fragment", t + 12, CODE_HIT, 16'h1111));
    void'(expect_leave(last_b, "B's last fragment", t + 13, CODE_HIT, 16'h2222));
  endtask

  // two finished datagrams fill the set, then a fragment that arrives before its first fragment parks
  task automatic replacement_claim_case(int slice, int set);
    logic [87:0] keys [$];
    logic [191:0] early;
    logic [191:0] first;
    longint base;
    longint t;
    longint first_left;
    longint early_left;
    for (int i = 0; i < 3; i++) keys.push_back(other_key(slice, set, keys));
    base = soon();
    offer(0, stim.first(keys[0], 3, 16'($urandom())), base);
    offer(0, stim.first(keys[1], 3, 16'($urandom())), base + 1);
    early = stim.later(keys[2], 185, 0);
    first = stim.first(keys[2], 3, 16'h3333);
    offer(0, early, base + 200);
    offer(0, first, base + 201);
    wait_offers(400);
    settle();
    $display("replacement: early-fragment case in slice %0d set %0d", slice, set);
    t = accept_edge.exists(early[157:126]) ? accept_edge[early[157:126]] : 0;
    expect_accept(first, "X's first fragment", t + 1);
    first_left = expect_leave(first, "X's first fragment", t + 11, CODE_FIRST, 16'h3333);
    early_left = expect_leave(early, "X's non-first fragment", -1, CODE_RELEASED, 16'h3333);
    if (first_left >= 0 && early_left >= 0 && early_left <= first_left)
      model.fail("replacement: X's non-first fragment left before its first fragment");
  endtask

  // first fragments, on pipe 0, for datagrams whose fragments are still parked, so that every header leaves
  task automatic release_parked();
    for (int round = 0; round < 4; round++) begin
      bit seen [logic [87:0]];
      foreach (model.outstanding[tag]) begin
        if (model.outstanding[tag].parked && !seen.exists(model.outstanding[tag].header[87:0])) begin
          seen[model.outstanding[tag].header[87:0]] = 1;
          offer(0, stim.first(model.outstanding[tag].header[87:0], 3, 16'($urandom())), 0);
        end
      end
      if (seen.size() == 0) return;
      wait_offers(20000);
      settle();
    end
  endtask

  task automatic replacement_mix(bit reversed);
    for (int i = 0; i < SHAPES; i++) stim.weight[i] = 0;
    stim.weight[SHAPE_IN_ORDER_2] = 1;
    stim.weight[SHAPE_IN_ORDER_3] = 1;
    stim.weight[SHAPE_IN_ORDER_4] = 1;
    if (reversed) begin
      stim.weight[SHAPE_REVERSED_2] = 1;
      stim.weight[SHAPE_REVERSED_3] = 1;
      stim.weight[SHAPE_REVERSED_4] = 1;
    end
    stim.active_limit = 4;
    stim.offer_percent = 70;
    stim.set_limit = 2;
    for (int p = 0; p < 4; p++) begin
      stim.offer_credit[p] = 0;
      stim.offer_cycle[p] = -1;
    end
  endtask

  // in-order datagrams, each pipe in its own 4 sets of every slice, at most two in flight in a set
  task automatic replacement_in_order();
    int unsigned hits;
    int unsigned firsts;
    longint left;
    int unsigned datagrams;
    hits = model.code_count[CODE_HIT];
    firsts = model.code_count[CODE_FIRST];
    left = model.egress_total;
    datagrams = stim.datagram_count;
    replacement_mix(0);
    stim.pipe_set_span = 4;
    given_up = 0;
    given_up_unused = 0;
    model.log_replacements = 1;
    replacement_watch = 1;
    generate_all(1);
    cycles(20000);
    generate_all(0);
    drain(20000);
    replacement_watch = 0;
    model.log_replacements = 0;
    model.replacements.delete();
    hits = model.code_count[CODE_HIT] - hits;
    firsts = model.code_count[CODE_FIRST] - firsts;
    left = model.egress_total - left;
    release_parked();
    stim.pipe_set_span = 0;
    $display("replacement: in-order traffic, at most two datagrams in flight in a set: %0d datagrams",
             stim.datagram_count - datagrams);
    $display("replacement: %0d non-first fragments, %0d of them not HIT", left - firsts, left - firsts - hits);
    $display("replacement: %0d datagrams given up in flight, %0d of them past a way unused since they began",
             given_up, given_up_unused);
    $display("FIGURE given_up_past_unused_way %0d", given_up_unused);
    if (given_up_unused != 0)
      model.fail_verdict($sformatf("replacement: %0d datagrams given up past a way unused since they began",
                                   given_up_unused));
  endtask

  // uniform keys at 0.7 headers a cycle on each pipe, half the datagrams with the first fragment last
  task automatic replacement_steady();
    longint start_cycle;
    real rate;
    real no_way_percent;
    real offered;
    int unsigned lost;
    int unsigned fallbacks;
    int budget;
    replacement_mix(1);
    fallbacks = stim.fallback_count;
    // Keys are placed without regard to ways or park slots, so that they stay uniform. The park store has ample room
    // at this rate, and the placement must not depend on a model that a faulty design has led astray.
    stim.parking_needs_way = 0;
    budget = stim.park_budget;
    stim.park_budget = 1 << 20;
    stim.clear_early();
    generate_all(1);
    cycles(10000);
    stim.count_early = 1;
    window_accepts = 0;
    stim.paced_due = 0;
    stim.paced_lost = 0;
    start_cycle = cycle;
    cycles(20000);
    offered = real'(stim.paced_due) / real'(4 * (cycle - start_cycle));
    rate = real'(window_accepts) / real'(4 * (cycle - start_cycle));
    lost = stim.paced_lost;
    stim.count_early = 0;
    generate_all(0);
    drain(20000);
    release_parked();
    stim.parking_needs_way = 1;
    stim.park_budget = budget;
    no_way_percent = stim.early_total == 0 ? 100.0 : 100.0 * real'(stim.early_no_way) / real'(stim.early_total);
    $display("replacement: steady traffic, mix:%s", stim.mix());
    $display("replacement: %0.3f headers a cycle offered on each pipe, %0.3f accepted, %0d held back past 16 due",
             offered, rate, lost);
    $display("replacement: %0d fragments arrived before their first fragment: %0d parked, %0d DROP_NO_WAY,",
             stim.early_total, stim.early_parked, stim.early_no_way);
    $display("replacement: %0d DROP_PARK_FULL, %0d other", stim.early_park_full, stim.early_other);
    $display("FIGURE early_no_way_percent %0.2f", no_way_percent);
    if (stim.early_total == 0) model.fail_verdict("replacement: no fragment arrived before its first fragment");
    else if (no_way_percent > 5.0)
      model.fail_verdict($sformatf("replacement: %0.2f%% of the early fragments got DROP_NO_WAY, above 5%%",
                                   no_way_percent));
    $display("replacement: %0d datagrams sent in order for want of a way or park slots",
             stim.fallback_count - fallbacks);
  endtask

  // Sets 100 to 103 and 110 to 113 are left alone by the case files.
  task automatic replacement_checks();
    all_ready();
    record_edges = 1;
    for (int slice = 0; slice < 4; slice++) replacement_recent_case(slice, 100 + slice);
    for (int slice = 0; slice < 4; slice++) replacement_claim_case(slice, 110 + slice);
    record_edges = 0;
    accept_edge.delete();
    leave_edge.delete();
    leave_header.delete();
    replacement_in_order();
    replacement_steady();
    check_slice_registers();
    model.report_codes("replacement");
  endtask

  task automatic test_replacement();
    power_up(2.0 * minimum_reset_ns());
    replacement_checks();
  endtask

  // RANDOM
  task automatic test_random();
    int rounds;
    logic [31:0] data;
    power_up(minimum_reset_ns() * (1.0 + $urandom_range(0, 100) / 100.0));
    all_ready();
    stim.rule_choices.delete();
    for (int i = 0; i <= 12; i++) stim.rule_choices.push_back(i);
    for (int i = 0; i < SHAPES; i++) stim.weight[i] = $urandom_range(0, 4);
    stim.weight[SHAPE_IN_ORDER_3] += 1;
    stim.active_limit = $urandom_range(1, 6);
    $display("random: mix:%s, %0d datagrams interleaved per pipe", stim.mix(), stim.active_limit);
    generate_all(1);
    rounds = 12;
    for (int round = 0; round < rounds; round++) begin
      for (int p = 0; p < 4; p++) begin
        ready_percent[p] = $urandom_range(20, 100);
        if ($urandom_range(0, 3) == 0) hold_until[p] = cycle + $urandom_range(10, 400);
      end
      stim.slice_only = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 3) : -1;
      cycles(600);
      if (round == 5) begin
        quiesce_rule(12);
        reg_write(16'h0430, make_rule(1, $urandom_range(0, 8), $urandom_range(0, 8), 22'($urandom())));
        stim.rule_choices.push_back(12);
      end
      reg_read(slice_register(round % 4, 8'h18), data);
      if (data > model.slices[round % 4].drops_due)
        model.fail($sformatf("DROP_COUNT of slice %0d read %0d, above the %0d drops decided", round % 4, data,
                             model.slices[round % 4].drops_due));
    end
    generate_all(0);
    all_ready();
    drain(20000);
    check_slice_registers();
    model.report_codes("random");
    $display("random datagrams:%s", stim.counts());
  endtask
