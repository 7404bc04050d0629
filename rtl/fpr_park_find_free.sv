// Lowest free park slot from the occupancy bitmap, as a balanced tree.
module fpr_park_find_free (
    input  logic [255:0] free,
    output logic         found,
    output logic [7:0]   slot
);

  // Level n holds 256 >> n nodes, each with a found flag and its slot's low n bits.
  for (genvar level = 0; level <= 8; level++) begin : g_level
    logic [(256 >> level)-1:0]      node_found;
    logic [(256 >> level)*8-1:0]    node_slot;

    if (level == 0) begin : g_leaf
      assign node_found = free;
      assign node_slot = '0;
    end else begin : g_node
      for (genvar node = 0; node < (256 >> level); node++) begin : g_pair
        logic       low_found;
        logic [7:0] low_slot;
        logic [7:0] high_slot;

        assign low_found = g_level[level-1].node_found[2*node];
        assign low_slot = g_level[level-1].node_slot[16*node+:8];
        assign high_slot = g_level[level-1].node_slot[16*node+8+:8] | (8'd1 << (level - 1));
        assign node_found[node] = low_found || g_level[level-1].node_found[2*node+1];
        assign node_slot[8*node+:8] = low_found ? low_slot : high_slot;
      end
    end
  end

  assign found = g_level[8].node_found[0];
  assign slot = g_level[8].node_slot[7:0];

endmodule
