// Tau classifier tile

module tau_tile #(
  parameter int TREES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [255:0] row_data,
  input  logic         row_valid,
  input  logic [1:0]   row_index,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  input  logic [15:0]  cfg_data,
  input  logic [2:0]   tile_column,
  output logic [31:0]  seed_data,
  output logic         seed_valid,
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic                         row_clock;
  logic                         window_clock;
  logic                         sum_clock;
  logic                         weight_clock;
  logic                         partial_clock;
  logic                         product_clock;
  logic                         feature_clock;
  logic                         node_clock;
  logic                         seed_clock;

  logic [TREES-1:0][6:0][15:0]  threshold;
  logic [TREES-1:0][6:0][2:0]   feature_select;
  logic [TREES-1:0][7:0][7:0]   leaf;
  logic [5:0][9:0]              constant_k;

  logic [4:0][3:0][9:0]         next_slice;
  logic [2:0][9:0]              current_middle;
  logic [2:0][9:0]              previous_middle;
  logic [3:0][12:0]             upper_core;
  logic [2:0][11:0]             upper_outer;
  logic                         window_valid;
  logic [1:0]                   window_index;

  logic [3:0][13:0]             core_sum;
  logic [2:0][13:0]             outer_sum;
  logic [9:0]                   seed_et;
  logic                         local_maximum;
  logic                         sum_valid;
  logic [1:0]                   sum_index;

  logic [15:0]                  core;
  logic [15:0]                  wide;
  logic [15:0]                  hadronic;
  logic [15:0]                  total;
  logic [15:0]                  ring;
  logic                         core_full;
  logic                         wide_full;
  logic [9:0]                   weight_seed_et;
  logic                         weight_local_maximum;
  logic                         weight_valid;
  logic [1:0]                   weight_index;

  logic [2:0][26:0]             difference;
  logic [3:0][14:0]             product_clipped;
  logic [9:0]                   product_seed_et;
  logic                         product_local_maximum;
  logic                         product_valid;
  logic [1:0]                   product_index;

  logic [7:0][15:0]             feature;
  logic                         isolated_maximum;
  logic                         feature_valid;
  logic [1:0]                   feature_index;

  logic [TREES-1:0][7:0]        leaf_value;
  logic [2:0]                   column;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Stage clock gates, edges 4 to 12
  tau_clock_gate u_gate_row     (.clk(clk), .enable(enable), .scan_enable(scan_enable), .gated_clk(row_clock));
  tau_clock_gate u_gate_window  (.clk(clk), .enable(enable), .scan_enable(scan_enable), .gated_clk(window_clock));
  tau_clock_gate u_gate_sum     (.clk(clk), .enable(enable), .scan_enable(scan_enable), .gated_clk(sum_clock));
  tau_clock_gate u_gate_weight  (.clk(clk), .enable(enable), .scan_enable(scan_enable), .gated_clk(weight_clock));
  tau_clock_gate u_gate_partial (.clk(clk), .enable(enable), .scan_enable(scan_enable), .gated_clk(partial_clock));
  tau_clock_gate u_gate_product (.clk(clk), .enable(enable), .scan_enable(scan_enable), .gated_clk(product_clock));
  tau_clock_gate u_gate_feature (.clk(clk), .enable(enable), .scan_enable(scan_enable), .gated_clk(feature_clock));
  tau_clock_gate u_gate_node    (.clk(clk), .enable(enable), .scan_enable(scan_enable), .gated_clk(node_clock));
  tau_clock_gate u_gate_seed    (.clk(clk), .enable(enable), .scan_enable(scan_enable), .gated_clk(seed_clock));

  // Configuration registers
  // These run on the free clock because a write must land while the
  // pipeline is frozen.
  tau_tile_config #(
    .TREES(TREES)
  ) u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .threshold(threshold),
    .feature_select(feature_select),
    .leaf(leaf),
    .constant_k(constant_k)
  );

  // Register the column number
  // The top ties tile_column to a constant, so this register runs on the free
  // clock and holds its column long before reset ends. It keeps the column
  // clipping and the seed index off the port budget.
  always_ff @(posedge clk)
    column <= tile_column;

  // Row input and window, edges 4 and 5
  tau_tile_row_input u_row_input (
    .row_clock(row_clock),
    .window_clock(window_clock),
    .rst_n(rst_n),
    .row_data(row_data),
    .row_valid(row_valid),
    .row_index(row_index),
    .tile_column(column),
    .next_slice(next_slice),
    .current_middle(current_middle),
    .previous_middle(previous_middle),
    .upper_core(upper_core),
    .upper_outer(upper_outer),
    .window_valid(window_valid),
    .window_index(window_index)
  );

  // Window sums, edge 6
  tau_tile_window_sums u_window_sums (
    .clk(sum_clock),
    .rst_n(rst_n),
    .next_slice(next_slice),
    .current_middle(current_middle),
    .previous_middle(previous_middle),
    .upper_core(upper_core),
    .upper_outer(upper_outer),
    .window_valid(window_valid),
    .window_index(window_index),
    .core_sum(core_sum),
    .outer_sum(outer_sum),
    .seed_et(seed_et),
    .local_maximum(local_maximum),
    .sum_valid(sum_valid),
    .sum_index(sum_index)
  );

  // Layer weights, edge 7
  tau_tile_layer_weights u_layer_weights (
    .clk(weight_clock),
    .rst_n(rst_n),
    .core_sum(core_sum),
    .outer_sum(outer_sum),
    .seed_et(seed_et),
    .local_maximum(local_maximum),
    .sum_valid(sum_valid),
    .sum_index(sum_index),
    .core(core),
    .wide(wide),
    .hadronic(hadronic),
    .total(total),
    .ring(ring),
    .core_full(core_full),
    .wide_full(wide_full),
    .weight_seed_et(weight_seed_et),
    .weight_local_maximum(weight_local_maximum),
    .weight_valid(weight_valid),
    .weight_index(weight_index)
  );

  // Cross-multiplies, edges 8 and 9
  tau_tile_cross_multiply u_cross_multiply (
    .partial_clock(partial_clock),
    .product_clock(product_clock),
    .rst_n(rst_n),
    .constant_k(constant_k),
    .core(core),
    .wide(wide),
    .hadronic(hadronic),
    .total(total),
    .ring(ring),
    .core_full(core_full),
    .wide_full(wide_full),
    .weight_seed_et(weight_seed_et),
    .weight_local_maximum(weight_local_maximum),
    .weight_valid(weight_valid),
    .weight_index(weight_index),
    .difference(difference),
    .product_clipped(product_clipped),
    .product_seed_et(product_seed_et),
    .product_local_maximum(product_local_maximum),
    .product_valid(product_valid),
    .product_index(product_index)
  );

  // Features, edge 10
  tau_tile_features u_features (
    .clk(feature_clock),
    .rst_n(rst_n),
    .difference(difference),
    .product_clipped(product_clipped),
    .product_seed_et(product_seed_et),
    .product_local_maximum(product_local_maximum),
    .product_valid(product_valid),
    .product_index(product_index),
    .feature(feature),
    .isolated_maximum(isolated_maximum),
    .feature_valid(feature_valid),
    .feature_index(feature_index)
  );

  // Trees, node compares at edge 11
  for (genvar t = 0; t < TREES; t++) begin : g_tree
    tau_tile_tree u_tree (
      .clk(node_clock),
      .feature(feature),
      .threshold(threshold[t]),
      .feature_select(feature_select[t]),
      .leaf(leaf[t]),
      .leaf_value(leaf_value[t])
    );
  end

  // Leaf sum and seed word, edge 12
  tau_tile_seed #(
    .TREES(TREES)
  ) u_seed (
    .node_clock(node_clock),
    .seed_clock(seed_clock),
    .rst_n(rst_n),
    .leaf_value(leaf_value),
    .feature_total(feature[6][14:0]),
    .isolated_maximum(isolated_maximum),
    .feature_valid(feature_valid),
    .feature_index(feature_index),
    .tile_column(column),
    .seed_data(seed_data),
    .seed_valid(seed_valid)
  );

endmodule
