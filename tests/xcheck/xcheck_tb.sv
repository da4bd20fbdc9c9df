// Reset from unknown state

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD = 8.3167;
  localparam int  RESET_CYCLES = 5;
  localparam int  FROZEN_CYCLES = 25;
  localparam int  ENABLED_CYCLES = 50;
  localparam int  TILES = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         enable = 1'b0;
  wire  [127:0] cand_data;
  wire  [3:0]   cand_valid;
  wire  [31:0]  bist_read_data;
  wire  [15:0]  scan_out;

  logic [TILES-1:0] seed_valid;
  logic [TILES-1:0] row_valid;
  int               cycle = 0;
  bit               checking = 1'b0;
  int               unknowns = 0;

  always #(PERIOD / 2) clk = ~clk;

  // Hold the links, BIST and scan idle
  tau_block dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_data          (256'd0),
    .link_valid         (8'd0),
    .link_frame_start   (8'd0),
    .cand_data          (cand_data),
    .cand_valid         (cand_valid),
    .enable             (enable),
    .bist_enable        (1'b0),
    .bist_write_enable  (1'b0),
    .bist_read_enable   (1'b0),
    .bist_write_select  (8'd0),
    .bist_write_address (9'd0),
    .bist_read_address  (9'd0),
    .bist_write_data    (32'd0),
    .bist_read_select   (4'd0),
    .bist_read_data     (bist_read_data),
    .scan_enable        (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out));

  // Gather the tiles' valids
  assign seed_valid = {dut.u_tile5.seed_valid, dut.u_tile4.seed_valid, dut.u_tile3.seed_valid,
                       dut.u_tile2.seed_valid, dut.u_tile1.seed_valid, dut.u_tile0.seed_valid};
  assign row_valid = {dut.u_tile5.row_valid, dut.u_tile4.row_valid, dut.u_tile3.row_valid,
                      dut.u_tile2.row_valid, dut.u_tile1.row_valid, dut.u_tile0.row_valid};

  // Report a signal that holds an unknown bit
  task automatic check(string name, logic [127:0] value, int width);
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i])) begin
        if (unknowns == 0 && width == 1)
          $display("xcheck_tb: first unknown: %s = %b in cycle %0d (%0t ps)", name, value[i], cycle, $time);
        else if (unknowns == 0)
          $display("xcheck_tb: first unknown: %s[%0d] = %b in cycle %0d (%0t ps)", name, i, value[i], cycle, $time);
        unknowns++;
        return;
      end
  endtask

  // Check the control outputs just before every rising edge
  always @(negedge clk)
    if (checking) begin
      check("cand_valid", 128'(cand_valid), 4);
      check("bist_read_data", 128'(bist_read_data), 32);
      check("scan_out", 128'(scan_out), 16);
      for (int t = 0; t < TILES; t++) begin
        check($sformatf("u_tile%0d.seed_valid", t), 128'(seed_valid[t]), 1);
        check($sformatf("u_tile%0d.row_valid", t), 128'(row_valid[t]), 1);
      end
    end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    // Assert the reset on the unknown power-up state, with the clock running
    // The reset falls from unknown before the first edge. Checking starts after that edge, which
    // has cleared the synchronizer's flops.
    #(PERIOD / 8) rst_n = 1'b0;
    $display("xcheck_tb: reset asserted from unknown state for %0d cycles", RESET_CYCLES);
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);

    // Release and idle, frozen and then enabled
    #(PERIOD / 4) rst_n = 1'b1;
    $display("xcheck_tb: reset released, %0d cycles with enable low", FROZEN_CYCLES);
    repeat (FROZEN_CYCLES) @(posedge clk);
    #(PERIOD / 4) enable = 1'b1;
    $display("xcheck_tb: %0d cycles with enable high", ENABLED_CYCLES);
    repeat (ENABLED_CYCLES) @(posedge clk);

    @(negedge clk);
    if (unknowns == 0) begin
      $display("xcheck_tb: no unknown control output in %0d cycles", cycle - 1);
      $display("XCHECK PASS");
    end else begin
      $display("xcheck_tb: %0d signal checks found an unknown bit", unknowns);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
