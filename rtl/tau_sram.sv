// Link SRAM wrapper

module tau_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_clock_enable,
  input  logic        scan_enable,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_guard,
  input  logic        bist_write_enable,
  input  logic [8:0]  bist_write_address,
  input  logic [31:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_read_address);

  logic read_clock;

  // Gate the read port clock
  // A frozen cycle issues no read, so the macro holds its output.
  tau_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .scan_enable (scan_enable),
    .gated_clk   (read_clock));

  // Port A writes, port B reads
  // The byte masks are tied high and DLY is tied to 1 as the datasheet requires.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_write_enable),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_write_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ('1),
    .B_CLK       (read_clock),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ('1),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_mode),
    .B_BIST_MEN  (bist_read_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_read_address),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('1));

`ifndef SYNTHESIS
  // Check the guard cycles
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(bist_guard && (write_enable || read_enable || bist_write_enable || bist_read_enable)))
        else $error("SRAM enable high in a BIST guard cycle");

  // Check that the ports never meet on one word
  always_ff @(posedge clk)
    if (rst_n && !bist_mode && read_clock_enable && write_enable && read_enable)
      assert (write_address != read_address)
        else $error("SRAM ports A and B address word %0d in one cycle", write_address);
`endif

endmodule
