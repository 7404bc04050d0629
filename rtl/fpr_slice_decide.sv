// Decision stage with the hit test, victim choice and the table, park and job updates.
module fpr_slice_decide (
    input  logic              clk,
    input  logic              reset_n,
    input  logic [3:0]        epoch,
    input  logic [7:0]        search_set,
    input  logic              compare_valid,
    input  logic              compare_sweep,
    input  logic [162:0]      compare_data,
    input  logic [1:0][118:0] compare_entry,
    input  logic [1:0]        compare_key_match,
    input  logic [1:0]        compare_same_key,
    input  logic [1:0]        compare_same_set,
    input  logic              free_valid,
    input  logic [7:0]        free_slot,
    output logic              result_valid,
    output logic [155:0]      result_data,
    output logic              update_valid,
    output logic [7:0]        update_set,
    output logic [1:0]        update_mask,
    output logic [118:0]      update_entry,
    output logic [1:0]        job_valid,
    output logic [1:0][115:0] job_data,
    output logic              park_valid,
    output logic [56:0]       park_descriptor
);

  localparam logic [3:0] CODE_FIRST = 4'd0;
  localparam logic [3:0] CODE_HIT = 4'd1;
  localparam logic [3:0] CODE_RELEASED = 4'd2;
  localparam logic [3:0] CODE_UNFRAGMENTED = 4'd3;
  localparam logic [3:0] CODE_NO_RULE = 4'd4;
  localparam logic [3:0] CODE_DROP_AGED = 4'd5;
  localparam logic [3:0] CODE_DROP_EVICTED = 4'd6;
  localparam logic [3:0] CODE_DROP_PARK_FULL = 4'd7;
  localparam logic [3:0] CODE_DROP_NO_WAY = 4'd8;

  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_RESOLVED = 2'd2;

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_NON_FIRST = 2'd1;

  // REQUEST FIELDS
  logic [87:0] key;
  logic [7:0]  set;
  logic [1:0]  kind;
  logic [15:0] psid;
  logic        usable;
  logic [15:0] rule_psid;
  logic [1:0]  pipe;
  logic [12:0] offset;
  logic        more_fragments;
  logic [31:0] context_word;

  assign key = compare_data[87:0];
  assign set = compare_data[95:88];
  assign kind = compare_data[97:96];
  assign psid = compare_data[113:98];
  assign usable = compare_data[114];
  assign pipe = compare_data[116:115];
  assign offset = compare_data[129:117];
  assign more_fragments = compare_data[130];
  assign context_word = compare_data[162:131];
  assign rule_psid = usable ? psid : 16'd0;

  // RECENT UPDATES
  // The two updates decided after this request searched the queue. Index 0 is
  // the newer one.
  logic [1:0]   recent_valid;
  logic [7:0]   recent_set   [0:1];
  logic [1:0]   recent_mask  [0:1];
  logic [118:0] recent_entry [0:1];

  always_ff @(posedge clk) begin
    if (!reset_n)
      recent_valid <= '0;
    else
      recent_valid <= {recent_valid[0], update_valid};
  end

  // Used only under recent_valid, so no reset.
  always_ff @(posedge clk) begin
    recent_set[0] <= update_set;
    recent_mask[0] <= update_mask;
    recent_entry[0] <= update_entry;
    recent_set[1] <= recent_set[0];
    recent_mask[1] <= recent_mask[0];
    recent_entry[1] <= recent_entry[0];
  end

  // WAY VIEW
  logic [1:0][118:0] view_entry;
  logic [1:0]        view_match;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      view_entry[way] = compare_entry[way];
      view_match[way] = compare_key_match[way];
      for (int age = 1; age >= 0; age--) begin
        if (recent_valid[age] && compare_same_set[age] && recent_mask[age][way]) begin
          view_entry[way] = recent_entry[age];
          view_match[way] = compare_same_key[age];
        end
      end
    end
  end

  // WAY STATE
  logic [1:0]       occupied;
  logic [1:0]       stale;
  logic [1:0]       live;
  logic [1:0]       hit;
  logic [1:0]       pending;
  logic [1:0]       resolved;
  logic [1:0][3:0]  entry_age;

  for (genvar way = 0; way < 2; way++) begin : g_way
    logic [1:0] state;

    assign state = view_entry[way][109:108];
    assign entry_age[way] = epoch - view_entry[way][107:104];
    assign occupied[way] = state != 2'd0;
    assign stale[way] = occupied[way] && entry_age[way][3:1] != 3'd0;
    assign live[way] = occupied[way] && !stale[way];
    assign hit[way] = live[way] && view_match[way];
    assign pending[way] = state == STATE_PENDING;
    assign resolved[way] = state == STATE_RESOLVED;
  end

  // LAST USED WAY OF EACH SET
  // A decision writes its set's bit a cycle after it is made, and the bit is read
  // while the request is in the queue-search stage, so the two decisions before
  // this one are not in it yet and are applied here. Index 0 is the newer one.
  logic [255:0] used_way;
  logic         compare_used_way;
  logic [1:0]   recent_use_valid;
  logic [1:0]   recent_use_way;
  logic [7:0]   recent_use_set;
  logic         view_used_way;

  // Used only under compare_valid, so no reset.
  always_ff @(posedge clk)
    compare_used_way <= used_way[search_set];

  always_comb begin
    view_used_way = compare_used_way;
    for (int age = 1; age >= 0; age--)
      if (recent_use_valid[age] && compare_same_set[age])
        view_used_way = recent_use_way[age];
  end

  // WAY CHOICE
  logic hit_any;
  logic hit_way;
  logic free_any;
  logic free_way;
  logic victim_way;
  logic victim_resolved;
  logic target_way;

  assign hit_any = |hit;
  assign hit_way = !hit[0];
  assign free_any = !(&live);
  assign free_way = live[0];
  assign victim_way = !view_used_way;
  assign victim_resolved = resolved[victim_way];
  assign target_way = hit_any ? hit_way : free_any ? free_way : victim_way;

  logic [118:0] target_entry;
  logic         target_pending;

  assign target_entry = view_entry[target_way];
  assign target_pending = pending[target_way];

  // DECISION
  logic [3:0]  result_code;
  logic [15:0] result_psid;
  logic [3:0]  job_code;
  logic [15:0] job_psid;

  always_comb begin
    result_valid = 1'b0;
    result_code = CODE_UNFRAGMENTED;
    result_psid = rule_psid;
    update_valid = 1'b0;
    update_mask = '0;
    update_entry = '0;
    job_valid = '0;
    job_code = CODE_DROP_AGED;
    job_psid = 16'd0;
    park_valid = 1'b0;
    park_descriptor = {context_word, more_fragments, offset, pipe, 1'b1, 8'd0};

    if (compare_valid && compare_sweep) begin
      for (int way = 0; way < 2; way++) begin
        update_mask[way] = stale[way];
        job_valid[way] = stale[way] && pending[way];
      end
      update_valid = |stale;
    end else if (compare_valid && kind == KIND_FIRST) begin
      result_valid = 1'b1;
      result_code = usable ? CODE_FIRST : CODE_NO_RULE;
      update_valid = 1'b1;
      update_mask[target_way] = 1'b1;
      update_entry = {8'd0, usable, STATE_RESOLVED, epoch, rule_psid, key};
      job_valid[0] = target_pending;
      if (hit_any) begin
        job_code = usable ? CODE_RELEASED : CODE_NO_RULE;
        job_psid = rule_psid;
      end else if (!free_any) begin
        job_code = CODE_DROP_EVICTED;
      end
    end else if (compare_valid && kind == KIND_NON_FIRST) begin
      if (hit_any && resolved[hit_way]) begin
        result_valid = 1'b1;
        result_code = target_entry[110] ? CODE_HIT : CODE_NO_RULE;
        result_psid = target_entry[110] ? target_entry[103:88] : 16'd0;
      end else if ((hit_any || free_any || victim_resolved) && !free_valid) begin
        result_valid = 1'b1;
        result_code = CODE_DROP_PARK_FULL;
        result_psid = 16'd0;
      end else if (hit_any) begin
        park_valid = 1'b1;
        park_descriptor[8:0] = {1'b0, target_entry[118:111]};
        update_valid = 1'b1;
        update_mask[target_way] = 1'b1;
        update_entry = {free_slot, target_entry[110:0]};
      end else if (free_any || victim_resolved) begin
        park_valid = 1'b1;
        update_valid = 1'b1;
        update_mask[target_way] = 1'b1;
        update_entry = {free_slot, 1'b0, STATE_PENDING, epoch, 16'd0, key};
        job_valid[0] = target_pending;
      end else begin
        result_valid = 1'b1;
        result_code = CODE_DROP_NO_WAY;
        result_psid = 16'd0;
      end
    end else if (compare_valid) begin
      result_valid = 1'b1;
      result_code = usable ? CODE_UNFRAGMENTED : CODE_NO_RULE;
    end
  end

  // LAST USED WAY UPDATE
  logic use_valid;

  assign use_valid = compare_valid && !compare_sweep
                     && (kind == KIND_FIRST || (kind == KIND_NON_FIRST && (hit_any || park_valid)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used_way <= '0;
      recent_use_valid <= '0;
    end else begin
      if (recent_use_valid[0])
        used_way[recent_use_set] <= recent_use_way[0];
      recent_use_valid <= {recent_use_valid[0], use_valid};
    end
  end

  // Used only under recent_use_valid, so no reset.
  always_ff @(posedge clk) begin
    recent_use_way <= {recent_use_way[0], target_way};
    recent_use_set <= set;
  end

  assign update_set = set;
  assign result_data = {context_word, more_fragments, offset, pipe, result_code, result_psid, key};

  // A sweep job takes its own way's entry, and a lookup job the target way's.
  assign job_data[0] = compare_sweep ? {view_entry[0][118:111], CODE_DROP_AGED, 16'd0, view_entry[0][87:0]}
                                     : {target_entry[118:111], job_code, job_psid, target_entry[87:0]};
  assign job_data[1] = {view_entry[1][118:111], CODE_DROP_AGED, 16'd0, view_entry[1][87:0]};

endmodule
