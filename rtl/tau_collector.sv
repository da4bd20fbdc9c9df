// Tau candidate collector
module tau_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         next_enable,
  input  logic         scan_enable,
  input  logic         discard,
  input  logic         row_valid,
  input  logic [1:0]   row_index,
  input  logic [5:0]   seed_valid,
  input  logic [191:0] seed_data,
  input  logic [11:0]  min_score,
  output logic [127:0] cand_data,
  output logic [3:0]   cand_valid);

  localparam int TILE_LATENCY = 9;

  logic                    keep;
  logic [TILE_LATENCY-1:0] tag_valid;
  logic [1:0]              tag_index [TILE_LATENCY];
  logic                    input_valid;
  logic                    compare_valid;
  logic                    select_valid;
  logic                    crossing_open;
  logic                    final_valid;
  // output_valid no longer gates the port. It is kept as the register of
  // release 1.0, which marks the cycle in which candidates leave, so that the
  // scan chains keep their lengths and the checker below can compare the
  // registered valids with it.
  (* keep *) logic         output_valid;
  logic [1:0]              input_index;
  logic [1:0]              compare_index;
  logic [1:0]              select_index;
  logic [5:0]              input_seed_valid;
  logic [191:0]            input_seed_data;
  logic [127:0]            sorted_data;
  logic [3:0]              sorted_valid;
  logic [127:0]            best_data;
  logic [3:0]              best_valid;
  logic [3:0]              cand_filled;
  logic                    tag_clk;
  logic                    input_clk;
  logic                    compare_clk;
  logic                    select_clk;
  logic                    merge_clk;
  logic                    output_clk;

  // Stage valids
  // These flops run on the free clock because a freeze or a discard must
  // clear them while the stage clocks are stopped. A crossing is closed by
  // every clear and opens again only at a merged row 0, so rows 1 and 2
  // arriving alone after a clear never reach the output.
  assign keep = enable && !discard;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_valid <= '0;
      input_valid <= 1'b0;
      compare_valid <= 1'b0;
      select_valid <= 1'b0;
      crossing_open <= 1'b0;
      final_valid <= 1'b0;
      output_valid <= 1'b0;
    end
    else begin
      tag_valid <= {tag_valid[TILE_LATENCY-2:0], row_valid} & {TILE_LATENCY{keep}};
      input_valid <= tag_valid[TILE_LATENCY-1] && keep;
      compare_valid <= input_valid && keep;
      select_valid <= compare_valid && keep;
      crossing_open <= (crossing_open || select_valid && select_index == 2'd0) && keep;
      final_valid <= select_valid && select_index == 2'd2 && crossing_open && keep;
      output_valid <= final_valid && keep;
    end

  // Stage clock gates
  tau_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (tag_clk));

  tau_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (enable && tag_valid[TILE_LATENCY-1]),
    .scan_enable (scan_enable),
    .gated_clk   (input_clk));

  tau_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (enable && input_valid),
    .scan_enable (scan_enable),
    .gated_clk   (compare_clk));

  tau_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (enable && compare_valid),
    .scan_enable (scan_enable),
    .gated_clk   (select_clk));

  tau_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (enable && select_valid),
    .scan_enable (scan_enable),
    .gated_clk   (merge_clk));

  tau_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (enable && final_valid),
    .scan_enable (scan_enable),
    .gated_clk   (output_clk));

  // Delay the row tag to meet its seeds
  always_ff @(posedge tag_clk) begin
    tag_index[0] <= row_index;
    for (int i = 1; i < TILE_LATENCY; i++)
      tag_index[i] <= tag_index[i-1];
  end

  // Register the seeds at the input
  always_ff @(posedge input_clk) begin
    input_index <= tag_index[TILE_LATENCY-1];
    input_seed_valid <= seed_valid;
    input_seed_data <= seed_data;
  end

  // Sort the six new seeds
  always_ff @(posedge compare_clk)
    compare_index <= input_index;

  always_ff @(posedge select_clk)
    select_index <= compare_index;

  tau_collector_sort u_sort (
    .compare_clk  (compare_clk),
    .select_clk   (select_clk),
    .seed_valid   (input_seed_valid),
    .seed_data    (input_seed_data),
    .min_score    (min_score),
    .sorted_data  (sorted_data),
    .sorted_valid (sorted_valid));

  // Merge into the running best four
  tau_collector_merge u_merge (
    .merge_clk  (merge_clk),
    .restart    (select_index == 2'd0),
    .new_data   (sorted_data),
    .new_valid  (sorted_valid),
    .best_data  (best_data),
    .best_valid (best_valid));

  // Load the candidates after row 2
  always_ff @(posedge output_clk)
    cand_data <= best_data;

  // Register the valids for one cycle
  // They load on the free clock with the enable port, which is the next
  // cycle's enable, so that an output loaded at the edge that starts a
  // freeze leaves with every valid low.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cand_filled <= '0;
    else
      cand_filled <= best_valid & {4{final_valid && keep && next_enable}};

  assign cand_valid = cand_filled;

`ifndef SYNTHESIS
  // Check the output spacing
  // The check holds off until the first reset, because the outputs follow
  // the power-up state of the flops before it. reset_seen is a 2-state bit,
  // so it starts at 0 from every register start.
  bit          reset_seen;
  int unsigned enabled_cycles;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_seen <= 1'b1;
      enabled_cycles <= 3;
    end
    else if (|cand_valid) begin
      assert (!reset_seen || enabled_cycles >= 2)
        else $error("cand_valid repeated within three enabled cycles");
      assert (!reset_seen || output_valid && enable)
        else $error("cand_valid high outside an output cycle of release 1.0");
      enabled_cycles <= 0;
    end
    else if (enable)
      enabled_cycles <= enabled_cycles + 1;
`endif

endmodule
