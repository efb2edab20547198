// Best eligible SGI of a core: a tree of 2-way minimums over priority, the
// lower number winning a tie
module vrd_quad_sgi_best (
  input  logic [15:0] eligible,
  input  logic [16*5-1:0] prio,
  output logic found,
  output logic [4:0] best_prio,
  output logic [3:0] number
);

  // Key per node: not-found bit above the priority, so an empty side loses
  logic [5:0] key [5][16] /* verilator split_var */;
  logic [3:0] index [5][16] /* verilator split_var */;

  for (genvar leaf = 0; leaf < 16; leaf++) begin : g_leaf
    assign key[0][leaf] = {~eligible[leaf], prio[leaf*5 +: 5]};
    assign index[0][leaf] = 4'(leaf);
  end

  for (genvar level = 1; level < 5; level++) begin : g_level
    for (genvar node = 0; node < (16 >> level); node++) begin : g_node
      logic right_wins;
      assign right_wins = key[level-1][2*node+1] < key[level-1][2*node];
      assign key[level][node] = right_wins ? key[level-1][2*node+1] : key[level-1][2*node];
      assign index[level][node] = right_wins ? index[level-1][2*node+1] : index[level-1][2*node];
    end
  end

  assign found = ~key[4][0][5];
  assign best_prio = key[4][0][4:0];
  assign number = index[4][0];

endmodule
