// Read alignment and row broadcast

module tau_read_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         scan_enable,
  input  logic         bist_active,
  input  logic         bist_guard,
  input  logic         bist_capture,
  input  logic [63:0]  frame,
  input  logic [47:0]  delay,
  input  logic         first_boundary_start,
  input  logic [7:0]   unframe,
  input  logic [7:0]   count_full,
  output logic [71:0]  read_address,
  output logic         read_enable,
  input  logic [255:0] read_data,
  output logic [255:0] captured,
  output logic [255:0] row_data,
  output logic         row_valid,
  output logic [1:0]   row_index,
  output logic         discard);

  logic         aligned;
  logic         align;
  logic         keep;
  logic         any_unframe;
  logic         pointer_enable;
  logic         capture_enable;
  logic         row_enable;
  logic         read_valid;
  logic         capture_valid;
  logic [1:0]   row_count;
  logic [1:0]   read_index;
  logic [1:0]   capture_index;
  logic         count_clock;
  logic         capture_clock;
  logic         row_clock;

  // Decide alignment
  // Link 0's frame start on a boundary arms every pointer in the same cycle,
  // once each link has counted 42 boundaries.
  assign any_unframe = |unframe;
  assign align = !aligned && enable && !bist_active && !any_unframe && first_boundary_start && &count_full;
  assign keep = aligned && enable && !bist_active && !any_unframe;
  assign discard = aligned && (bist_active || any_unframe);

  // Stage valids
  // These run on the free clock because a freeze must clear them while the
  // stage clocks are stopped, so no stale row is offered at the first edge after it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      aligned <= 1'b0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      row_valid <= 1'b0;
    end
    else begin
      aligned <= align || keep;
      read_valid <= keep;
      capture_valid <= keep && read_valid;
      row_valid <= keep && capture_valid;
    end

  // Read while aligned
  assign read_enable = aligned && !bist_guard;

  // Enable the stage clocks
  // Each gate is also open in reset so that a 2-state simulation, which may
  // start with the reset already low, still loads the reset values.
  assign pointer_enable = enable && (aligned || align) || !rst_n;
  assign capture_enable = enable && read_valid || bist_capture || !rst_n;
  assign row_enable = enable && capture_valid || !rst_n;

  // Pointers and captures

  for (genvar link = 0; link < 8; link++) begin : g_channel
    tau_read_channel u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_enable    (scan_enable),
      .pointer_enable (pointer_enable),
      .capture_enable (capture_enable),
      .load           (align),
      .frame          (frame[8*link +: 8]),
      .delay          (delay[6*link +: 6]),
      .read_address   (read_address[9*link +: 9]),
      .read_data      (read_data[32*link +: 32]),
      .captured       (captured[32*link +: 32]));
  end

  // Count rows of the crossing
  tau_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .scan_enable (scan_enable),
    .gated_clk   (count_clock));

  always_ff @(posedge count_clock or negedge rst_n)
    if (!rst_n) begin
      row_count <= '0;
      read_index <= '0;
    end
    else begin
      row_count <= align || row_count == 2'd2 ? 2'd0 : row_count + 2'd1;
      read_index <= row_count;
    end

  // Carry the row index with the capture
  tau_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clock));

  always_ff @(posedge capture_clock or negedge rst_n)
    if (!rst_n)
      capture_index <= '0;
    else
      capture_index <= read_index;

  // Register the row for the tiles
  tau_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .scan_enable (scan_enable),
    .gated_clk   (row_clock));

  always_ff @(posedge row_clock)
    row_data <= captured;

  always_ff @(posedge row_clock or negedge rst_n)
    if (!rst_n)
      row_index <= '0;
    else
      row_index <= capture_index;

endmodule
