// Stale row ahead of row 0 after each alignment

module stale_row #(
  parameter int STALE = 1
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         aligned,
  input  logic         keep,
  input  logic [1:0]   row_count,
  input  logic [14:0]  gold_valid,
  input  logic [29:0]  gold_index,
  input  logic [14:0]  gate_valid,
  input  logic [29:0]  gate_index,
  input  logic         gold_open,
  input  logic         gate_open,
  input  logic [255:0] gold_captured,
  input  logic [255:0] gate_captured,
  input  logic [255:0] gold_row_data,
  input  logic [255:0] gate_row_data,
  input  logic [197:0] gold_input_seed,
  input  logic [197:0] gate_input_seed,
  input  logic [233:0] gold_compare_seed,
  input  logic [233:0] gate_compare_seed,
  input  logic [131:0] gold_sorted,
  input  logic [131:0] gate_sorted,
  input  logic [131:0] gold_best,
  input  logic [131:0] gate_best,
  input  logic [9:0]   same_row,
  input  logic [19:0]  row_index,
  output logic [4:0]   position,
  output logic         broken);

  // Count the enabled cycles since the alignment
  // The original's row 0 sits at stage position - 1 and each stale row of
  // the mutant one stage further ahead, up to the select stage at 14.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      position <= '0;
    else if (!keep)
      position <= '0;
    else if (position != 5'd16)
      position <= position + 5'd1;

  function automatic logic [1:0] next_row(logic [1:0] index);
    next_row = index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  always_comb begin
    broken = position > 5'd16 || !aligned && position != '0 || row_count == 2'd3;

    // Require the row counter to lead the read stage
    if (aligned && (position == '0 ? row_count != 2'd0 : row_count != next_row(gold_index[1:0])))
      broken = 1'b1;

    for (int s = 0; s < 15; s++) begin
      // Require an unbroken run of rows from row 0 in the original
      if (gold_valid[s] != (aligned && position > 5'(s)))
        broken = 1'b1;
      if (gold_valid[s] && gold_index[2*s +: 2] == 2'd3)
        broken = 1'b1;
      if (aligned && position == 5'(s + 1) && gold_index[2*s +: 2] != 2'd0)
        broken = 1'b1;
      if (s > 0 && gold_valid[s] && gold_index[2*s-2 +: 2] != next_row(gold_index[2*s +: 2]))
        broken = 1'b1;

      // Require the same rows in the mutant, with STALE more at the head
      if (s > 0 && gate_valid[s] != (aligned && position + 5'(STALE) > 5'(s)))
        broken = 1'b1;
      if (gold_valid[s] && gate_index[2*s +: 2] != gold_index[2*s +: 2])
        broken = 1'b1;
    end

    // Require the data of every row of the original to match
    if (gold_valid[1] && gate_captured != gold_captured)
      broken = 1'b1;
    if (gold_valid[2] && gate_row_data != gold_row_data)
      broken = 1'b1;
    if (gold_valid[12] && gate_input_seed != gold_input_seed)
      broken = 1'b1;
    if (gold_valid[13] && gate_compare_seed != gold_compare_seed)
      broken = 1'b1;
    if (gold_valid[14] && gate_sorted != gold_sorted)
      broken = 1'b1;

    // Require the crossing and the best four to match once row 0 has merged
    // The stale row can open the crossing one cycle early, while row 0 is at select.
    if (gold_open != (aligned && position == 5'd16) || gate_open != gold_open && (STALE == 0 || position != 5'd15))
      broken = 1'b1;
    if (aligned && position == 5'd16 && gate_best != gold_best)
      broken = 1'b1;

    // Require every tagged row of the original to be marked alike at the tiles
    for (int k = 0; k < 9; k++)
      if (gold_valid[3+k] && (!same_row[k] || row_index[2*k +: 2] != gold_index[2*(3+k) +: 2]))
        broken = 1'b1;
    if (gold_valid[12] && !same_row[9])
      broken = 1'b1;
  end

endmodule
