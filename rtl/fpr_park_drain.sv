// Release and drop jobs, and the engine that walks each job's park queue.
module fpr_park_drain (
    input  logic              clk,
    input  logic              reset_n,
    input  logic [1:0]        job_valid,
    input  logic [1:0][115:0] job_data,
    input  logic              room,
    input  logic [56:0]       descriptor,
    output logic [3:0]        job_count,
    output logic              active,
    output logic              drain_read,
    output logic [7:0]        drain_read_slot,
    output logic [7:0]        drain_slot,
    output logic              drain_release,
    output logic [155:0]      result_data
);

  localparam int JOB_DEPTH = 8;

  // JOB QUEUE
  logic [115:0] job_entry [0:JOB_DEPTH-1];
  logic [2:0]   job_head;
  logic [2:0]   job_tail;
  logic         job_start;
  logic [115:0] head_job;

  assign head_job = job_entry[job_head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
    end else begin
      job_head <= job_head + {2'd0, job_start};
      job_tail <= job_tail + {2'd0, job_valid[0]} + {2'd0, job_valid[1]};
      job_count <= job_count + {3'd0, job_valid[0]} + {3'd0, job_valid[1]} - {3'd0, job_start};
    end
  end

  // Entries are read only between tail and head, so they take no reset.
  always_ff @(posedge clk) begin
    if (job_valid[0])
      job_entry[job_tail] <= job_data[0];
    if (job_valid[1])
      job_entry[job_tail + {2'd0, job_valid[0]}] <= job_data[1];
  end

  // ENGINE
  // The engine holds one job. While active is high, the descriptor of
  // drain_slot can be read in this cycle.
  logic [87:0] job_key;
  logic [15:0] job_psid;
  logic [3:0]  job_code;
  logic        last;

  assign last = descriptor[8];
  assign drain_release = active && room;
  assign job_start = job_count != 4'd0 && (!active || (drain_release && last));
  assign drain_read = (active && !(room && last)) || job_start;

  always_comb begin
    if (active && !room)
      drain_read_slot = drain_slot;
    else if (active && !last)
      drain_read_slot = descriptor[7:0];
    else
      drain_read_slot = head_job[115:108];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      active <= 1'b0;
    else
      active <= drain_read;
  end

  // Used only under active, so no reset.
  always_ff @(posedge clk) begin
    drain_slot <= drain_read_slot;
    if (job_start) begin
      job_key <= head_job[87:0];
      job_psid <= head_job[103:88];
      job_code <= head_job[107:104];
    end
  end

  assign result_data = {descriptor[56:9], job_code, job_psid, job_key};

endmodule
