// Tile 16 x 5 partial product

module tau_tile_partial_product (
  input  logic [15:0] value,
  input  logic [4:0]  digits,
  output logic [20:0] product
);

  logic [4:0][20:0] term;
  logic [20:0]      pair_low;
  logic [20:0]      pair_high;

  // Shift the value for each set digit
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      term[j] = digits[j] ? (21'(value) << j) : 21'd0;
    end
  end

  // Add the terms in a balanced tree
  assign pair_low = term[0] + term[1];
  assign pair_high = term[2] + term[3];
  assign product = (pair_low + pair_high) + term[4];

endmodule
