// Rows that two tiles took alike

module row_window (
  input  logic         clk,
  input  logic         load,
  input  logic         forget,
  input  logic [255:0] first_row_data,
  input  logic         first_row_valid,
  input  logic [1:0]   first_row_index,
  input  logic [255:0] second_row_data,
  input  logic         second_row_valid,
  input  logic [1:0]   second_row_index,
  output logic [9:0]   same_row,
  output logic [19:0]  row_index,
  output logic         same_seed);

  // Record which rows both tiles took alike, newest first
  // A row marked alike must have been recorded, because its index decides
  // which neighbours matter, so forget clears the marks.
  always_ff @(posedge clk or posedge forget)
    if (forget)
      same_row <= '0;
    else if (load)
      same_row <= {same_row[8:0], first_row_data == second_row_data && first_row_valid == second_row_valid &&
                                  first_row_index == second_row_index};

  always_ff @(posedge clk)
    if (load)
      row_index <= {row_index[17:0], first_row_index};

  // Match the seeds of the row taken nine loads ago
  // Row 0 drops the row before it and row 2 the row after it.
  assign same_seed = same_row[8] && (row_index[17:16] == 2'd0 || same_row[9]) &&
                     (row_index[17:16] == 2'd2 || same_row[7]);

endmodule
