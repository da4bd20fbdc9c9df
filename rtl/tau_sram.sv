// Link SRAM wrapper

module tau_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_clock_enable,
  input  logic        scan_enable,
  input  logic        scan_mode,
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
  // The byte masks are tied high and DLY is tied to 1 as the datasheet requires. scan_mode holds
  // every MEN pin and BIST_EN low, so that scan neither writes nor reads the array. The reset takes
  // A_MEN low at its assertion, since the write enable itself rises when a reset ends BIST.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable && rst_n && !scan_mode),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode && !scan_mode),
    .A_BIST_MEN  (bist_write_enable && !scan_mode),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_write_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ('1),
    .B_CLK       (read_clock),
    .B_MEN       (read_enable && !scan_mode),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ('1),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_mode && !scan_mode),
    .B_BIST_MEN  (bist_read_enable && !scan_mode),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_read_address),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('1));

`ifndef SYNTHESIS
  // Check the guard cycles on the pins
  // Every MEN pin must be low at the edge that last sees the old BIST_EN and at the first edge that
  // sees the new one. The check runs in reset too, since a reset can end BIST, and starts at the
  // first edge in reset, because the pins are undefined before it.
  logic [3:0] enable_pins;
  logic [3:0] last_enable_pins;
  logic       last_bist_enable;
  logic       reset_seen = 1'b0;

  assign enable_pins = {u_macro.A_MEN, u_macro.B_MEN, u_macro.A_BIST_MEN, u_macro.B_BIST_MEN};

  always_ff @(posedge clk) begin
    if (reset_seen && u_macro.A_BIST_EN !== last_bist_enable)
      assert (last_enable_pins == '0 && enable_pins == '0)
        else $error("SRAM BIST_EN changed with A_MEN, B_MEN, A_BIST_MEN, B_BIST_MEN %b at the edge before and %b at the edge after",
                    last_enable_pins, enable_pins);
    reset_seen <= reset_seen || !rst_n;
    last_bist_enable <= u_macro.A_BIST_EN;
    last_enable_pins <= enable_pins;
  end

  // Check that the write pins move only at clock edges
  // A_MEN can still be taken high at the edge after a reset is asserted, so a reset must not move
  // A_ADDR or A_DIN between edges.
  realtime last_edge = 0;

  always @(posedge clk)
    last_edge = $realtime;

  always @(u_macro.A_ADDR or u_macro.A_DIN)
    if ($realtime > 0)
      assert ($realtime == last_edge)
        else $error("SRAM A_ADDR or A_DIN changed %0t after a clock edge", $realtime - last_edge);

  // Check the RTL guard
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(bist_guard && (write_enable || read_enable || bist_write_enable || bist_read_enable)))
        else $error("SRAM enable high in a BIST guard cycle");

  // Check that the ports never meet on one word
  always_ff @(posedge clk)
    if (rst_n && !scan_mode && !bist_mode && read_clock_enable && write_enable && read_enable)
      assert (write_address != read_address)
        else $error("SRAM ports A and B address word %0d in one cycle", write_address);

  // Check the enable pins on the macro itself
  // An unknown pin after reset means that scan_mode is not connected here, which only a four-state
  // simulator can show.
  logic [5:0] quiet_pins;

  assign quiet_pins = {u_macro.A_MEN, u_macro.A_BIST_EN, u_macro.A_BIST_MEN,
                       u_macro.B_MEN, u_macro.B_BIST_EN, u_macro.B_BIST_MEN};

  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!$isunknown(quiet_pins))
        else $error("SRAM pins not driven: A_MEN %b A_BIST_EN %b A_BIST_MEN %b B_MEN %b B_BIST_EN %b B_BIST_MEN %b",
                    quiet_pins[5], quiet_pins[4], quiet_pins[3], quiet_pins[2], quiet_pins[1], quiet_pins[0]);
      if (scan_mode)
        assert (quiet_pins == '0)
          else $error("SRAM pins high in scan mode: A_MEN %b A_BIST_EN %b A_BIST_MEN %b B_MEN %b B_BIST_EN %b B_BIST_MEN %b",
                      quiet_pins[5], quiet_pins[4], quiet_pins[3], quiet_pins[2], quiet_pins[1], quiet_pins[0]);
    end
`endif

endmodule
