// Tile window sums and local maximum

module tau_tile_window_sums (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [4:0][3:0][9:0]  next_slice,
  input  logic [2:0][9:0]       current_middle,
  input  logic [2:0][9:0]       previous_middle,
  input  logic [3:0][12:0]      upper_core,
  input  logic [2:0][11:0]      upper_outer,
  input  logic                  window_valid,
  input  logic [1:0]            window_index,
  output logic [3:0][13:0]      core_sum,
  output logic [2:0][13:0]      outer_sum,
  output logic [9:0]            seed_et,
  output logic                  local_maximum,
  output logic                  sum_valid,
  output logic [1:0]            sum_index
);

  logic [3:0][13:0] core_next;
  logic [2:0][13:0] outer_next;
  logic [9:0]       seed_next;
  logic [2:0][9:0]  next_middle;
  logic [2:0]       above;
  logic [2:0]       below;
  logic             maximum_next;

  // Add the next row to the 3 x 3 and outer column sums
  // Layer 3 is summed over the core columns only and becomes the hadronic sum.
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      core_next[layer] = (14'(upper_core[layer]) + 14'(next_slice[2][layer]))
                       + (14'(next_slice[1][layer]) + 14'(next_slice[3][layer]));
    end
    for (int layer = 0; layer < 3; layer++) begin
      outer_next[layer] = 14'(upper_outer[layer]) + (14'(next_slice[0][layer]) + 14'(next_slice[4][layer]));
    end
  end

  // Compare the seed with its eight middle-layer neighbours
  // Absent neighbours read zero and always pass, because a seed needs a
  // nonzero Et. Neighbours of lower index must be strictly smaller.
  assign seed_next = current_middle[1];
  assign next_middle = {next_slice[3][1], next_slice[2][1], next_slice[1][1]};

  for (genvar p = 0; p < 3; p++) begin : g_neighbour
    assign above[p] = seed_next > previous_middle[p];
    assign below[p] = seed_next >= next_middle[p];
  end

  assign maximum_next = (seed_next != 10'd0) && (&above) && (&below)
                      && (seed_next > current_middle[0]) && (seed_next >= current_middle[2]);

  // Sum register
  always_ff @(posedge clk) begin
    core_sum <= core_next;
    outer_sum <= outer_next;
    seed_et <= seed_next;
    local_maximum <= maximum_next;
    sum_index <= window_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= window_valid;
    end
  end

endmodule
