// Reset synchronizer

module tau_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n_sync);

  logic [1:0] stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};

  // Hand the raw reset to the flops in scan mode
  // The tester then controls every reset pin directly from rst_n.
  assign reset_n_sync = scan_mode ? rst_n : stage[1];

endmodule
