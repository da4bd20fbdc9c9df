// SRAM BIST port

module tau_bist_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         bist_enable,
  input  logic         bist_write_enable,
  input  logic [7:0]   bist_write_select,
  input  logic [8:0]   bist_write_address,
  input  logic [31:0]  bist_write_data,
  input  logic         bist_read_enable,
  input  logic [3:0]   bist_read_select,
  input  logic [8:0]   bist_read_address,
  output logic [31:0]  bist_read_data,
  output logic         bist_mode,
  output logic         bist_guard,
  output logic         bist_active,
  output logic         write_allowed,
  output logic [7:0]   macro_write_enable,
  output logic [8:0]   macro_write_address,
  output logic [31:0]  macro_write_data,
  output logic [7:0]   macro_read_enable,
  output logic         macro_read_capture,
  output logic [8:0]   macro_read_address,
  input  logic [255:0] captured_data,
  input  logic [71:0]  write_pointer);

  logic        requested;
  logic        mode_delayed;
  logic        access;
  logic        write_request;
  logic [7:0]  write_select;
  logic        read_request;
  logic [3:0]  read_select;
  logic        read_pending;
  logic        read_captured;
  logic [3:0]  pending_source;
  logic [3:0]  read_source;
  logic [31:0] read_word;
  logic        data_clock;

  // Register the port
  // A reset clears the requests at once, so every BIST MEN pin falls with it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
    end
    else begin
      write_request <= bist_write_enable;
      read_request <= bist_read_enable;
    end

  always_ff @(posedge clk) begin
    write_select <= bist_write_select;
    macro_write_address <= bist_write_address;
    macro_write_data <= bist_write_data;
    read_select <= bist_read_select;
    macro_read_address <= bist_read_address;
  end

  // Switch BIST_EN one cycle after the port
  // A reset leaves BIST as bist_enable does, through these registers at clock edges, so BIST_EN
  // never changes at the assertion and the guard holds every MEN pin low around the change. Only
  // requested samples the reset, and bist_mode always takes a settled register.
  always_ff @(posedge clk)
    requested <= bist_enable && rst_n;

  always_ff @(posedge clk) begin
    bist_mode <= requested;
    mode_delayed <= bist_mode;
  end

  // Guard the cycles around each BIST_EN change
  // Every MEN pin must be low in the cycle before and the cycle after BIST_EN changes.
  assign bist_guard = requested != bist_mode || bist_mode != mode_delayed;
  assign bist_active = requested || bist_mode;
  assign write_allowed = !bist_active && !bist_guard;
  assign access = bist_mode && !bist_guard;

  // Drive the macro BIST pins
  assign macro_write_enable = write_select & {8{write_request && access}};

  for (genvar macro = 0; macro < 8; macro++) begin : g_read_enable
    assign macro_read_enable[macro] = read_request && access && read_select == 4'(macro);
  end

  // Track the read
  // The macro word is taken by the read side's capture register beside the
  // pins and multiplexed here one cycle later, because B_DOUT arrives too late
  // in the cycle to cross both banks.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_captured <= 1'b0;
    end
    else begin
      read_pending <= read_request && access;
      read_captured <= read_pending;
    end

  assign macro_read_capture = read_pending;

  always_ff @(posedge clk) begin
    pending_source <= read_select;
    read_source <= pending_source;
  end

  // Select the captured word or the write pointer
  assign read_word = read_source[3] ? {23'd0, write_pointer[9*read_source[2:0] +: 9]} : captured_data[32*read_source[2:0] +: 32];

  // Load the read data
  // The gate is also open in reset so that the reset value is taken at a
  // clock edge in a 2-state simulation.
  tau_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_captured || !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (data_clock));

  always_ff @(posedge data_clock or negedge rst_n)
    if (!rst_n)
      bist_read_data <= '0;
    else
      bist_read_data <= read_word;

endmodule
