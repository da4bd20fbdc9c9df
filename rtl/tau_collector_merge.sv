// Collector merge into the best four
module tau_collector_merge (
  input  logic         merge_clk,
  input  logic         restart,
  input  logic [127:0] new_data,
  input  logic [3:0]   new_valid,
  output logic [127:0] best_data,
  output logic [3:0]   best_valid);

  logic        [3:0]      old_valid;
  logic signed [11:0]     old_score [4];
  logic signed [11:0]     new_score [4];
  logic        [3:0]      old_ahead [4];
  logic        [3:0]      new_over_old [4];
  logic        [3:0]      old_over_new [4];
  logic        [3:0]      old_select [4];
  logic        [3:0]      new_select [4];
  logic        [127:0]    merged_data;
  logic        [3:0]      merged_valid;

  // Drop the previous crossing at row 0
  assign old_valid = best_valid & {4{!restart}};

  // Compare old against new
  // Old seeds come from earlier rows and have lower indices, so they win ties.
  always_comb
    for (int i = 0; i < 4; i++) begin
      old_score[i] = best_data[32*i+20 +: 12];
      new_score[i] = new_data[32*i+20 +: 12];
    end

  always_comb
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        old_ahead[i][j] = old_score[i] >= new_score[j];

  // Mark the entries of each list ranked above each entry of the other
  always_comb
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) begin
        new_over_old[i][j] = new_valid[j] && !old_ahead[i][j];
        old_over_new[i][j] = old_valid[j] && old_ahead[j][i];
      end

  // Place every valid entry by its merged rank
  // Both lists are sorted with the valid entries first, so the marks of one
  // entry form a thermometer code and its edge gives the count.
  always_comb
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++)
        if (i > k) begin
          old_select[k][i] = 1'b0;
          new_select[k][i] = 1'b0;
        end
        else if (i == k) begin
          old_select[k][i] = old_valid[i] && !new_over_old[i][0];
          new_select[k][i] = new_valid[i] && !old_over_new[i][0];
        end
        else begin
          old_select[k][i] = old_valid[i] && new_over_old[i][k-i-1] && !new_over_old[i][k-i];
          new_select[k][i] = new_valid[i] && old_over_new[i][k-i-1] && !old_over_new[i][k-i];
        end

  // Select the merged words
  // An empty slot selects nothing and reads zero.
  always_comb
    for (int k = 0; k < 4; k++) begin
      merged_data[32*k +: 32] = '0;
      for (int i = 0; i < 4; i++) begin
        merged_data[32*k +: 32] = merged_data[32*k +: 32] | ({32{old_select[k][i]}} & best_data[32*i +: 32]);
        merged_data[32*k +: 32] = merged_data[32*k +: 32] | ({32{new_select[k][i]}} & new_data[32*i +: 32]);
      end
      merged_valid[k] = |old_select[k] || |new_select[k];
    end

  // Load the best four
  always_ff @(posedge merge_clk) begin
    best_data <= merged_data;
    best_valid <= merged_valid;
  end

endmodule
