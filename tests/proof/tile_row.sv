// Six tiles on one row bus

module tile_row (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [255:0] row_data,
  input  logic         row_valid,
  input  logic [1:0]   row_index,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  input  logic [15:0]  cfg_data,
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [191:0] seed_data,
  output logic [5:0]   seed_valid,
  output logic [11:0]  scan_out);

  // Connect the tiles as the block does
  for (genvar t = 0; t < 6; t++) begin : g_tile
    tau_tile u_tile (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .row_data    (row_data),
      .row_valid   (row_valid),
      .row_index   (row_index),
      .cfg_write   (cfg_write),
      .cfg_address (cfg_address),
      .cfg_data    (cfg_data),
      .tile_column (3'(t)),
      .seed_data   (seed_data[32*t +: 32]),
      .seed_valid  (seed_valid[t]),
      .scan_enable (scan_enable),
      .scan_mode   (scan_mode),
      .scan_in     (scan_in[2*t +: 2]),
      .scan_out    (scan_out[2*t +: 2]));
  end

endmodule
