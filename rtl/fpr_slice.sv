// Fragment table slice with its park store, sweeper and register bank.
module fpr_slice #(
    parameter int PUQ_DEPTH = 5
) (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,          // chains are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [162:0] req_data,
    output logic         res_valid,
    input  logic         res_ready,
    output logic [155:0] res_data,
    input  logic         csr_req,
    input  logic         csr_we,
    input  logic [7:0]   csr_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  csr_wdata,        // no register is wider than 16 bits
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         csr_ack,
    output logic [31:0]  csr_rdata,
    output logic         csr_ready
);

  assign scan_out = 4'd0;

  logic              accept;
  logic              sweep_go;
  logic [7:0]        sweep_set;
  logic [3:0]        epoch;
  logic              hold_next;
  logic              sweep_ok;
  logic              drain_room;
  logic              walk_active;
  logic              request_valid;
  logic              request_sweep;
  logic [7:0]        request_set;
  logic              search_valid;
  logic              search_sweep;
  logic              search_bank;
  logic [7:0]        search_set;
  logic              compare_valid;
  logic              compare_sweep;
  logic [162:0]      compare_data;
  logic [1:0][118:0] compare_entry;
  logic [1:0]        compare_key_match;
  logic [1:0]        compare_same_key;
  logic [1:0]        compare_same_set;
  logic [1:0]        queue_hit;
  logic [1:0][118:0] queue_entry;
  logic [1:0][118:0] table_entry;
  logic              queue_write;
  logic [7:0]        queue_write_set;
  logic [1:0]        queue_write_mask;
  logic [118:0]      queue_write_entry;
  logic [4:0]        queue_count;
  logic              lookup_result_valid;
  logic [155:0]      lookup_result_data;
  logic              update_valid;
  logic [7:0]        update_set;
  logic [1:0]        update_mask;
  logic [118:0]      update_entry;
  logic [1:0]        job_valid;
  logic [1:0][115:0] job_data;
  logic              park_valid;
  logic [56:0]       park_descriptor;
  logic              free_valid;
  logic [7:0]        free_slot;
  logic              drain_read;
  logic [7:0]        drain_read_slot;
  logic [7:0]        drain_slot;
  logic              drain_release;
  logic [56:0]       drain_descriptor;
  logic [155:0]      drain_result_data;
  logic [2:0]        buffer_count;
  logic [8:0]        park_used;
  logic [3:0]        job_count;
  logic              drain_active;
  logic [2:0]        result_used;
  logic              csr_busy;
  logic [15:0]       sweep_interval;
  logic [7:0]        epoch_passes;

  // RESET
  // The reset register itself is the reset source, so it takes no reset.
  logic reset_register_n;
  logic reset_n;

  always_ff @(posedge clk_core)
    reset_register_n <= rst_n;

  assign reset_n = test_mode ? rst_n : reset_register_n;

  // ROOT CLOCK GATE
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = req_valid
                    || request_valid
                    || search_valid
                    || compare_valid
                    || result_used != 3'd0
                    || queue_count != 5'd0
                    || buffer_count != 3'd0
                    || job_count != 4'd0
                    || drain_active
                    || csr_req
                    || csr_busy
                    || !reset_n
                    || walk_active
                    || sweep_go;

  fpr_clock_gate u_root_gate (
      .clk        (clk_core),
      .enable     (gate_enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  // FREE-RUNNING CONTROL
  logic result_transfer;

  assign accept = req_valid && req_ready;
  assign result_transfer = res_valid && res_ready;

  fpr_slice_sweep u_sweep (
      .clk           (clk_core),
      .reset_n       (reset_n),
      .sweep_ok      (sweep_ok),
      .accept        (accept),
      .sweep_interval(sweep_interval),
      .epoch_passes  (epoch_passes),
      .sweep_go      (sweep_go),
      .sweep_set     (sweep_set),
      .epoch         (epoch),
      .hold_next     (hold_next)
  );

  fpr_slice_credit #(
      .PUQ_DEPTH(PUQ_DEPTH)
  ) u_credit (
      .clk            (clk_core),
      .reset_n        (reset_n),
      .walk_active    (walk_active),
      .accept         (accept),
      .sweep_go       (sweep_go),
      .hold_next      (hold_next),
      .request_valid  (request_valid),
      .request_sweep  (request_sweep),
      .search_valid   (search_valid),
      .search_sweep   (search_sweep),
      .compare_valid  (compare_valid),
      .compare_sweep  (compare_sweep),
      .queue_count    (queue_count),
      .queue_write    (queue_write),
      .result_used    (result_used),
      .result_transfer(result_transfer),
      .buffer_count   (buffer_count),
      .job_count      (job_count),
      .drain_active   (drain_active),
      .req_ready      (req_ready),
      .sweep_ok       (sweep_ok),
      .drain_room     (drain_room)
  );

  // LOOKUP PIPELINE
  fpr_slice_lookup u_lookup (
      .clk              (gated_clk),
      .reset_n          (reset_n),
      .accept           (accept),
      .req_data         (req_data),
      .sweep_go         (sweep_go),
      .sweep_set        (sweep_set),
      .queue_hit        (queue_hit),
      .queue_entry      (queue_entry),
      .table_entry      (table_entry),
      .request_valid    (request_valid),
      .request_sweep    (request_sweep),
      .request_set      (request_set),
      .search_valid     (search_valid),
      .search_sweep     (search_sweep),
      .search_bank      (search_bank),
      .search_set       (search_set),
      .compare_valid    (compare_valid),
      .compare_sweep    (compare_sweep),
      .compare_data     (compare_data),
      .compare_entry    (compare_entry),
      .compare_key_match(compare_key_match),
      .compare_same_key (compare_same_key),
      .compare_same_set (compare_same_set)
  );

  fpr_slice_table u_table (
      .clk        (gated_clk),
      .reset_n    (reset_n),
      .read_valid (request_valid),
      .read_set   (request_set),
      .bank_select(search_bank),
      .way_entry  (table_entry),
      .write_valid(queue_write),
      .write_set  (queue_write_set),
      .write_mask (queue_write_mask),
      .write_entry(queue_write_entry),
      .walk_active(walk_active)
  );

  fpr_slice_puq #(
      .DEPTH(PUQ_DEPTH)
  ) u_puq (
      .clk         (gated_clk),
      .reset_n     (reset_n),
      .push_valid  (update_valid),
      .push_set    (update_set),
      .push_mask   (update_mask),
      .push_entry  (update_entry),
      .write_busy  (walk_active),
      .search_set  (request_set),
      .search_hit  (queue_hit),
      .search_entry(queue_entry),
      .write_valid (queue_write),
      .write_set   (queue_write_set),
      .write_mask  (queue_write_mask),
      .write_entry (queue_write_entry),
      .count       (queue_count)
  );

  fpr_slice_decide u_decide (
      .clk              (gated_clk),
      .reset_n          (reset_n),
      .epoch            (epoch),
      .search_set       (search_set),
      .compare_valid    (compare_valid),
      .compare_sweep    (compare_sweep),
      .compare_data     (compare_data),
      .compare_entry    (compare_entry),
      .compare_key_match(compare_key_match),
      .compare_same_key (compare_same_key),
      .compare_same_set (compare_same_set),
      .free_valid       (free_valid),
      .free_slot        (free_slot),
      .result_valid     (lookup_result_valid),
      .result_data      (lookup_result_data),
      .update_valid     (update_valid),
      .update_set       (update_set),
      .update_mask      (update_mask),
      .update_entry     (update_entry),
      .job_valid        (job_valid),
      .job_data         (job_data),
      .park_valid       (park_valid),
      .park_descriptor  (park_descriptor)
  );

  // PARK STORE AND DRAIN
  fpr_park_store u_park_store (
      .clk             (gated_clk),
      .reset_n         (reset_n),
      .park_valid      (park_valid),
      .park_descriptor (park_descriptor),
      .free_valid      (free_valid),
      .free_slot       (free_slot),
      .drain_read      (drain_read),
      .drain_read_slot (drain_read_slot),
      .drain_slot      (drain_slot),
      .drain_release   (drain_release),
      .drain_descriptor(drain_descriptor),
      .buffer_count    (buffer_count),
      .used            (park_used)
  );

  fpr_park_drain u_drain (
      .clk            (gated_clk),
      .reset_n        (reset_n),
      .job_valid      (job_valid),
      .job_data       (job_data),
      .room           (drain_room),
      .descriptor     (drain_descriptor),
      .job_count      (job_count),
      .active         (drain_active),
      .drain_read     (drain_read),
      .drain_read_slot(drain_read_slot),
      .drain_slot     (drain_slot),
      .drain_release  (drain_release),
      .result_data    (drain_result_data)
  );

  // RESULTS
  fpr_slice_results u_results (
      .clk         (gated_clk),
      .reset_n     (reset_n),
      .lookup_valid(lookup_result_valid),
      .lookup_data (lookup_result_data),
      .drain_valid (drain_release),
      .drain_data  (drain_result_data),
      .res_valid   (res_valid),
      .res_ready   (res_ready),
      .res_data    (res_data),
      .used        (result_used)
  );

  // REGISTERS
  logic result_drop;

  assign result_drop = res_data[107:104] >= 4'd5 && res_data[107:104] <= 4'd8;

  fpr_slice_csr u_csr (
      .clk            (gated_clk),
      .reset_n        (reset_n),
      .csr_req        (csr_req),
      .csr_we         (csr_we),
      .csr_addr       (csr_addr),
      .csr_wdata      (csr_wdata[15:0]),
      .csr_ack        (csr_ack),
      .csr_rdata      (csr_rdata),
      .busy           (csr_busy),
      .epoch          (epoch),
      .park_used      (park_used),
      .result_transfer(result_transfer),
      .result_drop    (result_drop),
      .park_event     (park_valid),
      .sweep_interval (sweep_interval),
      .epoch_passes   (epoch_passes)
  );

  assign csr_ready = !walk_active;

endmodule
