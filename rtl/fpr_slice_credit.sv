// Credit check behind req_ready, on the free-running clock.
module fpr_slice_credit #(
    parameter int PUQ_DEPTH = 5
) (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       walk_active,
    input  logic       accept,
    input  logic       sweep_go,
    input  logic       hold_next,
    input  logic       request_valid,
    input  logic       request_sweep,
    input  logic       search_valid,
    input  logic       search_sweep,
    input  logic       compare_valid,
    input  logic       compare_sweep,
    input  logic [4:0] queue_count,
    input  logic       queue_write,
    input  logic [2:0] result_used,
    input  logic       result_transfer,
    input  logic [2:0] buffer_count,
    input  logic [3:0] job_count,
    input  logic       drain_active,
    output logic       req_ready,
    output logic       sweep_ok,
    output logic       drain_room
);

  // Capacities as built in the result, park and drain modules. The result
  // figure includes the output register.
  localparam logic [5:0] QUEUE_DEPTH = 6'(PUQ_DEPTH);
  localparam logic [5:0] RESULT_DEPTH = 6'd7;
  localparam logic [5:0] BUFFER_DEPTH = 6'd6;
  localparam logic [5:0] JOB_DEPTH = 6'd8;

  // IN-FLIGHT WORK
  // Each stage may still push one update, one result and one park. A sweep
  // step may push two jobs, so it counts twice there.
  logic [5:0] updates;
  logic [5:0] lookups;
  logic [5:0] jobs;
  logic [5:0] drain_lookups;

  assign updates = 6'(accept || sweep_go) + 6'(request_valid) + 6'(search_valid) + 6'(compare_valid);
  assign lookups = 6'(accept) + 6'(request_valid && !request_sweep) + 6'(search_valid && !search_sweep)
                 + 6'(compare_valid && !compare_sweep);
  assign jobs = (sweep_go ? 6'd2 : 6'(accept))
              + (request_sweep ? 6'd2 : 6'(request_valid))
              + (search_sweep ? 6'd2 : 6'(search_valid))
              + (compare_sweep ? 6'd2 : 6'(compare_valid));
  assign drain_lookups = 6'(req_ready) + 6'(request_valid && !request_sweep)
                       + 6'(search_valid && !search_sweep) + 6'(compare_valid && !compare_sweep);

  // CREDIT
  logic queue_ok;
  logic result_ok;
  logic buffer_write;
  logic buffer_ok;
  logic job_ok;
  logic credit_next;
  logic sweep_next;

  assign queue_ok = QUEUE_DEPTH + 6'(queue_write) >= 6'(queue_count) + updates + 6'd1;
  assign result_ok = RESULT_DEPTH + 6'(result_transfer) >= 6'(result_used) + 6'(drain_active) + lookups + 6'd1;

  // The park-write buffer is certain to write one entry at this edge when no
  // drain can take the port.
  assign buffer_write = buffer_count != 3'd0 && !drain_active && job_count == 4'd0;
  assign buffer_ok = BUFFER_DEPTH + 6'(buffer_write) >= 6'(buffer_count) + lookups + 6'd1;
  assign job_ok = JOB_DEPTH >= 6'(job_count) + jobs + 6'd2;
  assign credit_next = queue_ok && result_ok && buffer_ok && job_ok && !walk_active;

  // A sweep step makes no result and no park, so a full result buffer or
  // park-write buffer must not delay it and stretch the epoch period.
  assign sweep_next = queue_ok && job_ok && !walk_active;

  // A drain result must leave room for every lookup in flight and for the
  // request that req_ready may let in at this edge.
  assign drain_room = RESULT_DEPTH >= 6'(result_used) + drain_lookups + 6'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
      sweep_ok <= 1'b0;
    end else begin
      req_ready <= credit_next && !hold_next;
      sweep_ok <= sweep_next;
    end
  end

endmodule
