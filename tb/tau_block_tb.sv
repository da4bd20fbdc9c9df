// Tau block testbench

`timescale 1ns/1ps

module tau_block_tb;

  localparam int WATCHDOG_CYCLES = 12000;

  real          period_ns = 8.3167;
  string        test_name;
  int           errors = 0;
  int           cycle_number = -1;
  int           checked_crossings = 0;
  bit           checking = 1'b0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] link_data = '0;
  logic [7:0]   link_valid = '0;
  logic [7:0]   link_frame_start = '0;
  logic         enable = 1'b0;
  logic         bist_enable = 1'b0;
  logic         bist_write_enable = 1'b0;
  logic [7:0]   bist_write_select = '0;
  logic [8:0]   bist_write_address = '0;
  logic [31:0]  bist_write_data = '0;
  logic         bist_read_enable = 1'b0;
  logic [3:0]   bist_read_select = '0;
  logic [8:0]   bist_read_address = '0;
  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [127:0] cand_data;
  logic [3:0]   cand_valid;
  logic [31:0]  bist_read_data;
  logic [15:0]  scan_out;

  task automatic fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle_number, message);
  endtask

  `include "tau_classify.svh"
  `include "tau_crossings.svh"
  `include "tau_reference.svh"
  `include "tau_stimulus.svh"
  `include "tau_tests.svh"

  tau_block dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_data          (link_data),
    .link_valid         (link_valid),
    .link_frame_start   (link_frame_start),
    .cand_data          (cand_data),
    .cand_valid         (cand_valid),
    .enable             (enable),
    .bist_enable        (bist_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_write_select  (bist_write_select),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_select   (bist_read_select),
    .bist_read_address  (bist_read_address),
    .bist_read_data     (bist_read_data),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Reference and watchdog
  always @(posedge clk) begin
    cycle_number++;
    if (!rst_n)
      checking = 1;
    reference_edge(cycle_number);
    if (cycle_number == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s did not end", test_name));
      finish_run();
    end
  end

  // Compare the outputs of the cycle
  always @(negedge clk) begin
    int mode;
    logic [3:0] want_valid;
    logic [31:0] want_bist;
    bit bist_known;
    bit wrong;

    mode = expected_cand_mode;
    want_valid = expected_cand_valid;
    want_bist = expected_bist_data;
    bist_known = expected_bist_known;
    if (!rst_n) begin
      mode = ALIVE;
      want_valid = '0;
      want_bist = '0;
      bist_known = 1;
    end
    if (mode == OPTIONAL && cand_valid == '0)
      mode = UNJUDGED;
    if (checking && mode != UNJUDGED) begin
      wrong = cand_valid !== want_valid;
      for (int k = 0; k < 4; k++)
        if (want_valid[k] && cand_data[32*k +: 32] !== expected_cand_data[32*k +: 32])
          wrong = 1;
      if (wrong)
        fail($sformatf("candidates valid %b data %h, reference valid %b data %h",
                       cand_valid, cand_data, want_valid, expected_cand_data));
      else if (want_valid != '0)
        checked_crossings++;
    end
    if (checking && bist_known && bist_read_data !== want_bist)
      fail($sformatf("bist_read_data %h, reference %h", bist_read_data, want_bist));
  end

  // Candidate port rules
  bit enable_seen;
  int last_candidate_cycle = -100;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      enable_seen <= 1'b0;
    else
      enable_seen <= enable;

  always @(negedge clk)
    if (checking && cand_valid != '0) begin
      assert (enable_seen)
      else fail("cand_valid high in a frozen cycle");
      assert (cycle_number - last_candidate_cycle >= 3)
      else fail($sformatf("cand_valid high again %0d cycles after the last crossing", cycle_number - last_candidate_cycle));
      last_candidate_cycle = cycle_number;
    end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle_number);
    $display("%s: %0d cycles, %0d candidate crossings checked, %0d errors", test_name, cycle_number, checked_crossings, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Run selection
  initial begin
    // Clear the bench state, since gate-level runs start every variable at random
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 512; a++)
        memory_known[m][a] = 0;
    for (int i = 0; i < FLIGHT; i++)
      flight_used[i] = 0;
    engine_on = 0;
    replay_mode = 0;
    crossings_due = 0;
    crossings_seen = 0;
    checks_open = 0;
    for (int l = 0; l < 8; l++) begin
      skew[l] = 0;
      gap_first[l] = -1;
      gap_last[l] = -1;
      slip_word[l] = -1;
      stray_word[l] = -1;
      unframed_until[l] = -1;
      unlocked_word[l] = -1;
      driven_word[l] = -1;
    end
    last_config_edge = -1000;
    last_delay_edge = -1000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clock period %0.4f ns", test_name, period_ns);
    case (test_name)
      "workload":       run_workload();
      "model_random":   run_vectors("model_random");
      "model_extremes": run_vectors("model_extremes");
      "model_control":  run_vectors("model_control");
      "freeze":         run_freeze();
      "reset":          run_reset();
      "links":          run_links();
      "bist":           run_bist();
      "extremes":       run_extremes();
      "review":         run_review();
      "candidate_freeze": run_candidate_freeze();
      "candidate_reset":  run_candidate_reset();
      "scan_quiet":       run_scan_quiet();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
