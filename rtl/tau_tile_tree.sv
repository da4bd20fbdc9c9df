// Tile depth-3 decision tree

module tau_tile_tree (
  input  logic             clk,
  input  logic [7:0][15:0] feature,
  input  logic [6:0][15:0] threshold,
  input  logic [6:0][2:0]  feature_select,
  input  logic [7:0][7:0]  leaf,
  output logic [7:0]       leaf_value
);

  logic [6:0] right_next;
  logic [6:0] right;
  logic       first_right;
  logic       second_right;
  logic       third_right;

  // Compare every node at once
  always_comb begin
    for (int n = 0; n < 7; n++) begin
      right_next[n] = signed'(feature[feature_select[n]]) > signed'(threshold[n]);
    end
  end

  // Node register
  always_ff @(posedge clk) begin
    right <= right_next;
  end

  // Walk the tree from node 0
  // Node n leads to nodes 2n + 1 and 2n + 2, so the three decisions
  // read as the leaf number.
  assign first_right = right[0];
  assign second_right = first_right ? right[2] : right[1];
  assign third_right = right[3'd3 + {1'b0, first_right, second_right}];
  assign leaf_value = leaf[{first_right, second_right, third_right}];

endmodule
