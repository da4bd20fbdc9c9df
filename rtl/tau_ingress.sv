// Ingress registers

module tau_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] link_data,
  input  logic [7:0]   link_valid,
  input  logic [7:0]   link_frame_start,
  output logic [255:0] data,
  output logic [7:0]   valid,
  output logic [7:0]   frame_start);

  // Sample the words
  always_ff @(posedge clk)
    data <= link_data;

  // Sample the framing bits
  // These reset at a clock edge because they steer the writers' addresses.
  always_ff @(posedge clk)
    if (!rst_n) begin
      valid <= '0;
      frame_start <= '0;
    end
    else begin
      valid <= link_valid;
      frame_start <= link_frame_start;
    end

endmodule
