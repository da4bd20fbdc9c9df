// Tile cross-multiplies

module tau_tile_cross_multiply (
  input  logic               partial_clock,
  input  logic               product_clock,
  input  logic               rst_n,
  input  logic [5:0][9:0]    constant_k,
  input  logic [15:0]        core,
  input  logic [15:0]        wide,
  input  logic [15:0]        hadronic,
  input  logic [15:0]        total,
  input  logic [15:0]        ring,
  input  logic               core_full,
  input  logic               wide_full,
  input  logic [9:0]         weight_seed_et,
  input  logic               weight_local_maximum,
  input  logic               weight_valid,
  input  logic [1:0]         weight_index,
  output logic [2:0][26:0]   difference,
  output logic [3:0][14:0]   product_clipped,
  output logic [9:0]         product_seed_et,
  output logic               product_local_maximum,
  output logic               product_valid,
  output logic [1:0]         product_index
);

  logic [15:0]         isolation;
  logic [5:0][15:0]    factor;
  logic [5:0][20:0]    low_next;
  logic [5:0][20:0]    high_next;
  logic [5:0][20:0]    partial_low;
  logic [5:0][20:0]    partial_high;
  logic [3:0][14:0]    clipped_next;
  logic [3:0][14:0]    partial_clipped;
  logic [9:0]          partial_seed_et;
  logic                partial_local_maximum;
  logic                partial_valid;
  logic [1:0]          partial_index;
  logic [5:0][25:0]    product;

  // Saturate the ring to wide - core
  // The ring arrives unsaturated. Once wide saturates, wide - core is
  // 65535 - core, which is the inverse of core.
  assign isolation = core_full ? 16'd0 : (wide_full ? ~core : ring);

  // Pair each sum with its constant
  assign factor[0] = core;
  assign factor[1] = wide;
  assign factor[2] = hadronic;
  assign factor[3] = total;
  assign factor[4] = isolation;
  assign factor[5] = core;

  // Split each 16 x 10 product into two 16 x 5 halves
  for (genvar m = 0; m < 6; m++) begin : g_multiply
    tau_tile_partial_product u_low (
      .value(factor[m]),
      .digits(constant_k[m][4:0]),
      .product(low_next[m])
    );

    tau_tile_partial_product u_high (
      .value(factor[m]),
      .digits(constant_k[m][9:5]),
      .product(high_next[m])
    );
  end

  // Clip the sums that become features 3 to 6
  assign clipped_next[0] = core[15] ? 15'h7FFF : core[14:0];
  assign clipped_next[1] = wide[15] ? 15'h7FFF : wide[14:0];
  assign clipped_next[2] = hadronic[15] ? 15'h7FFF : hadronic[14:0];
  assign clipped_next[3] = total[15] ? 15'h7FFF : total[14:0];

  // Partial product register
  always_ff @(posedge partial_clock) begin
    partial_low <= low_next;
    partial_high <= high_next;
    partial_clipped <= clipped_next;
    partial_seed_et <= weight_seed_et;
    partial_local_maximum <= weight_local_maximum;
    partial_index <= weight_index;
  end

  always_ff @(posedge partial_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= weight_valid;
    end
  end

  // Join the halves into exact 26-bit products
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      product[m] = 26'(partial_low[m]) + (26'(partial_high[m]) << 5);
    end
  end

  // Product register with the three exact differences
  always_ff @(posedge product_clock) begin
    difference[0] <= 27'(product[0]) - 27'(product[1]);
    difference[1] <= 27'(product[2]) - 27'(product[3]);
    difference[2] <= 27'(product[4]) - 27'(product[5]);
    product_clipped <= partial_clipped;
    product_seed_et <= partial_seed_et;
    product_local_maximum <= partial_local_maximum;
    product_index <= partial_index;
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

endmodule
