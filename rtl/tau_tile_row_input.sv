// Tile row input and window rows

module tau_tile_row_input (
  input  logic                  row_clock,
  input  logic                  window_clock,
  input  logic                  rst_n,
  input  logic [255:0]          row_data,
  input  logic                  row_valid,
  input  logic [1:0]            row_index,
  input  logic [2:0]            tile_column,
  output logic [4:0][3:0][9:0]  next_slice,
  output logic [2:0][9:0]       current_middle,
  output logic [2:0][9:0]       previous_middle,
  output logic [3:0][12:0]      upper_core,
  output logic [2:0][11:0]      upper_outer,
  output logic                  window_valid,
  output logic [1:0]            window_index
);

  logic [7:0][29:0]     input_et;
  logic [7:0]           input_data_word;
  logic                 input_valid;
  logic [1:0]           input_index;
  logic [7:0][29:0]     input_clean;
  logic [9:0][3:0][9:0] input_padded;
  logic [4:0][3:0][9:0] input_slice;
  logic [4:0][3:0][9:0] current_slice;
  logic [4:0][3:0][9:0] previous_slice;
  logic [3:0][12:0]     core_next;
  logic [2:0][11:0]     outer_next;

  // Row input register
  always_ff @(posedge row_clock) begin
    for (int l = 0; l < 8; l++) begin
      input_et[l] <= row_data[32*l +: 30];
      input_data_word[l] <= (row_data[32*l+30 +: 2] == 2'd0);
    end
    input_index <= row_index;
  end

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= row_valid;
    end
  end

  // Zero the Et of words that are not supercell data
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      input_clean[l] = input_data_word[l] ? input_et[l] : 30'd0;
    end
  end

  // Pad two empty columns on each side
  // Supercell 4 * column + layer sits at bit 10 * (4 * column + layer) of the
  // cleaned row, so the row reads directly as six columns of four layers.
  assign input_padded = {80'd0, input_clean, 80'd0};

  // Select columns tile_column - 2 to tile_column + 2
  function automatic logic [4:0][3:0][9:0] column_slice(logic [9:0][3:0][9:0] padded, logic [2:0] column);
    case (column)
      3'd0: column_slice = padded[4:0];
      3'd1: column_slice = padded[5:1];
      3'd2: column_slice = padded[6:2];
      3'd3: column_slice = padded[7:3];
      3'd4: column_slice = padded[8:4];
      3'd5: column_slice = padded[9:5];
      default: column_slice = '0;
    endcase
  endfunction

  assign input_slice = column_slice(input_padded, tile_column);

  // Drop the previous row when the incoming row is the first of its crossing
  assign previous_slice = (input_index == 2'd0) ? '0 : current_slice;

  // Sum the previous and incoming rows over the window columns
  // Only the next row is left to add in the following stage, which keeps the
  // column select and the three-row sum out of one cycle. The partial sums
  // stay aligned with their row as in the balanced adder tree of the
  // pipelined 41-tap FIR compensation filter (Section 3.5).
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      core_next[layer] = ((13'(previous_slice[1][layer]) + 13'(input_slice[1][layer]))
                        + (13'(previous_slice[2][layer]) + 13'(input_slice[2][layer])))
                        + (13'(previous_slice[3][layer]) + 13'(input_slice[3][layer]));
    end
    for (int layer = 0; layer < 3; layer++) begin
      outer_next[layer] = (12'(previous_slice[0][layer]) + 12'(input_slice[0][layer]))
                        + (12'(previous_slice[4][layer]) + 12'(input_slice[4][layer]));
    end
  end

  // Window register
  always_ff @(posedge window_clock) begin
    current_slice <= input_slice;
    previous_middle <= {previous_slice[3][1], previous_slice[2][1], previous_slice[1][1]};
    upper_core <= core_next;
    upper_outer <= outer_next;
    window_index <= input_index;
  end

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= input_valid;
    end
  end

  assign current_middle = {current_slice[3][1], current_slice[2][1], current_slice[1][1]};

  // Clip after the last row of the crossing
  // The next row is still in the row input register when the window is summed.
  assign next_slice = (window_index == 2'd2) ? '0 : input_slice;

endmodule
