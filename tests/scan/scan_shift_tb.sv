// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TAU_BLOCK
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 40.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_enable = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int          length [CHAINS];
  bit          inverted [CHAINS];
  logic [15:0] lfsr [2][CHAINS];
  int          errors [CHAINS];
  int          compared [CHAINS];
  string       first_error [CHAINS];
  logic [CHAINS-1:0] active;
  int          longest;
  int          clocks;
  int          failures;

  always #(PERIOD / 2) clk = ~clk;

  // Hold every functional input idle
`ifdef TAU_BLOCK
  tau_block dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_data          (256'd0),
    .link_valid         (8'd0),
    .link_frame_start   (8'd0),
    .cand_data          (),
    .cand_valid         (),
    .enable             (1'b0),
    .bist_enable        (1'b0),
    .bist_write_enable  (1'b0),
    .bist_read_enable   (1'b0),
    .bist_write_select  (8'd0),
    .bist_write_address (9'd0),
    .bist_read_address  (9'd0),
    .bist_write_data    (32'd0),
    .bist_read_select   (4'd0),
    .bist_read_data     (),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out));
`else
  tau_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (1'b0),
    .row_data    (256'd0),
    .row_valid   (1'b0),
    .row_index   (2'd0),
    .cfg_write   (1'b0),
    .cfg_address (8'd0),
    .cfg_data    (16'd0),
    .tile_column (3'd0),
    .seed_data   (),
    .seed_valid  (),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out));
`endif

  // Step a 16-bit maximal-length LFSR
  function automatic logic [15:0] next_lfsr(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // Give bit n of a chain's pattern: a walking one in eight bits, then L pseudo-random bits
  // The input side (0) and the output side (1) each step an own LFSR and ask for the bits in order,
  // so no pattern is stored. A chain outside the active set gets zeros.
  function automatic logic stream_bit(int side, int k, int n);
    logic value;
    if (!active[k] || n >= length[k] + 8)
      return 1'b0;
    if (n < 8)
      return n == 0;
    value = lfsr[side][k][0];
    lfsr[side][k] = next_lfsr(lfsr[side][k]);
    return value;
  endfunction

  initial begin
    // Read the active chains and their traced lengths
    if (!$value$plusargs("active=%h", active))
      active = '1;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("SCAN FAIL: no +length%0d", k);
        $finish;
      end
      length[k] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", k), value));
      inverted[k] = value != 0;
      if (active[k] && length[k] > longest)
        longest = length[k];
    end

    // Seed each chain's LFSR differently
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[0][k] = 16'hACE1 + 16'(k * 4099);
      lfsr[1][k] = lfsr[0][k];
      errors[k] = 0;
      compared[k] = 0;
    end
    clocks = 2 * longest + 8;
    $display("scan_shift_tb: chains %h active, longest %0d flops, %0d shift clocks", active, longest, clocks);

    // Shift, comparing scan_out after edge m with the bit applied before edge m - L + 1
    for (int m = 1; m <= clocks; m++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = stream_bit(0, k, m - 1);
      @(posedge clk);
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        logic expected;
        index = m - length[k];
        if (!active[k] || index < 0)
          continue;
        expected = stream_bit(1, k, index) ^ inverted[k];
        compared[k]++;
        if (scan_out[k] !== expected) begin
          if (errors[k] == 0)
            first_error[k] = $sformatf("clock %0d, bit %0d: expected %b, got %b", m, index, expected, scan_out[k]);
          errors[k]++;
        end
      end
      if (m % 250 == 0) begin
        $display("scan_shift_tb: %0d of %0d clocks", m, clocks);
        $fflush;
      end
    end

    // Report each chain
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      failures += errors[k];
      if (!active[k])
        continue;
      if (errors[k] == 0)
        $display("chain %2d: scan_in[%0d] -> scan_out[%0d], length %0d, %0d bits compared, pass",
                 k, k, k, length[k], compared[k]);
      else
        $display("chain %2d: scan_in[%0d] -> scan_out[%0d], length %0d, FAIL, %0d of %0d bits wrong, first at %s",
                 k, k, k, length[k], errors[k], compared[k], first_error[k]);
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
