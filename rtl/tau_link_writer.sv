// Link writer

module tau_link_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        bist_active,
  input  logic        write_allowed,
  input  logic [31:0] link_data,
  input  logic        link_valid,
  input  logic        link_frame_start,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [8:0]  write_pointer,
  output logic [7:0]  next_frame,
  output logic        boundary_start,
  output logic        unframe,
  output logic        count_full);

  localparam logic [31:0] ZERO_WORD    = 32'h8000_0000;
  localparam logic [7:0]  LAST_FRAME   = 8'd169;
  localparam logic [8:0]  LAST_ADDRESS = 9'd509;
  localparam logic [5:0]  FULL_COUNT   = 6'd42;

  logic       framed;
  logic [7:0] frame;
  logic [1:0] word;
  logic [8:0] address;
  logic [5:0] count;
  logic       frame_start;
  logic       boundary;
  logic       framing;
  logic       take_word;
  logic       new_frame;
  logic       wrap;
  logic [7:0] frame_increment;
  logic [1:0] next_word;
  logic [8:0] address_step;

  // Classify the frame start
  assign frame_start = link_valid && link_frame_start;
  assign boundary = word == 2'd2;
  assign framing = write_allowed && !framed && frame_start;
  assign unframe = write_allowed && framed && frame_start && !boundary;
  assign boundary_start = write_allowed && framed && frame_start && boundary;

  // Choose the word to write
  assign take_word = framed ? link_valid && !(frame_start && !boundary) : frame_start;
  assign write_data = take_word ? link_data : ZERO_WORD;

  // Find the next location
  // A framing start skips the rest of the current frame, so the address
  // steps by three minus the word.
  assign new_frame = boundary || framing;
  assign frame_increment = frame == LAST_FRAME ? 8'd0 : frame + 8'd1;
  assign next_frame = new_frame ? frame_increment : frame;
  assign next_word = new_frame ? 2'd0 : word + 2'd1;
  assign address_step = framing ? 9'd3 - {7'd0, word} : 9'd1;
  assign wrap = new_frame && frame == LAST_FRAME;
  assign write_address = wrap ? 9'd0 : address + address_step;

  // Report the next location for readback
  // Locations hold while writes are stopped, so this equals the pointer
  // at BIST entry for as long as BIST reads can be made.
  assign write_pointer = address == LAST_ADDRESS ? 9'd0 : address + 9'd1;

  // Advance the location
  // The location and framing reset at a clock edge, not at the assertion, so that A_ADDR and A_DIN
  // hold while the wrapper takes A_MEN low and no reset near an edge can move a write to another word.
  always_ff @(posedge clk)
    if (!rst_n) begin
      frame <= LAST_FRAME;
      word <= 2'd2;
      address <= LAST_ADDRESS;
    end
    else if (write_allowed) begin
      frame <= next_frame;
      word <= next_word;
      address <= write_address;
    end

  // Track framing
  always_ff @(posedge clk)
    if (!rst_n)
      framed <= 1'b0;
    else
      framed <= framing || framed && write_allowed && !unframe;

  // Count boundaries since framing
  // The read pointer is the last boundary less at most 41 frames, so 42 counted boundaries keep
  // every frame read after the alignment behind the first boundary counted.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= '0;
    else if (!framed || unframe || !enable || bist_active)
      count <= '0;
    else if (boundary_start && count != FULL_COUNT)
      count <= count + 6'd1;

  assign count_full = count == FULL_COUNT;

endmodule
