`timescale 1ns/1ps
package fpr_ref_pkg;

  // RESULT CODES
  localparam int CODE_FIRST = 0;
  localparam int CODE_HIT = 1;
  localparam int CODE_RELEASED = 2;
  localparam int CODE_UNFRAGMENTED = 3;
  localparam int CODE_NO_RULE = 4;
  localparam int CODE_DROP_AGED = 5;
  localparam int CODE_DROP_EVICTED = 6;
  localparam int CODE_DROP_PARK_FULL = 7;
  localparam int CODE_DROP_NO_WAY = 8;

  localparam int KIND_FIRST = 0;
  localparam int KIND_NONFIRST = 1;
  localparam int KIND_UNFRAGMENTED = 2;

  localparam int STATE_INVALID = 0;
  localparam int STATE_PENDING = 1;
  localparam int STATE_RESOLVED = 2;

  // AGE OF A WAY AT A DECISION
  localparam int AGE_FREE = 0;     // invalid
  localparam int AGE_FRESH = 1;
  localparam int AGE_STALE = 2;
  localparam int AGE_UNKNOWN = 3;  // the decision window straddles the stale point

  localparam int PARK_SLOTS = 256;
  localparam longint NO_STEP_PERIOD = 64'd1 << 50;

  // HASH
  function automatic logic [15:0] crc16_bits(logic [87:0] value, int bits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(logic [87:0] key);
    return crc16_bits(key, 88);
  endfunction

  function automatic int slice_of(logic [87:0] key);
    logic [15:0] hash;
    hash = crc16(key);
    return int'(hash[15:14]);
  endfunction

  function automatic int set_of(logic [87:0] key);
    logic [15:0] hash;
    hash = crc16(key);
    return int'(hash[7:0]);
  endfunction

  // RULE WORD
  function automatic bit rule_usable(logic [31:0] word);
    int offset;
    int length;
    offset = int'(word[4:1]);
    length = int'(word[9:5]);
    return word[0] && length <= 16 && offset + length <= 16;
  endfunction

  function automatic logic [15:0] rule_psid(logic [31:0] word, logic [15:0] port);
    int offset;
    int length;
    int value;
    offset = int'(word[4:1]);
    length = int'(word[9:5]);
    if (!rule_usable(word) || length == 0) return 16'h0000;
    value = (int'(port) >> (16 - offset - length)) & ((1 << length) - 1);
    return value[15:0];
  endfunction

  function automatic logic [31:0] make_rule(bit valid, int offset, int length, logic [21:0] reserved);
    logic [31:0] word;
    word = {reserved, length[4:0], offset[3:0], valid};
    return word;
  endfunction

  // HEADERS
  function automatic logic [191:0] make_ingress(logic [87:0] key, logic [12:0] offset, bit more, logic [7:0] rule,
                                                logic [15:0] port, logic [31:0] tag, logic [33:0] reserved);
    return {reserved, tag, port, rule, more, offset, key};
  endfunction

  function automatic logic [191:0] make_egress(logic [191:0] ingress, int code, logic [15:0] psid);
    logic [3:0] code_bits;
    code_bits = code[3:0];
    return {34'h0, ingress[157:126], psid, 4'h0, code_bits, ingress[101:0]};
  endfunction

  function automatic int header_kind(logic [191:0] header);
    if (header[100:88] != 13'h0) return KIND_NONFIRST;
    return header[101] ? KIND_FIRST : KIND_UNFRAGMENTED;
  endfunction

  function automatic string code_name(int code);
    case (code)
      CODE_FIRST: return "FIRST";
      CODE_HIT: return "HIT";
      CODE_RELEASED: return "RELEASED";
      CODE_UNFRAGMENTED: return "UNFRAGMENTED";
      CODE_NO_RULE: return "NO_RULE";
      CODE_DROP_AGED: return "DROP_AGED";
      CODE_DROP_EVICTED: return "DROP_EVICTED";
      CODE_DROP_PARK_FULL: return "DROP_PARK_FULL";
      CODE_DROP_NO_WAY: return "DROP_NO_WAY";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint ceil_div(longint value, longint divisor);
    return -floor_div(-value, divisor);
  endfunction

  typedef class fpr_way;

  // ONE ACCEPTED HEADER
  class fpr_fragment;
    int unsigned tag;
    int pipe;
    int slice;
    int set;
    int kind;
    logic [191:0] header;
    longint accepted;
    bit parked;
    bit due;
    bit from_queue;
    int code;
    logic [15:0] psid;
    longint due_order;
    int unsigned first_tag;
    longint deadline;
    bit age_sensitive;
    fpr_way park_way;
    fpr_way written;
  endclass

  // ONE WAY OF A SET
  class fpr_way;
    int state;
    logic [87:0] key;
    logic [15:0] psid;
    bit usable;
    longint written_lo;
    longint written_hi;
    longint used;  // last decision that set the recent-way bit to this entry
    int set;
    int way;
    int unsigned parked[$];
  endclass

  // A LIVE ENTRY REPLACED BY ANOTHER DATAGRAM
  class fpr_replacement;
    int slice;
    int set;
    longint cycle;
    logic [87:0] lost_key;
    int lost_state;
    logic [87:0] kept_key;
    int kept_state;
    longint kept_used;
    logic [87:0] new_key;
  endclass

  class fpr_slice_model;
    int index;
    fpr_way ways[256][2];
    bit recent[256];  // way of each set used most recently
    int parked_count;
    int leaving_count;
    longint due_next;
    int unsigned results_seen;
    int unsigned drops_seen;
    int unsigned parks;
    int unsigned results_due;
    int unsigned drops_due;
    int unsigned sweep_interval;
    int unsigned epoch_passes;
    longint period;
    longint observed_period;
    longint slack;
    bit anchored;
    longint anchor_lo[$];  // window in which the epoch became anchor_epoch
    longint anchor_hi[$];
    longint anchor_epoch[$];
    fpr_way pending[$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < 2; way++) begin
          ways[set][way] = new();
          ways[set][way].state = STATE_INVALID;
          ways[set][way].set = set;
          ways[set][way].way = way;
        end
        recent[set] = 0;
      end
      parked_count = 0;
      leaving_count = 0;
      due_next = 0;
      results_seen = 0;
      drops_seen = 0;
      parks = 0;
      results_due = 0;
      drops_due = 0;
      sweep_interval = 1024;
      epoch_passes = 4;
      period = 256 * 1024 * 4;
      observed_period = period;
      slack = 1024;
      anchored = 0;
      anchor_lo.delete();
      anchor_hi.delete();
      anchor_epoch.delete();
      pending.delete();
    endfunction

    function void anchor(longint lo, longint hi, longint epoch);
      anchored = 1;
      anchor_lo.push_back(lo);
      anchor_hi.push_back(hi);
      anchor_epoch.push_back(epoch);
    endfunction

    // fewest epoch steps certain to have happened by time t, as an absolute epoch
    function longint epoch_min(longint t);
      int last;
      last = -1;
      foreach (anchor_hi[i]) if (anchor_hi[i] <= t) last = i;
      if (last < 0) return anchor_epoch[0] - 1;
      if (last < anchor_hi.size() - 1) return anchor_epoch[last];
      return anchor_epoch[last] + (t - anchor_hi[last] - slack < 0 ? 0 : (t - anchor_hi[last] - slack) / period);
    endfunction

    function longint epoch_max(longint t);
      int last;
      last = -1;
      foreach (anchor_lo[i]) if (anchor_lo[i] <= t) last = i;
      if (last < 0) return anchor_epoch[0] - 1;
      if (last < anchor_lo.size() - 1) return anchor_epoch[last];
      return anchor_epoch[last] + (t - anchor_lo[last] + slack) / period;
    endfunction

    // range of epoch steps from a write window to a later window
    function void steps_between(longint from_lo, longint from_hi, longint to_lo, longint to_hi,
                                output longint fewest, output longint most);
      if (anchored && from_lo >= anchor_lo[0]) begin
        fewest = epoch_min(to_lo) - epoch_max(from_hi);
        most = epoch_max(to_hi) - epoch_min(from_lo);
      end else begin
        fewest = floor_div(to_lo - from_hi - slack, period);
        most = ceil_div(to_hi - from_lo + slack, period);
      end
    endfunction

    function int age_of(fpr_way entry, longint lo, longint hi);
      longint fewest;
      longint most;
      if (entry.state == STATE_INVALID) return AGE_FREE;
      steps_between(entry.written_lo, entry.written_hi, lo, hi, fewest, most);
      if (fewest >= 2) return AGE_STALE;
      if (most <= 1) return AGE_FRESH;
      return AGE_UNKNOWN;
    endfunction
  endclass

  // REFERENCE MODEL OF THE BLOCK
  class fpr_model;
    fpr_slice_model slices[4];
    logic [31:0] rules[256];
    bit rule_busy[256];
    fpr_fragment outstanding[int unsigned];
    fpr_fragment lost[int unsigned];
    longint lost_until;
    int unsigned order[4][4][$];
    longint last_due_order[4][4];
    longint margin;
    longint now;
    int errors;
    int error_limit;
    int latency_limit;
    int latency_max;
    int latency_count;
    bit measure_latency;
    longint accepted_total;
    longint egress_total;
    int unsigned code_count[16];
    bit log_replacements;
    fpr_replacement replacements[$];

    function new();
      for (int s = 0; s < 4; s++) begin
        slices[s] = new();
        slices[s].index = s;
      end
      for (int i = 0; i < 256; i++) begin
        rules[i] = 32'h0;
        rule_busy[i] = 0;
      end
      margin = 64;
      now = 0;
      errors = 0;
      error_limit = 25;
      latency_limit = 0;
      latency_max = 0;
      latency_count = 0;
      measure_latency = 0;
      accepted_total = 0;
      egress_total = 0;
      lost_until = -1;
      log_replacements = 0;
      for (int c = 0; c < 16; c++) code_count[c] = 0;
      clear_order();
    endfunction

    function void clear_order();
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          order[p][s].delete();
          last_due_order[p][s] = -1;
        end
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL cycle %0d: %s", now, message);
      if (errors == error_limit) $display("BENCH FAIL further errors are counted only");
    endfunction

    // a test's verdict, printed whatever the error count
    function void fail_verdict(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", now, message);
    endfunction

    // the bench built traffic whose outcome the specification leaves open
    function void ambiguous(string message);
      fail({"stimulus outcome is order or time dependent: ", message});
    endfunction

    // RESETS
    function void core_reset(longint cycle);
      foreach (outstanding[tag]) lost[tag] = outstanding[tag];
      outstanding.delete();
      lost_until = cycle + 4;
      clear_order();
      for (int s = 0; s < 4; s++) slices[s].clear();
      for (int i = 0; i < 256; i++) begin
        rules[i] = 32'h0;
        rule_busy[i] = 0;
      end
    endfunction

    function void core_release(longint cycle);
      for (int s = 0; s < 4; s++) slices[s].anchor(cycle, cycle, 0);
    endfunction

    // REGISTER EFFECTS
    function void rule_write_begin(int index);
      rule_busy[index] = 1;
    endfunction

    function void rule_write_end(int index, logic [31:0] word);
      rules[index] = word;
      rule_busy[index] = 0;
    endfunction

    // a new sweep interval or pass count leaves the epoch phase unknown
    function void slice_config(int slice, int unsigned interval, int unsigned passes);
      fpr_slice_model s;
      s = slices[slice];
      s.sweep_interval = interval;
      s.epoch_passes = passes;
      s.period = longint'(256) * interval * passes;
      s.observed_period = s.period;
      s.slack = 4 * longint'(interval) + 256;
      s.anchored = 0;
      s.anchor_lo.delete();
      s.anchor_hi.delete();
      s.anchor_epoch.delete();
    endfunction

    // An epoch step seen on the register port within [lo, hi]. The model follows the observed steps, so that a
    // period that differs from the specification's is reported once, by the test, and not again by every lookup.
    function void epoch_seen(int slice, longint lo, longint hi, longint epoch);
      fpr_slice_model s;
      longint last;
      longint difference;
      s = slices[slice];
      last = s.anchor_lo.size() - 1;
      if (s.anchored && last >= 0 && epoch == s.anchor_epoch[last] + 1)
        s.observed_period = (lo + hi) / 2 - (s.anchor_lo[last] + s.anchor_hi[last]) / 2;
      difference = s.observed_period > s.period ? s.observed_period - s.period : s.period - s.observed_period;
      s.slack = 2 * longint'(s.sweep_interval) + 64 + difference;
      s.anchor(lo, hi, epoch);
    endfunction

    // the test has made sure that no epoch step can fall within the rest of the run
    function void assume_no_step(int slice, longint cycle, longint epoch);
      fpr_slice_model s;
      s = slices[slice];
      s.anchored = 0;
      s.anchor_lo.delete();
      s.anchor_hi.delete();
      s.anchor_epoch.delete();
      s.anchor(cycle, cycle, epoch);
      s.period = NO_STEP_PERIOD;
      s.slack = 0;
    endfunction

    function bit epoch_known(int slice, longint lo, longint hi, output int value);
      fpr_slice_model s;
      longint first;
      longint last;
      s = slices[slice];
      value = 0;
      if (!s.anchored) return 0;
      first = s.epoch_min(lo);
      last = s.epoch_max(hi);
      value = int'(first % 16);
      return first == last;
    endfunction

    // ACCEPTANCE
    function void accept(int pipe, logic [191:0] header, longint cycle);
      fpr_fragment fragment;
      logic [87:0] key;
      now = cycle;
      fragment = new();
      fragment.tag = header[157:126];
      if (outstanding.exists(fragment.tag)) begin
        fail($sformatf("bench reused context %08x while it is outstanding", fragment.tag));
        return;
      end
      key = header[87:0];
      fragment.pipe = pipe;
      fragment.header = header;
      fragment.accepted = cycle;
      fragment.slice = slice_of(key);
      fragment.set = set_of(key);
      fragment.kind = header_kind(header);
      fragment.first_tag = 0;
      fragment.deadline = 0;
      fragment.park_way = null;
      fragment.written = null;
      outstanding[fragment.tag] = fragment;
      accepted_total++;
      decide(fragment);
    endfunction

    function void result_now(fpr_fragment fragment, int code, logic [15:0] psid);
      fpr_slice_model s;
      s = slices[fragment.slice];
      fragment.due = 1;
      fragment.parked = 0;
      fragment.from_queue = 0;
      fragment.code = code;
      fragment.psid = psid;
      order[fragment.pipe][fragment.slice].push_back(fragment.tag);
      s.results_due++;
      if (code >= CODE_DROP_AGED) s.drops_due++;
    endfunction

    function fpr_way write_way(fpr_slice_model s, int set, int way, int state, logic [87:0] key,
                               logic [15:0] psid, bit usable, fpr_fragment writer);
      fpr_way entry;
      entry = new();
      entry.state = state;
      entry.key = key;
      entry.psid = psid;
      entry.usable = usable;
      entry.written_lo = writer.accepted;
      entry.written_hi = writer.accepted + margin;
      entry.used = writer.accepted;
      entry.set = set;
      entry.way = way;
      s.ways[set][way] = entry;
      writer.written = entry;
      if (state == STATE_PENDING) s.pending.push_back(entry);
      return entry;
    endfunction

    function void park(fpr_slice_model s, fpr_way entry, fpr_fragment fragment);
      entry.parked.push_back(fragment.tag);
      fragment.parked = 1;
      fragment.due = 0;
      fragment.park_way = entry;
      s.parked_count++;
      s.parks++;
    endfunction

    // a released or dropped queue; its fragments leave one a cycle
    function void queue_due(fpr_slice_model s, fpr_way entry, int code, logic [15:0] psid,
                            int unsigned first_tag, longint deadline);
      foreach (entry.parked[i]) begin
        fpr_fragment fragment;
        if (!outstanding.exists(entry.parked[i])) begin
          fail($sformatf("model lost parked fragment %08x", entry.parked[i]));
          continue;
        end
        fragment = outstanding[entry.parked[i]];
        fragment.parked = 0;
        fragment.due = 1;
        fragment.from_queue = 1;
        fragment.code = code;
        fragment.psid = psid;
        // an aged queue may have been dropped by the sweeper at a time the model does not know
        fragment.due_order = code == CODE_DROP_AGED ? -1 : s.due_next;
        fragment.first_tag = first_tag;
        fragment.deadline = deadline;
        s.parked_count--;
        s.leaving_count++;
        s.results_due++;
        if (code >= CODE_DROP_AGED) s.drops_due++;
      end
      s.due_next++;
      entry.parked.delete();
      for (int i = s.pending.size() - 1; i >= 0; i--) begin
        if (s.pending[i] == entry) s.pending.delete(i);
      end
    endfunction

    // the sweeper's own drops become due at a time the model does not know
    function void unordered(fpr_way entry);
      foreach (outstanding[tag]) begin
        if (outstanding[tag].park_way == entry && outstanding[tag].from_queue) outstanding[tag].due_order = -1;
      end
    endfunction

    function int park_room(fpr_slice_model s);
      if (s.parked_count + s.leaving_count < PARK_SLOTS) return 1;
      if (s.parked_count >= PARK_SLOTS) return 0;
      return -1;
    endfunction

    function int free_way(int age[2]);
      if (age[0] == AGE_FREE || age[0] == AGE_STALE) return 0;
      if (age[1] == AGE_FREE || age[1] == AGE_STALE) return 1;
      return -1;
    endfunction

    // the least recently used way, taken only when both ways hold live entries of other datagrams
    function int victim_way(fpr_slice_model s, int set);
      return s.recent[set] ? 0 : 1;
    endfunction

    function void use_way(fpr_slice_model s, int set, int way, fpr_fragment fragment);
      s.recent[set] = (way == 1);
      s.ways[set][way].used = fragment.accepted;
    endfunction

    function void replaced(fpr_slice_model s, int set, int way, fpr_fragment fragment);
      fpr_replacement record;
      if (!log_replacements) return;
      record = new();
      record.slice = s.index;
      record.set = set;
      record.cycle = fragment.accepted;
      record.lost_key = s.ways[set][way].key;
      record.lost_state = s.ways[set][way].state;
      record.kept_key = s.ways[set][1 - way].key;
      record.kept_state = s.ways[set][1 - way].state;
      record.kept_used = s.ways[set][1 - way].used;
      record.new_key = fragment.header[87:0];
      replacements.push_back(record);
    endfunction

    function void decide(fpr_fragment fragment);
      fpr_slice_model s;
      logic [31:0] rule;
      logic [7:0] rule_index;
      bit usable;
      logic [15:0] psid;
      logic [87:0] key;
      longint lo;
      longint hi;
      int age[2];
      int live;
      int way;
      int room;
      bit claimed;
      fpr_way entry;
      s = slices[fragment.slice];
      key = fragment.header[87:0];
      rule_index = fragment.header[109:102];
      rule = rules[rule_index];
      usable = rule_usable(rule);
      psid = rule_psid(rule, fragment.header[125:110]);
      lo = fragment.accepted;
      hi = fragment.accepted + margin;
      fragment.age_sensitive = 0;

      if (fragment.kind != KIND_NONFIRST && rule_busy[rule_index])
        ambiguous($sformatf("header %08x uses rule %0d while it is being written", fragment.tag, rule_index));

      if (fragment.kind == KIND_UNFRAGMENTED) begin
        result_now(fragment, usable ? CODE_UNFRAGMENTED : CODE_NO_RULE, usable ? psid : 16'h0);
        return;
      end

      // AGES AND MATCH
      live = -1;
      for (int w = 0; w < 2; w++) begin
        age[w] = s.age_of(s.ways[fragment.set][w], lo, hi);
        if (s.ways[fragment.set][w].state != STATE_INVALID && s.period < NO_STEP_PERIOD &&
            hi - s.ways[fragment.set][w].written_lo > s.period / 2)
          fragment.age_sensitive = 1;
      end
      for (int w = 0; w < 2; w++) begin
        if (s.ways[fragment.set][w].state != STATE_INVALID && s.ways[fragment.set][w].key == key &&
            age[w] == AGE_FRESH)
          live = w;
      end
      if (live < 0 && (age[0] == AGE_UNKNOWN || age[1] == AGE_UNKNOWN)) begin
        ambiguous($sformatf("header %08x: slice %0d set %0d holds an entry near its stale point", fragment.tag,
                            fragment.slice, fragment.set));
        for (int w = 0; w < 2; w++) if (age[w] == AGE_UNKNOWN) age[w] = AGE_FRESH;
      end

      // FIRST FRAGMENT
      if (fragment.kind == KIND_FIRST) begin
        result_now(fragment, usable ? CODE_FIRST : CODE_NO_RULE, usable ? psid : 16'h0);
        if (live >= 0) begin
          entry = s.ways[fragment.set][live];
          if (entry.state == STATE_PENDING)
            queue_due(s, entry, usable ? CODE_RELEASED : CODE_NO_RULE, usable ? psid : 16'h0, fragment.tag, 0);
          void'(write_way(s, fragment.set, live, STATE_RESOLVED, key, usable ? psid : 16'h0, usable, fragment));
          use_way(s, fragment.set, live, fragment);
          return;
        end
        way = free_way(age);
        if (way < 0) begin
          way = victim_way(s, fragment.set);
          replaced(s, fragment.set, way, fragment);
          entry = s.ways[fragment.set][way];
          if (entry.state == STATE_PENDING) queue_due(s, entry, CODE_DROP_EVICTED, 16'h0, 0, 0);
        end else begin
          entry = s.ways[fragment.set][way];
          if (entry.state == STATE_PENDING) queue_due(s, entry, CODE_DROP_AGED, 16'h0, 0, 0);
        end
        void'(write_way(s, fragment.set, way, STATE_RESOLVED, key, usable ? psid : 16'h0, usable, fragment));
        use_way(s, fragment.set, way, fragment);
        return;
      end

      // NON-FIRST FRAGMENT
      if (live >= 0) begin
        entry = s.ways[fragment.set][live];
        use_way(s, fragment.set, live, fragment);
        if (entry.state == STATE_RESOLVED) begin
          result_now(fragment, entry.usable ? CODE_HIT : CODE_NO_RULE, entry.usable ? entry.psid : 16'h0);
          return;
        end
        room = park_room(s);
        if (room < 0) ambiguous($sformatf("header %08x parks while slice %0d park store may be full", fragment.tag,
                                          fragment.slice));
        if (room == 0) result_now(fragment, CODE_DROP_PARK_FULL, 16'h0);
        else park(s, entry, fragment);
        return;
      end

      // no entry: a free way, else the victim if it is resolved
      claimed = 0;
      way = free_way(age);
      if (way < 0) begin
        way = victim_way(s, fragment.set);
        if (s.ways[fragment.set][way].state != STATE_RESOLVED) begin
          result_now(fragment, CODE_DROP_NO_WAY, 16'h0);
          return;
        end
        claimed = 1;
      end
      room = park_room(s);
      if (room < 0) ambiguous($sformatf("header %08x parks while slice %0d park store may be full", fragment.tag,
                                        fragment.slice));
      if (room == 0) begin
        result_now(fragment, CODE_DROP_PARK_FULL, 16'h0);
        return;
      end
      entry = s.ways[fragment.set][way];
      if (claimed) replaced(s, fragment.set, way, fragment);
      else if (entry.state == STATE_PENDING) queue_due(s, entry, CODE_DROP_AGED, 16'h0, 0, 0);
      entry = write_way(s, fragment.set, way, STATE_PENDING, key, 16'h0, 0, fragment);
      use_way(s, fragment.set, way, fragment);
      park(s, entry, fragment);
    endfunction

    // SWEEPER: queues of pending entries that are stale for certain
    function void sweep(longint cycle);
      now = cycle;
      for (int slice = 0; slice < 4; slice++) begin
        fpr_slice_model s;
        s = slices[slice];
        for (int i = s.pending.size() - 1; i >= 0; i--) begin
          fpr_way entry;
          entry = s.pending[i];
          if (s.ways[entry.set][entry.way] != entry) begin
            s.pending.delete(i);
            continue;
          end
          if (s.age_of(entry, cycle, cycle) == AGE_STALE) begin
            queue_due(s, entry, CODE_DROP_AGED, 16'h0, 0, cycle + 256 * longint'(s.sweep_interval) + margin);
            unordered(entry);
            s.ways[entry.set][entry.way] = new();
            s.ways[entry.set][entry.way].state = STATE_INVALID;
            s.ways[entry.set][entry.way].set = entry.set;
            s.ways[entry.set][entry.way].way = entry.way;
          end
        end
      end
      foreach (outstanding[tag]) begin
        if (outstanding[tag].due && outstanding[tag].deadline != 0 && cycle > outstanding[tag].deadline) begin
          fail($sformatf("fragment %08x (slice %0d set %0d) was not dropped by its sweep deadline", tag,
                         outstanding[tag].slice, outstanding[tag].set));
          outstanding[tag].deadline = 0;
        end
      end
    endfunction

    // EGRESS
    function void egress(int pipe, logic [191:0] header, longint cycle);
      int unsigned tag;
      fpr_fragment fragment;
      fpr_slice_model s;
      logic [191:0] expected;
      int code;
      now = cycle;
      tag = header[157:126];
      code = int'(header[105:102]);
      egress_total++;
      code_count[code]++;
      if (!outstanding.exists(tag)) begin
        if (lost.exists(tag) && cycle <= lost_until) begin
          lost.delete(tag);
          return;
        end
        fail($sformatf("egress %0d: header %h was never accepted or has left already", pipe, header));
        return;
      end
      fragment = outstanding[tag];
      s = slices[fragment.slice];

      // a sweep the model had not yet taken as certain
      if (fragment.parked && code == CODE_DROP_AGED && fragment.park_way != null &&
          s.ways[fragment.set][fragment.park_way.way] == fragment.park_way &&
          s.age_of(fragment.park_way, cycle - margin, cycle) != AGE_FRESH) begin
        fpr_way entry;
        entry = fragment.park_way;
        queue_due(s, entry, CODE_DROP_AGED, 16'h0, 0, 0);
        unordered(entry);
        s.ways[entry.set][entry.way] = new();
        s.ways[entry.set][entry.way].state = STATE_INVALID;
        s.ways[entry.set][entry.way].set = entry.set;
        s.ways[entry.set][entry.way].way = entry.way;
      end

      if (!fragment.due) begin
        fail($sformatf("egress %0d: fragment %08x left as %s while it should be parked (slice %0d set %0d)", pipe,
                       tag, code_name(code), fragment.slice, fragment.set));
        outstanding.delete(tag);
        return;
      end
      if (pipe != fragment.pipe)
        fail($sformatf("fragment %08x arrived on pipe %0d and left on pipe %0d", tag, fragment.pipe, pipe));
      expected = make_egress(fragment.header, fragment.code, fragment.psid);
      if (header !== expected) begin
        fail($sformatf("egress %0d: fragment %08x got %s psid %04x, expected %s psid %04x%s", pipe, tag,
                       code_name(code), header[125:110], code_name(fragment.code), fragment.psid,
                       (header[101:0] !== expected[101:0] || header[191:126] !== expected[191:126] ||
                        header[109:106] != 4'h0) ? " (other fields differ)" : ""));
        if (header[101:0] !== expected[101:0] || header[191:126] !== expected[191:126])
          $display("       got      %h\n       expected %h", header, expected);
      end

      // ORDER
      if (!fragment.from_queue) begin
        int position;
        position = -1;
        foreach (order[fragment.pipe][fragment.slice][i]) begin
          if (order[fragment.pipe][fragment.slice][i] == tag) begin
            position = i;
            break;
          end
        end
        if (position > 0)
          fail($sformatf("egress %0d: fragment %08x overtook %0d earlier result(s) of slice %0d", pipe, tag,
                         position, fragment.slice));
        if (position >= 0) order[fragment.pipe][fragment.slice].delete(position);
        if (cycle - fragment.accepted > latency_max && measure_latency) latency_max = int'(cycle - fragment.accepted);
        if (measure_latency) latency_count++;
        if (latency_limit > 0 && cycle - fragment.accepted > latency_limit)
          fail($sformatf("fragment %08x took %0d cycles from ingress to egress", tag, cycle - fragment.accepted));
        if (fragment.age_sensitive && cycle - fragment.accepted > margin)
          fail($sformatf("fragment %08x was decided against an aging entry but took %0d cycles, above %0d", tag,
                         cycle - fragment.accepted, margin));
      end else begin
        if (fragment.due_order >= 0 && fragment.due_order < last_due_order[pipe][fragment.slice])
          fail($sformatf("egress %0d: queue fragment %08x left after a later queue of slice %0d", pipe, tag,
                         fragment.slice));
        else if (fragment.due_order >= 0) last_due_order[pipe][fragment.slice] = fragment.due_order;
        if (fragment.first_tag != 0 && outstanding.exists(fragment.first_tag) &&
            outstanding[fragment.first_tag].pipe == pipe)
          fail($sformatf("egress %0d: released fragment %08x left before its first fragment %08x", pipe, tag,
                         fragment.first_tag));
        s.leaving_count--;
      end
      if (fragment.written != null && cycle < fragment.written.written_hi) fragment.written.written_hi = cycle;
      s.results_seen++;
      if (code >= CODE_DROP_AGED && code <= CODE_DROP_NO_WAY) s.drops_seen++;
      outstanding.delete(tag);
    endfunction

    // QUERIES FOR STIMULUS AND CHECKS
    function int unsigned due_count();
      int unsigned count;
      count = 0;
      foreach (outstanding[tag]) if (outstanding[tag].due) count++;
      return count;
    endfunction

    // A non-first fragment of a new key would find a way now: a free one, or a resolved victim to claim. A way near
    // its stale point gives no answer.
    function bit way_for_new_key(int slice, int set, longint cycle);
      fpr_slice_model s;
      int age[2];
      s = slices[slice];
      for (int w = 0; w < 2; w++) age[w] = s.age_of(s.ways[set][w], cycle, cycle);
      if (age[0] == AGE_UNKNOWN || age[1] == AGE_UNKNOWN) return 0;
      if (age[0] != AGE_FRESH || age[1] != AGE_FRESH) return 1;
      return s.ways[set][victim_way(s, set)].state == STATE_RESOLVED;
    endfunction

    function void report_codes(string label);
      string line;
      line = "";
      for (int c = 0; c <= CODE_DROP_NO_WAY; c++) line = {line, $sformatf(" %s=%0d", code_name(c), code_count[c])};
      $display("%s results:%s", label, line);
    endfunction
  endclass

endpackage
