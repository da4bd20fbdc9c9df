// Tile configuration register

module tau_tile_config_register #(
  parameter int         WIDTH   = 16,
  parameter logic [7:0] ADDRESS = 8'h00
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_address,
  input  logic [15:0]      cfg_data,
  output logic [WIDTH-1:0] value
);

  logic write_enable;
  logic write_clock;

  // Clock the register only on its own write
  assign write_enable = cfg_write && (cfg_address == ADDRESS);

  tau_clock_gate u_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_enable(scan_enable),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= cfg_data[WIDTH-1:0];
    end
  end

endmodule
