// Enable reset invariant

module enable_reset #(
  parameter int SETTLE = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             enable_q,
  input  logic             aligned,
  input  logic             read_valid,
  input  logic             capture_valid,
  input  logic             row_valid,
  input  logic [8:0]       tag_valid,
  input  logic [5:0]       collector_valid,
  input  logic [8:0][1:0]  tag_index,
  input  logic [7:0]       framed,
  input  logic [47:0]      count,
  output logic             settled,
  output logic             enable_seen,
  output logic [17:0]      index_seen,
  output logic             broken);

  logic       running;
  logic [5:0] enabled_cycles;

  // Count the enabled cycles after the first cycle out of reset
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      running <= 1'b0;
      enabled_cycles <= '0;
    end
    else begin
      running <= 1'b1;
      if (running && enable_q && enabled_cycles != 6'(SETTLE))
        enabled_cycles <= enabled_cycles + 6'd1;
    end

  assign settled = enabled_cycles == 6'(SETTLE);

  // Show enable_q once both copies have loaded it out of reset
  assign enable_seen = running && enable_q;

  // Show each tag index while its tag is valid
  // The flattened array holds tag_index[0] in its top bits.
  always_comb
    for (int stage = 0; stage < 9; stage++)
      index_seen[2*stage +: 2] = tag_valid[stage] ? tag_index[8 - stage] : 2'd0;

  // Require an idle pipeline until the tiles settle
  // framed is cleared at a clock edge in reset, so it is required clear only once the reset has ended.
  always_comb begin
    broken = 1'b0;
    for (int link = 0; link < 8; link++) begin
      if (!running && (reset_n && framed[link] || count[6*link +: 6] != 6'd0))
        broken = 1'b1;
      if (!settled && count[6*link +: 6] > enabled_cycles)
        broken = 1'b1;
    end
    if (enabled_cycles > 6'(SETTLE) || !running && enabled_cycles != '0)
      broken = 1'b1;
    if (!settled && (aligned || read_valid || capture_valid || row_valid || tag_valid != '0 ||
                     collector_valid != '0))
      broken = 1'b1;
  end

endmodule
