// Fourth seed of a row in the collector

module fourth_seed (
  input  logic       input_valid,
  input  logic [5:0] input_seed_valid,
  input  logic       compare_valid,
  input  logic [3:0] selected_valid,
  input  logic       select_valid,
  input  logic [3:0] sorted_valid,
  output logic       broken);

  // Require no two neighbouring seeds and so no fourth sorted seed
  assign broken = input_valid && |(input_seed_valid[4:0] & input_seed_valid[5:1]) ||
                  compare_valid && selected_valid[3] ||
                  select_valid && sorted_valid[3];

endmodule
