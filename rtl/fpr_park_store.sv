// Park store with its descriptor macro, occupancy bitmap and park-write buffer.
module fpr_park_store (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        park_valid,
    input  logic [56:0] park_descriptor,
    output logic        free_valid,
    output logic [7:0]  free_slot,
    input  logic        drain_read,
    input  logic [7:0]  drain_read_slot,
    input  logic [7:0]  drain_slot,
    input  logic        drain_release,
    output logic [56:0] drain_descriptor,
    output logic [2:0]  buffer_count,
    output logic [8:0]  used
);

  localparam int BUFFER_DEPTH = 6;
  localparam logic [2:0] BUFFER_LAST = 3'(BUFFER_DEPTH - 1);

  // OCCUPANCY
  logic [255:0] occupied;
  logic [255:0] candidate_free;
  logic         candidate_found;
  logic [7:0]   candidate_slot;

  // The registered free slot is masked, so the candidate is the slot to use
  // after this one is taken.
  always_comb begin
    candidate_free = ~occupied;
    if (free_valid)
      candidate_free[free_slot] = 1'b0;
  end

  fpr_park_find_free u_find_free (
      .free (candidate_free),
      .found(candidate_found),
      .slot (candidate_slot)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
      free_valid <= 1'b0;
      free_slot <= '0;
      used <= '0;
    end else begin
      if (park_valid)
        occupied[free_slot] <= 1'b1;
      if (drain_release)
        occupied[drain_slot] <= 1'b0;
      if (park_valid || !free_valid) begin
        free_valid <= candidate_found;
        free_slot <= candidate_slot;
      end
      used <= used + {8'd0, park_valid} - {8'd0, drain_release};
    end
  end

  // PARK-WRITE BUFFER
  logic [BUFFER_DEPTH-1:0] buffer_live;
  logic [7:0]              buffer_slot       [0:BUFFER_DEPTH-1];
  logic [56:0]             buffer_descriptor [0:BUFFER_DEPTH-1];
  logic [7:0]              head_slot;
  logic [56:0]             head_descriptor;
  logic [2:0]              buffer_head;
  logic [2:0]              buffer_tail;
  logic                    buffer_pop;
  logic [BUFFER_DEPTH-1:0] buffer_hit;
  logic [56:0]             buffer_hit_descriptor;

  // A drain owns the port, so parks wait here until it ends.
  assign buffer_pop = buffer_count != 3'd0 && !drain_read;

  // A slot has at most one live entry, since it is reused only after its
  // fragment has been read out and that entry killed.
  always_comb begin
    buffer_hit_descriptor = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      buffer_hit[i] = buffer_live[i] && buffer_slot[i] == drain_slot;
      if (buffer_hit[i])
        buffer_hit_descriptor = buffer_hit_descriptor | buffer_descriptor[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_live <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (drain_release)
        buffer_live <= buffer_live & ~buffer_hit;
      if (buffer_pop) begin
        buffer_live[buffer_head] <= 1'b0;
        buffer_head <= buffer_head == BUFFER_LAST ? '0 : buffer_head + 3'd1;
      end
      if (park_valid) begin
        buffer_live[buffer_tail] <= 1'b1;
        buffer_tail <= buffer_tail == BUFFER_LAST ? '0 : buffer_tail + 3'd1;
      end
      buffer_count <= buffer_count + {2'd0, park_valid} - {2'd0, buffer_pop};
    end
  end

  // Used only under buffer_live, so no reset. The entries are decoded one by one, so that
  // synthesis builds exactly BUFFER_DEPTH of them and no memory rounded up to a power of two.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (park_valid && buffer_tail == 3'(i)) begin
        buffer_slot[i] <= free_slot;
        buffer_descriptor[i] <= park_descriptor;
      end
    end
  end

  always_comb begin
    head_slot = '0;
    head_descriptor = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (buffer_head == 3'(i)) begin
        head_slot = buffer_slot[i];
        head_descriptor = buffer_descriptor[i];
      end
    end
  end

  // PORT
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_read_data;

  assign port_write = buffer_pop && buffer_live[buffer_head];
  assign port_enable = drain_read || port_write;
  assign port_address = drain_read ? drain_read_slot : head_slot;

  fpr_sram_1p256x64 u_sram (
      .clk         (clk),
      .enable      (port_enable),
      .write_enable(port_write),
      .address     (port_address),
      .write_data  ({7'd0, head_descriptor}),
      .read_data   (port_read_data)
  );

  assign drain_descriptor = |buffer_hit ? buffer_hit_descriptor : port_read_data[56:0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] unused_bits;
  assign unused_bits = port_read_data[63:57];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
