// Row window of two tiles

module tile_window #(
  parameter int HELD = 1,
  parameter int INPUT = 1,
  parameter int SLICE = 1,
  parameter int UPPER = 1,
  parameter int SUM = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_enable,
  input  logic             forget,
  input  logic [255:0]     first_row_data,
  input  logic             first_row_valid,
  input  logic [1:0]       first_row_index,
  input  logic [255:0]     second_row_data,
  input  logic             second_row_valid,
  input  logic [1:0]       second_row_index,
  input  logic [HELD-1:0]  first_held,
  input  logic [HELD-1:0]  second_held,
  input  logic [INPUT-1:0] first_input,
  input  logic [INPUT-1:0] second_input,
  input  logic [SLICE-1:0] first_slice,
  input  logic [SLICE-1:0] second_slice,
  input  logic [UPPER-1:0] first_upper,
  input  logic [UPPER-1:0] second_upper,
  input  logic [SUM-1:0]   first_sum,
  input  logic [SUM-1:0]   second_sum,
  input  logic [5:0]       first_index,
  output logic [9:0]       same_row,
  output logic             same_state,
  output logic             broken);

  logic [19:0] row_index;

  // Record the rows as the block-level proofs do
  row_window u_rows (
    .clk              (clk),
    .load             (enable || scan_enable),
    .forget           (forget),
    .first_row_data   (first_row_data),
    .first_row_valid  (first_row_valid),
    .first_row_index  (first_row_index),
    .second_row_data  (second_row_data),
    .second_row_valid (second_row_valid),
    .second_row_index (second_row_index),
    .same_row         (same_row),
    .row_index        (row_index),
    .same_seed        ());

  assign same_state = first_held == second_held && first_input == second_input && first_slice == second_slice &&
                      first_upper == second_upper && first_sum == second_sum;

  // Require each stage to match wherever its rows match
  always_comb begin
    broken = first_held != second_held;
    for (int slot = 0; slot < 3; slot++)
      if (same_row[slot] && row_index[2*slot +: 2] != first_index[2*slot +: 2])
        broken = 1'b1;
    if (same_row[0] && first_input != second_input)
      broken = 1'b1;
    if (same_row[1] && first_slice != second_slice)
      broken = 1'b1;
    if (same_row[1] && (row_index[3:2] == 2'd0 || same_row[2]) && first_upper != second_upper)
      broken = 1'b1;
    if (same_row[2] && (row_index[5:4] == 2'd0 || same_row[3]) && (row_index[5:4] == 2'd2 || same_row[1]) &&
        first_sum != second_sum)
      broken = 1'b1;
  end

endmodule
