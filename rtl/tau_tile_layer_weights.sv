// Tile layer weights and saturation

module tau_tile_layer_weights (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0][13:0]  core_sum,
  input  logic [2:0][13:0]  outer_sum,
  input  logic [9:0]        seed_et,
  input  logic              local_maximum,
  input  logic              sum_valid,
  input  logic [1:0]        sum_index,
  output logic [15:0]       core,
  output logic [15:0]       wide,
  output logic [15:0]       hadronic,
  output logic [15:0]       total,
  output logic [15:0]       ring,
  output logic              core_full,
  output logic              wide_full,
  output logic [9:0]        weight_seed_et,
  output logic              weight_local_maximum,
  output logic              weight_valid,
  output logic [1:0]        weight_index
);

  logic [18:0] core_raw;
  logic [18:0] wide_raw;
  logic [18:0] hadronic_raw;
  logic [18:0] total_raw;
  logic [18:0] ring_raw;
  logic        core_over;
  logic        wide_over;
  logic        hadronic_over;
  logic        total_over;

  // Weight each layer in eighths with signed digits
  // (Design of Multiplier-less Continuously Variable Bandwidth Sharp FIR
  // Filters, Section 4).
  function automatic logic [18:0] front(logic [13:0] sum);
    front = (19'(sum) << 3) + (19'(sum) << 1);
  endfunction

  function automatic logic [18:0] middle(logic [13:0] sum);
    middle = 19'(sum) << 3;
  endfunction

  function automatic logic [18:0] back(logic [13:0] sum);
    back = (19'(sum) << 4) - (19'(sum) << 1);
  endfunction

  function automatic logic [18:0] hadronic_weight(logic [13:0] sum);
    hadronic_weight = ((19'(sum) << 3) + (19'(sum) << 1)) + 19'(sum);
  endfunction

  // Add the weighted layers in balanced trees
  // Wide and total are summed from the layer sums rather than from core, so
  // that each is one carry-save tree with a single carry-propagate adder.
  // Every term is non-negative, so saturating after the addition gives the
  // same result as adding saturated sums.
  assign core_raw = (front(core_sum[0]) + middle(core_sum[1])) + back(core_sum[2]);
  assign ring_raw = (front(outer_sum[0]) + middle(outer_sum[1])) + back(outer_sum[2]);
  assign hadronic_raw = hadronic_weight(core_sum[3]);
  assign wide_raw = ((front(core_sum[0]) + middle(core_sum[1])) + back(core_sum[2]))
                  + ((front(outer_sum[0]) + middle(outer_sum[1])) + back(outer_sum[2]));
  assign total_raw = ((front(core_sum[0]) + middle(core_sum[1])) + back(core_sum[2]))
                   + hadronic_weight(core_sum[3]);

  assign core_over = (core_raw[18:16] != 3'd0);
  assign wide_over = (wide_raw[18:16] != 3'd0);
  assign hadronic_over = (hadronic_raw[18:16] != 3'd0);
  assign total_over = (total_raw[18:16] != 3'd0);

  // Weight register with 16-bit saturation
  always_ff @(posedge clk) begin
    core <= core_over ? 16'hFFFF : core_raw[15:0];
    wide <= wide_over ? 16'hFFFF : wide_raw[15:0];
    hadronic <= hadronic_over ? 16'hFFFF : hadronic_raw[15:0];
    total <= total_over ? 16'hFFFF : total_raw[15:0];
    ring <= ring_raw[15:0];
    core_full <= core_over;
    wide_full <= wide_over;
    weight_seed_et <= seed_et;
    weight_local_maximum <= local_maximum;
    weight_index <= sum_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= sum_valid;
    end
  end

endmodule
