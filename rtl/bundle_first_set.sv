// Index of the lowest set bit, found by a tree of pairwise picks.
module bundle_first_set #(
  parameter int WIDTH = 128,
  parameter int IW    = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0] bits,
  output logic             found,
  output logic [IW-1:0]    index
);

  localparam int LEVELS = IW;
  localparam int LEAVES = 1 << LEVELS;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic             any [NODES];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [IW-1:0]    first [NODES];       // unused at the leaves
    /* verilator lint_on UNUSEDSIGNAL */

    if (level == 0) begin : g_leaf
      for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_node
        if (leaf < WIDTH) begin : g_used
          assign any[leaf] = bits[leaf];
        end else begin : g_pad
          assign any[leaf] = 1'b0;
        end
        assign first[leaf] = '0;
      end
    end else begin : g_pick
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic left_any;

        assign left_any    = g_level[level-1].any[2*node];
        assign any[node]   = left_any || g_level[level-1].any[2*node+1];
        if (level == 1) begin : g_first
          assign first[node] = IW'(!left_any);
        end else begin : g_upper
          // Bit level-1 tells the right half. Lower bits come from the chosen half.
          assign first[node] = left_any ? g_level[level-1].first[2*node]
                                        : (g_level[level-1].first[2*node+1]
                                           | IW'(1 << (level - 1)));
        end
      end
    end
  end

  assign found = g_level[LEVELS].any[0];
  assign index = g_level[LEVELS].first[0];

endmodule
