// Read channel of one link

module tau_read_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        pointer_enable,
  input  logic        capture_enable,
  input  logic        load,
  input  logic [7:0]  frame,
  input  logic [5:0]  delay,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic [31:0] captured);

  localparam logic [8:0] LAST_ADDRESS = 9'd509;
  localparam logic [7:0] FRAMES       = 8'd170;

  logic       pointer_clock;
  logic       capture_clock;
  logic [8:0] back_frame;
  logic [7:0] start_frame;
  logic [8:0] start_address;

  // Step back by the delay, modulo 170 frames
  assign back_frame = {1'b0, frame} - {3'd0, delay};
  assign start_frame = back_frame[8] ? back_frame[7:0] + FRAMES : back_frame[7:0];
  assign start_address = {start_frame, 1'b0} + {1'b0, start_frame};

  // Load or advance the read pointer
  // The pointer drives B_ADDR directly, so it is also the read address register.
  tau_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .scan_enable (scan_enable),
    .gated_clk   (pointer_clock));

  always_ff @(posedge pointer_clock or negedge rst_n)
    if (!rst_n)
      read_address <= '0;
    else if (load)
      read_address <= start_address;
    else if (read_address == LAST_ADDRESS)
      read_address <= '0;
    else
      read_address <= read_address + 9'd1;

  // Capture the macro output
  // B_DOUT arrives 6.62 ns after B_CLK at the slow corner, so nothing may sit in front of this register.
  tau_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clock));

  always_ff @(posedge capture_clock)
    captured <= read_data;

endmodule
