// Tile features and isolation flag

module tau_tile_features (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0][26:0]  difference,
  input  logic [3:0][14:0]  product_clipped,
  input  logic [9:0]        product_seed_et,
  input  logic              product_local_maximum,
  input  logic              product_valid,
  input  logic [1:0]        product_index,
  output logic [7:0][15:0]  feature,
  output logic              isolated_maximum,
  output logic              feature_valid,
  output logic [1:0]        feature_index
);

  logic [2:0][16:0] scaled;
  logic [7:0][15:0] feature_next;
  logic             isolated;

  // Scale the differences by 2^-10 and saturate to signed 16 bits
  // Taking bits 26:10 of the two's complement value rounds towards minus infinity.
  for (genvar f = 0; f < 3; f++) begin : g_ratio
    assign scaled[f] = difference[f][26:10];
    assign feature_next[f] = (scaled[f][16] == scaled[f][15]) ? scaled[f][15:0]
                           : (scaled[f][16] ? 16'h8000 : 16'h7FFF);
  end

  // Pass the clipped sums and the seed Et
  for (genvar f = 0; f < 4; f++) begin : g_sum
    assign feature_next[3 + f] = {1'b0, product_clipped[f]};
  end

  assign feature_next[7] = {6'd0, product_seed_et};

  // Pass isolation when the exact difference is not positive
  assign isolated = difference[2][26] || (difference[2] == 27'd0);

  // Feature register
  always_ff @(posedge clk) begin
    feature <= feature_next;
    isolated_maximum <= isolated && product_local_maximum;
    feature_index <= product_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feature_valid <= 1'b0;
    end else begin
      feature_valid <= product_valid;
    end
  end

endmodule
