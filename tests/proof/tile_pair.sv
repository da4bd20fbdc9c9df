// Two tiles with their own row inputs

module tile_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [255:0] first_row_data,
  input  logic         first_row_valid,
  input  logic [1:0]   first_row_index,
  input  logic [255:0] second_row_data,
  input  logic         second_row_valid,
  input  logic [1:0]   second_row_index,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  input  logic [15:0]  cfg_data,
  input  logic [2:0]   tile_column,
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  input  logic         forget,
  output logic [31:0]  first_seed_data,
  output logic         first_seed_valid,
  output logic [31:0]  second_seed_data,
  output logic         second_seed_valid);

  tau_tile u_first (
    .clk(clk), .rst_n(rst_n), .enable(enable),
    .row_data(first_row_data), .row_valid(first_row_valid), .row_index(first_row_index),
    .cfg_write(cfg_write), .cfg_address(cfg_address), .cfg_data(cfg_data), .tile_column(tile_column),
    .seed_data(first_seed_data), .seed_valid(first_seed_valid),
    .scan_enable(scan_enable), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out());

  tau_tile u_second (
    .clk(clk), .rst_n(rst_n), .enable(enable),
    .row_data(second_row_data), .row_valid(second_row_valid), .row_index(second_row_index),
    .cfg_write(cfg_write), .cfg_address(cfg_address), .cfg_data(cfg_data), .tile_column(tile_column),
    .seed_data(second_seed_data), .seed_valid(second_seed_valid),
    .scan_enable(scan_enable), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out());

endmodule
