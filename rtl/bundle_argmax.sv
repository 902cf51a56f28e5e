// Pipelined pick of the largest value and its index, the lowest index winning a tie.
module bundle_argmax #(
  parameter int WIDTH      = 32,
  parameter int VALUE_BITS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [WIDTH*VALUE_BITS-1:0] values,      // value i in bits [i*VALUE_BITS +: VALUE_BITS]
  output logic [VALUE_BITS-1:0]       max_value,
  output logic [5:0]                  max_index
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int LEAVES = 1 << LEVELS;

  // TREE
  // Each level halves the candidates. A register follows every odd level and the last one, so
  // a stage holds at most two 4-bit compares and their muxes.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [VALUE_BITS-1:0] value [NODES];
    logic [5:0]            index [NODES];

    if (level == 0) begin : g_leaf
      for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_node
        if (leaf < WIDTH) begin : g_used
          assign value[leaf] = values[leaf*VALUE_BITS +: VALUE_BITS];
        end else begin : g_pad
          assign value[leaf] = '0;
        end
        assign index[leaf] = 6'(leaf);
      end
    end else begin : g_pick
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic                  left_wins;
        logic [VALUE_BITS-1:0] pick_value;
        logic [5:0]            pick_index;

        assign left_wins  = g_level[level-1].value[2*node] >= g_level[level-1].value[2*node+1];
        assign pick_value = left_wins ? g_level[level-1].value[2*node]
                                      : g_level[level-1].value[2*node+1];
        assign pick_index = left_wins ? g_level[level-1].index[2*node]
                                      : g_level[level-1].index[2*node+1];

        if ((level % 2 == 1) || (level == LEVELS)) begin : g_stage
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              value[node] <= '0;
              index[node] <= '0;
            end else begin
              value[node] <= pick_value;
              index[node] <= pick_index;
            end
          end
        end else begin : g_through
          assign value[node] = pick_value;
          assign index[node] = pick_index;
        end
      end
    end
  end

  assign max_value = g_level[LEVELS].value[0];
  assign max_index = g_level[LEVELS].index[0];

endmodule
