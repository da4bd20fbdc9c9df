// Seed spacing of six tiles on one row

module seed_spacing (
  input  logic [5:0]           input_valid,
  input  logic [5:0][2:0]      column,
  input  logic [5:0][239:0]    input_et,
  input  logic [5:0][7:0]      input_data_word,
  input  logic [5:0]           window_valid,
  input  logic [5:0][199:0]    current_slice,
  input  logic [5:0]           sum_valid,
  input  logic [5:0]           local_maximum,
  input  logic [5:0]           weight_valid,
  input  logic [5:0]           weight_maximum,
  input  logic [5:0]           partial_valid,
  input  logic [5:0]           partial_maximum,
  input  logic [5:0]           product_valid,
  input  logic [5:0]           product_maximum,
  input  logic [5:0]           feature_valid,
  input  logic [5:0]           feature_maximum,
  input  logic [5:0]           node_valid,
  input  logic [5:0]           node_maximum,
  input  logic [5:0]           seed_valid,
  output logic                 adjacent,
  output logic                 broken);

  logic [6:0][5:0] valid;
  logic [6:0][5:0] maximum;

  // List the stages that carry the local maximum
  assign valid = {node_valid, feature_valid, product_valid, partial_valid, weight_valid, sum_valid, 6'h3F};
  assign maximum = {node_maximum, feature_maximum, product_maximum, partial_maximum, weight_maximum,
                    local_maximum, seed_valid};

  // Flag two neighbouring seeds of one row
  assign adjacent = |(seed_valid[4:0] & seed_valid[5:1]);

  always_comb begin
    broken = 1'b0;

    // Require the same valids in every tile
    for (int t = 1; t < 6; t++)
      if (input_valid[t] != input_valid[0] || window_valid[t] != window_valid[0])
        broken = 1'b1;
    for (int s = 1; s < 7; s++)
      if (valid[s] != {6{valid[s][0]}})
        broken = 1'b1;

    // Require one row in every row input register
    if (input_valid[0])
      for (int t = 0; t < 6; t++)
        if (column[t] != 3'(t) || input_et[t] != input_et[0] || input_data_word[t] != input_data_word[0])
          broken = 1'b1;

    // Require overlapping window columns to match
    if (window_valid[0])
      for (int t = 0; t < 5; t++)
        for (int c = 0; c < 4; c++)
          if (current_slice[t][40*(c+1) +: 40] != current_slice[t+1][40*c +: 40])
            broken = 1'b1;

    // Require no two neighbouring maxima in any valid stage
    for (int s = 0; s < 7; s++)
      if (valid[s][0] && |(maximum[s][4:0] & maximum[s][5:1]))
        broken = 1'b1;
  end

endmodule
