`timescale 1ns/1ps
package fpr_stim_pkg;
  import fpr_ref_pkg::*;

  class fpr_offer;
    logic [191:0] header;
    longint at;
  endclass

  class fpr_datagram;
    int pipe;
    logic [87:0] key;
    int slice;
    int set;
    int shape;
    logic [191:0] headers[$];
    int remaining;
    int total;
    int accepted;
    longint began;
  endclass

  // DATAGRAM SHAPES
  localparam int SHAPE_IN_ORDER_2 = 0;
  localparam int SHAPE_IN_ORDER_3 = 1;
  localparam int SHAPE_IN_ORDER_4 = 2;
  localparam int SHAPE_REVERSED_4 = 3;  // first fragment last
  localparam int SHAPE_MIDDLE_3 = 4;    // non-first, first, non-first
  localparam int SHAPE_UNFRAGMENTED = 5;
  localparam int SHAPE_REVERSED_2 = 6;
  localparam int SHAPE_REVERSED_3 = 7;
  localparam int SHAPES = 8;

  function automatic string shape_name(int shape);
    case (shape)
      SHAPE_IN_ORDER_2: return "2 fragments in order";
      SHAPE_IN_ORDER_3: return "3 fragments in order";
      SHAPE_IN_ORDER_4: return "4 fragments in order";
      SHAPE_REVERSED_4: return "4 fragments, last to first";
      SHAPE_MIDDLE_3: return "3 fragments, first in the middle";
      SHAPE_REVERSED_2: return "2 fragments, last to first";
      SHAPE_REVERSED_3: return "3 fragments, last to first";
      default: return "unfragmented";
    endcase
  endfunction

  class fpr_stim;
    fpr_model model;
    int unsigned next_tag;
    fpr_offer offers[4][$];
    fpr_datagram active[4][$];
    fpr_datagram owner[int unsigned];
    fpr_datagram by_key[logic [87:0]];
    int set_users[1024];
    int set_pipe[1024];
    bit generate_on[4];
    bit finishing[4];  // offer what active datagrams still hold, start no new ones

    // settings of a run
    int weight[SHAPES];
    int active_limit;
    int slice_only;
    int in_order_set_lo;
    int in_order_set_hi;
    int parking_set_lo;
    int parking_set_hi;
    int pipe_set_span;  // when not 0, pipe p draws its keys from sets p * span to p * span + span - 1
    int set_limit;      // live datagrams in one set, all from one pipe
    int offer_percent;
    int offer_credit[4];  // headers due on a paced pipe and not yet offered
    longint offer_cycle[4];
    int unsigned paced_due;
    int unsigned paced_lost;
    int rule_choices[$];
    int park_budget;
    bit parking_needs_way;  // place datagrams that park only where their early fragments will find a way
    logic [87:0] key_pool[$];
    bit use_pool;
    int pool_next;

    // statistics
    int unsigned shape_count[SHAPES];
    int unsigned fallback_count;
    int unsigned datagram_count;

    // fragments that arrive before their first fragment, by result
    bit count_early;
    bit early[int unsigned];
    int unsigned early_total;
    int unsigned early_parked;
    int unsigned early_no_way;
    int unsigned early_park_full;
    int unsigned early_other;

    function new(fpr_model model_handle);
      model = model_handle;
      next_tag = 1;
      reset();
      for (int i = 0; i < SHAPES; i++) begin
        weight[i] = 0;
        shape_count[i] = 0;
      end
      weight[SHAPE_IN_ORDER_3] = 1;
      active_limit = 4;
      slice_only = -1;
      in_order_set_lo = 0;
      in_order_set_hi = 255;
      parking_set_lo = 0;
      parking_set_hi = 255;
      pipe_set_span = 0;
      set_limit = 1;
      offer_percent = 100;
      park_budget = 160;
      parking_needs_way = 1;
      use_pool = 0;
      pool_next = 0;
      fallback_count = 0;
      datagram_count = 0;
      clear_early();
      rule_choices.delete();
      rule_choices.push_back(1);
    endfunction

    function void reset();
      for (int p = 0; p < 4; p++) begin
        offers[p].delete();
        active[p].delete();
        generate_on[p] = 0;
        finishing[p] = 0;
        offer_credit[p] = 0;
        offer_cycle[p] = -1;
      end
      owner.delete();
      by_key.delete();
      for (int i = 0; i < 1024; i++) begin
        set_users[i] = 0;
        set_pipe[i] = -1;
      end
    endfunction

    function void clear_early();
      count_early = 0;
      early.delete();
      early_total = 0;
      early_parked = 0;
      early_no_way = 0;
      early_park_full = 0;
      early_other = 0;
    endfunction

    function int unsigned take_tag();
      int unsigned tag;
      tag = next_tag;
      next_tag++;
      return tag;
    endfunction

    // KEYS
    // a random key whose hash selects the given slice (any when negative) and a set in [set_lo, set_hi]
    function logic [87:0] key_for(int slice, int set_lo, int set_hi);
      logic [87:0] key;
      logic [15:0] hash;
      int start;
      key = {$urandom(), $urandom(), $urandom()};
      if (slice < 0 && set_lo == 0 && set_hi == 255) return key;
      start = $urandom_range(0, 65535);
      for (int i = 0; i < 65536; i++) begin
        logic [15:0] id;
        id = 16'(start + i);
        key[23:8] = id;
        hash = crc16(key);
        if ((slice < 0 || int'(hash[15:14]) == slice) && int'(hash[7:0]) >= set_lo && int'(hash[7:0]) <= set_hi)
          return key;
      end
      $display("BENCH FAIL no key found for slice %0d sets %0d..%0d", slice, set_lo, set_hi);
      return key;
    endfunction

    // HEADERS
    function logic [191:0] fragment(logic [87:0] key, int offset, bit more, int rule, logic [15:0] port);
      logic [191:0] header;
      logic [33:0] reserved;
      reserved = {$urandom(), $urandom()};
      header = make_ingress(key, offset[12:0], more, rule[7:0], port, take_tag(), reserved);
      return header;
    endfunction

    function logic [191:0] first(logic [87:0] key, int rule, logic [15:0] port);
      return fragment(key, 0, 1, rule, port);
    endfunction

    // a non-first fragment carries a random rule index and port, which the block ignores
    function logic [191:0] later(logic [87:0] key, int offset, bit more);
      return fragment(key, offset, more, $urandom_range(0, 255), 16'($urandom()));
    endfunction

    function logic [191:0] whole(logic [87:0] key, int rule, logic [15:0] port);
      return fragment(key, 0, 0, rule, port);
    endfunction

    function int pick_rule();
      return rule_choices[$urandom_range(0, rule_choices.size() - 1)];
    endfunction

    // OFFERS
    function void offer(int pipe, logic [191:0] header, longint at);
      fpr_offer item;
      item = new();
      item.header = header;
      item.at = at;
      offers[pipe].push_back(item);
    endfunction

    function bit offers_empty();
      for (int p = 0; p < 4; p++) if (offers[p].size() != 0) return 0;
      return 1;
    endfunction

    function bit finished();
      for (int p = 0; p < 4; p++) if (active[p].size() != 0 || offers[p].size() != 0) return 0;
      return 1;
    endfunction

    // DATAGRAMS
    function int pick_shape();
      int total;
      int draw;
      total = 0;
      for (int i = 0; i < SHAPES; i++) total += weight[i];
      draw = $urandom_range(0, total - 1);
      for (int i = 0; i < SHAPES; i++) begin
        if (draw < weight[i]) return i;
        draw -= weight[i];
      end
      return SHAPE_IN_ORDER_3;
    endfunction

    function int parks_of(int shape);
      if (shape == SHAPE_REVERSED_4) return 3;
      if (shape == SHAPE_REVERSED_3) return 2;
      if (shape == SHAPE_REVERSED_2) return 1;
      if (shape == SHAPE_MIDDLE_3) return 1;
      return 0;
    endfunction

    function int planned_parks(int slice);
      int count;
      count = model.slices[slice].parked_count + model.slices[slice].leaving_count;
      for (int p = 0; p < 4; p++) begin
        foreach (active[p][i]) if (active[p][i].slice == slice) count += parks_of(active[p][i].shape);
      end
      return count;
    endfunction

    // keys of the pool in turn, so each entry is refreshed well within an epoch period
    function logic [87:0] pool_key();
      logic [87:0] key;
      key = key_pool[pool_next % key_pool.size()];
      pool_next++;
      return key;
    endfunction

    // Live datagrams of one set all come from one pipe, so the outcome never depends on the order of pipes within a
    // slice.
    function bit set_open(int slot, int pipe);
      if (set_users[slot] == 0) return 1;
      return set_users[slot] < set_limit && set_pipe[slot] == pipe;
    endfunction

    function logic [87:0] draw_key(int pipe, bit parking);
      if (use_pool) return pool_key();
      if (pipe_set_span > 0) return key_for(slice_only, pipe * pipe_set_span, pipe * pipe_set_span + pipe_set_span - 1);
      if (parking) return key_for(slice_only, parking_set_lo, parking_set_hi);
      return key_for(slice_only, in_order_set_lo, in_order_set_hi);
    endfunction

    function fpr_datagram new_datagram(int pipe, longint cycle);
      fpr_datagram datagram;
      int shape;
      int parks;
      int slot;
      int rule;
      logic [15:0] port;
      bit placed;
      datagram = new();
      datagram.pipe = pipe;
      shape = pick_shape();
      parks = parks_of(shape);
      placed = 0;
      for (int attempt = 0; attempt < 64 && !placed; attempt++) begin
        datagram.key = draw_key(pipe, parks > 0);
        datagram.slice = slice_of(datagram.key);
        datagram.set = set_of(datagram.key);
        slot = datagram.slice * 256 + datagram.set;
        if (!set_open(slot, pipe)) continue;
        if (parks > 0 && !use_pool) begin
          if (parking_needs_way && !model.way_for_new_key(datagram.slice, datagram.set, cycle)) continue;
          if (planned_parks(datagram.slice) + parks > park_budget) continue;
        end
        placed = 1;
      end
      if (!placed) begin
        if (parks > 0) begin
          fallback_count++;
          shape = SHAPE_IN_ORDER_3;
          parks = 0;
        end
        do begin
          datagram.key = draw_key(pipe, 0);
          datagram.slice = slice_of(datagram.key);
          datagram.set = set_of(datagram.key);
          slot = datagram.slice * 256 + datagram.set;
        end while (!set_open(slot, pipe));
      end
      datagram.shape = shape;
      rule = pick_rule();
      port = 16'($urandom());
      case (shape)
        SHAPE_IN_ORDER_2: begin
          datagram.headers.push_back(first(datagram.key, rule, port));
          datagram.headers.push_back(later(datagram.key, 185, 0));
        end
        SHAPE_IN_ORDER_3: begin
          datagram.headers.push_back(first(datagram.key, rule, port));
          datagram.headers.push_back(later(datagram.key, 185, 1));
          datagram.headers.push_back(later(datagram.key, 370, 0));
        end
        SHAPE_IN_ORDER_4: begin
          datagram.headers.push_back(first(datagram.key, rule, port));
          datagram.headers.push_back(later(datagram.key, 185, 1));
          datagram.headers.push_back(later(datagram.key, 370, 1));
          datagram.headers.push_back(later(datagram.key, 555, 0));
        end
        SHAPE_REVERSED_4: begin
          datagram.headers.push_back(later(datagram.key, 555, 0));
          datagram.headers.push_back(later(datagram.key, 370, 1));
          datagram.headers.push_back(later(datagram.key, 185, 1));
          datagram.headers.push_back(first(datagram.key, rule, port));
        end
        SHAPE_MIDDLE_3: begin
          datagram.headers.push_back(later(datagram.key, 185, 1));
          datagram.headers.push_back(first(datagram.key, rule, port));
          datagram.headers.push_back(later(datagram.key, 370, 0));
        end
        SHAPE_REVERSED_2: begin
          datagram.headers.push_back(later(datagram.key, 185, 0));
          datagram.headers.push_back(first(datagram.key, rule, port));
        end
        SHAPE_REVERSED_3: begin
          datagram.headers.push_back(later(datagram.key, 370, 0));
          datagram.headers.push_back(later(datagram.key, 185, 1));
          datagram.headers.push_back(first(datagram.key, rule, port));
        end
        default: datagram.headers.push_back(whole(datagram.key, rule, port));
      endcase
      datagram.remaining = datagram.headers.size();
      datagram.total = datagram.headers.size();
      datagram.accepted = 0;
      datagram.began = -1;
      foreach (datagram.headers[i]) owner[datagram.headers[i][157:126]] = datagram;
      by_key[datagram.key] = datagram;
      if (count_early) begin
        foreach (datagram.headers[i]) begin
          if (header_kind(datagram.headers[i]) != KIND_NONFIRST) break;
          early[datagram.headers[i][157:126]] = 1;
        end
      end
      if (shape != SHAPE_UNFRAGMENTED) begin
        set_users[slot]++;
        set_pipe[slot] = pipe;
      end
      shape_count[shape]++;
      datagram_count++;
      return datagram;
    endfunction

    // A header becomes due in each cycle with the chance offer_percent. Due headers that back-pressure held up are
    // offered in later cycles, so the offered rate does not fall with the accepted one.
    function bit paced_offer(int pipe, longint cycle);
      if (offer_cycle[pipe] < 0) offer_cycle[pipe] = cycle - 1;
      for (longint c = offer_cycle[pipe]; c < cycle; c++) begin
        if ($urandom_range(0, 99) >= offer_percent) continue;
        paced_due++;
        if (offer_credit[pipe] < 16) offer_credit[pipe]++;
        else paced_lost++;
      end
      offer_cycle[pipe] = cycle;
      if (offer_credit[pipe] == 0) return 0;
      offer_credit[pipe]--;
      return 1;
    endfunction

    // keep one header ready on a generating pipe
    function void fill(int pipe, longint cycle);
      fpr_datagram datagram;
      int pick;
      if (offers[pipe].size() != 0) return;
      if (!generate_on[pipe] && !(finishing[pipe] && active[pipe].size() != 0)) return;
      if (generate_on[pipe] && offer_percent < 100 && !paced_offer(pipe, cycle)) return;
      if (generate_on[pipe] && active[pipe].size() < active_limit) active[pipe].push_back(new_datagram(pipe, cycle));
      pick = $urandom_range(0, active[pipe].size() - 1);
      datagram = active[pipe][pick];
      offer(pipe, datagram.headers.pop_front(), 0);
      if (datagram.headers.size() == 0) active[pipe].delete(pick);
    endfunction

    // a header still to be offered that reads the given rule
    function bit rule_pending(int rule);
      for (int p = 0; p < 4; p++) begin
        foreach (offers[p][i])
          if (header_kind(offers[p][i].header) != KIND_NONFIRST && int'(offers[p][i].header[109:102]) == rule)
            return 1;
        foreach (active[p][i]) begin
          foreach (active[p][i].headers[j])
            if (header_kind(active[p][i].headers[j]) != KIND_NONFIRST &&
                int'(active[p][i].headers[j][109:102]) == rule)
              return 1;
        end
      end
      return 0;
    endfunction

    function void drop_rule(int rule);
      for (int i = rule_choices.size() - 1; i >= 0; i--) if (rule_choices[i] == rule) rule_choices.delete(i);
    endfunction

    function void accepted(int unsigned tag, longint cycle);
      fpr_datagram datagram;
      if (!owner.exists(tag)) return;
      datagram = owner[tag];
      if (datagram.accepted == 0) datagram.began = cycle;
      datagram.accepted++;
    endfunction

    // a datagram of this key has begun and still has fragments to come
    function bit in_flight(logic [87:0] key, output longint began);
      began = -1;
      if (!by_key.exists(key)) return 0;
      began = by_key[key].began;
      return by_key[key].accepted > 0 && by_key[key].accepted < by_key[key].total;
    endfunction

    function void retired(int unsigned tag, int code);
      fpr_datagram datagram;
      if (early.exists(tag)) begin
        early.delete(tag);
        early_total++;
        case (code)
          CODE_DROP_NO_WAY: early_no_way++;
          CODE_DROP_PARK_FULL: early_park_full++;
          CODE_RELEASED, CODE_NO_RULE, CODE_DROP_AGED, CODE_DROP_EVICTED: early_parked++;
          default: early_other++;
        endcase
      end
      if (!owner.exists(tag)) return;
      datagram = owner[tag];
      owner.delete(tag);
      datagram.remaining--;
      if (datagram.remaining == 0) begin
        if (by_key.exists(datagram.key) && by_key[datagram.key] == datagram) by_key.delete(datagram.key);
        if (datagram.shape != SHAPE_UNFRAGMENTED) set_users[datagram.slice * 256 + datagram.set]--;
      end
    endfunction

    function string mix();
      string line;
      int total;
      total = 0;
      for (int i = 0; i < SHAPES; i++) total += weight[i];
      line = "";
      for (int i = 0; i < SHAPES; i++) begin
        if (weight[i] != 0) line = {line, $sformatf(" %0d/%0d %s;", weight[i], total, shape_name(i))};
      end
      return line;
    endfunction

    function string counts();
      string line;
      line = "";
      for (int i = 0; i < SHAPES; i++) begin
        if (shape_count[i] != 0) line = {line, $sformatf(" %s %0d;", shape_name(i), shape_count[i])};
      end
      if (fallback_count != 0) line = {line, $sformatf(" parking shape replaced for want of a free way %0d;",
                                                       fallback_count)};
      return line;
    endfunction
  endclass

endpackage
