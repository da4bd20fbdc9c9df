// Configuration decoder

module tau_config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [31:0] link_data,
  input  logic        link_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_address,
  output logic [15:0] cfg_data,
  output logic [47:0] delay,
  output logic [11:0] min_score);

  localparam logic [11:0] MIN_SCORE_ADDRESS = 12'h010;
  localparam logic [5:0]  LONGEST_DELAY     = 6'd41;

  logic        config_word;
  logic        tile_write;
  logic        top_write;
  logic [11:0] address;
  logic [5:0]  delay_value;
  logic        bus_clock;
  logic        score_write;
  logic        score_clock;
  logic [7:0]  delay_write;
  logic [7:0]  delay_clock;

  // Decode the word
  assign config_word = link_valid && link_data[31:30] == 2'b01;
  assign address = link_data[27:16];
  assign tile_write = config_word && link_data[29:28] == 2'd0 && address[11:8] == 4'd0;
  assign top_write = config_word && link_data[29:28] == 2'd1;

  // Drive the tile write bus
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cfg_write <= 1'b0;
    else
      cfg_write <= tile_write;

  tau_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (tile_write),
    .scan_enable (scan_enable),
    .gated_clk   (bus_clock));

  always_ff @(posedge bus_clock) begin
    cfg_address <= address[7:0];
    cfg_data <= link_data[15:0];
  end

  // Clamp the delay to 1..41
  always_comb
    if (link_data[5:0] == 6'd0)
      delay_value = 6'd1;
    else if (link_data[5:0] > LONGEST_DELAY)
      delay_value = LONGEST_DELAY;
    else
      delay_value = link_data[5:0];

  // Hold the link delays
  // Every gate with reset flops behind it is also opened in reset. A 2-state
  // simulation that starts with the reset already low sees no reset edge, so
  // these flops take their reset value at a clock edge instead.
  for (genvar link = 0; link < 8; link++) begin : g_delay
    logic [5:0] value;

    assign delay_write[link] = top_write && address == 12'(link);

    tau_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (delay_write[link] || !rst_n),
      .scan_enable (scan_enable),
      .gated_clk   (delay_clock[link]));

    always_ff @(posedge delay_clock[link] or negedge rst_n)
      if (!rst_n)
        value <= 6'd1;
      else
        value <= delay_value;

    assign delay[6*link +: 6] = value;
  end

  // Hold the minimum score
  assign score_write = top_write && address == MIN_SCORE_ADDRESS;

  tau_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_write || !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (score_clock));

  always_ff @(posedge score_clock or negedge rst_n)
    if (!rst_n)
      min_score <= '0;
    else
      min_score <= link_data[11:0];

endmodule
