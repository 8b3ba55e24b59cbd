// Index of the lowest set bit, found by a binary tree of depth INDEX
module phu_first_one #(
  parameter INDEX = 6
) (
  input  wire [(1<<INDEX)-1:0] bits,
  output wire                  any,
  output wire [INDEX-1:0]      index
);

  genvar l, n;
  generate
    for (l = 1; l <= INDEX; l = l + 1) begin : g_level
      for (n = 0; n < (1 << (INDEX - l)); n = n + 1) begin : g_node
        wire         node_any;
        wire [l-1:0] node_index;

        if (l == 1) begin : g_leaf
          assign node_any   = bits[2*n] | bits[2*n+1];
          assign node_index = ~bits[2*n];
        end else begin : g_join
          assign node_any   = g_level[l-1].g_node[2*n].node_any | g_level[l-1].g_node[2*n+1].node_any;
          assign node_index = g_level[l-1].g_node[2*n].node_any ? {1'b0, g_level[l-1].g_node[2*n].node_index}
                                                                : {1'b1, g_level[l-1].g_node[2*n+1].node_index};
        end
      end
    end
  endgenerate

  assign any   = g_level[INDEX].g_node[0].node_any;
  assign index = g_level[INDEX].g_node[0].node_index;

endmodule
