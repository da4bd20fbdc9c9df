// SRAM read data invariant

module sram_read (
  input  logic [255:0] read_data,
  input  logic [7:0]   capture_load,
  input  logic [255:0] captured,
  input  logic         row_load,
  input  logic         data_load,
  input  logic [3:0]   read_source,
  output logic [255:0] read_seen,
  output logic [255:0] captured_seen);

  // Show each word where a register takes it
  always_comb
    for (int link = 0; link < 8; link++) begin
      read_seen[32*link +: 32] = capture_load[link] ? read_data[32*link +: 32] : 32'd0;
      captured_seen[32*link +: 32] = row_load || data_load && read_source == 4'(link) ?
                                     captured[32*link +: 32] : 32'd0;
    end

endmodule
