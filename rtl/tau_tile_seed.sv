// Tile leaf sum and seed word

module tau_tile_seed #(
  parameter int TREES = 4
) (
  input  logic                  node_clock,
  input  logic                  seed_clock,
  input  logic                  rst_n,
  input  logic [TREES-1:0][7:0] leaf_value,
  input  logic [14:0]           feature_total,
  input  logic                  isolated_maximum,
  input  logic                  feature_valid,
  input  logic [1:0]            feature_index,
  input  logic [2:0]            tile_column,
  output logic [31:0]           seed_data,
  output logic                  seed_valid
);

  logic [14:0]      node_total;
  logic             node_isolated_maximum;
  logic             node_valid;
  logic [1:0]       node_index;
  logic [7:0][11:0] score_leaf;
  logic [3:0][11:0] score_pair;
  logic [1:0][11:0] score_quad;
  logic [11:0]      score;
  logic [4:0]       seed_index;

  // Carry the seed fields beside the node compares
  always_ff @(posedge node_clock) begin
    node_total <= feature_total;
    node_isolated_maximum <= isolated_maximum;
    node_index <= feature_index;
  end

  always_ff @(posedge node_clock or negedge rst_n) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= feature_valid;
    end
  end

  // Sign-extend the reached leaves, absent trees add zero
  for (genvar t = 0; t < 8; t++) begin : g_leaf
    if (t < TREES) begin : g_tree
      assign score_leaf[t] = 12'(signed'(leaf_value[t]));
    end else begin : g_absent
      assign score_leaf[t] = 12'd0;
    end
  end

  // Add the leaves in a balanced tree
  // Six trees give at most -768 to 762, so the 12-bit score never saturates.
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign score_pair[i] = score_leaf[2*i] + score_leaf[2*i + 1];
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign score_quad[i] = score_pair[2*i] + score_pair[2*i + 1];
  end

  assign score = score_quad[0] + score_quad[1];

  // Number the seed 6 * row + column
  assign seed_index = 5'(node_index) * 5'd6 + 5'(tile_column);

  // Seed register
  always_ff @(posedge seed_clock) begin
    seed_data <= {score, node_total, seed_index};
  end

  always_ff @(posedge seed_clock or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= node_valid && node_isolated_maximum;
    end
  end

endmodule
