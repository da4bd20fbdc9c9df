// Collector sort of six
module tau_collector_sort (
  input  logic         compare_clk,
  input  logic         select_clk,
  input  logic [5:0]   seed_valid,
  input  logic [191:0] seed_data,
  input  logic [11:0]  min_score,
  output logic [127:0] sorted_data,
  output logic [3:0]   sorted_valid);

  logic signed [11:0] score [6];
  logic        [5:0]  qualified;
  logic        [5:0]  compare_valid;
  logic        [191:0] compare_data;
  logic        [5:0]  compare_ahead [6];
  logic        [2:0]  rank [6];
  logic        [5:0]  slot_select [4];
  logic        [127:0] selected_data;
  logic        [3:0]  selected_valid;

  // Qualify the new seeds
  // The minimum score is sampled by the compare stage (edge 14 + r), so a
  // new value applies from the next row compared.
  always_comb
    for (int i = 0; i < 6; i++) begin
      score[i] = seed_data[32*i+20 +: 12];
      qualified[i] = seed_valid[i] && score[i] >= $signed(min_score);
    end

  // Compare every pair once
  // Tile t sends index 6r + t, so a tie goes to the lower tile and the
  // index bits need no compare.
  always_ff @(posedge compare_clk) begin
    compare_valid <= qualified;
    compare_data <= seed_data;
    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 6; j++)
        compare_ahead[i][j] <= qualified[i] && (!qualified[j] || score[i] >= score[j]);
  end

  // Count the seeds ranked above each seed
  always_comb
    for (int i = 0; i < 6; i++) begin
      rank[i] = '0;
      for (int j = 0; j < i; j++)
        rank[i] = rank[i] + 3'(compare_ahead[j][i]);
      for (int j = i + 1; j < 6; j++)
        rank[i] = rank[i] + 3'(!compare_ahead[i][j]);
    end

  // Decode the four best ranks
  always_comb
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 6; i++)
        slot_select[k][i] = compare_valid[i] && rank[i] == 3'(k);

  // Select the sorted words
  // An empty slot selects nothing and reads zero.
  always_comb
    for (int k = 0; k < 4; k++) begin
      selected_data[32*k +: 32] = '0;
      for (int i = 0; i < 6; i++)
        selected_data[32*k +: 32] = selected_data[32*k +: 32] | ({32{slot_select[k][i]}} & compare_data[32*i +: 32]);
      selected_valid[k] = |slot_select[k];
    end

  // Load the sorted four
  always_ff @(posedge select_clk) begin
    sorted_data <= selected_data;
    sorted_valid <= selected_valid;
  end

endmodule
