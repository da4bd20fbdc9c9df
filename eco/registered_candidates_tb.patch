--- a/tb/tau_block_tb.sv
+++ b/tb/tau_block_tb.sv
@@ -191,6 +191,8 @@
       "bist":           run_bist();
       "extremes":       run_extremes();
       "review":         run_review();
+      "candidate_freeze": run_candidate_freeze();
+      "candidate_reset":  run_candidate_reset();
       default:          fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
--- a/tb/tau_tests.svh
+++ b/tb/tau_tests.svh
@@ -1148,3 +1148,136 @@
   expect_crossing(current_crossing() + 1);
   require_checks(60);
 endtask
+
+// Give every crossing a tau that qualifies
+// A blanked output then differs from an empty crossing.
+task automatic fill_qualifying(settings_t settings);
+  logic [127:0] data;
+  logic [3:0] valid;
+  for (int c = 0; c < CROSSINGS; c++)
+    do begin
+      stimulus[c] = random_crossing();
+      classify(stimulus[c], settings, data, valid);
+    end while (valid == '0);
+endtask
+
+// Freezes that begin or end in the cycle in which candidates leave
+// Each window gives the cycles, counted from the one in which a crossing's candidates are due, in
+// which the enable port is low. enable_q is low one cycle later, and the candidates leave only when
+// the window starts at the due cycle or after it.
+task automatic run_candidate_freeze();
+  settings_t settings;
+  int first [7] = '{-1, 0, -1, -4, 0, -3, -2};
+  int last [7] = '{-1, 0, 2, -1, 3, 0, -2};
+  int crossing;
+  int due;
+  bit leaves;
+  logic [127:0] want_data;
+  logic [3:0] want_valid;
+
+  set_skews(0, 2, 1, 1, 0, 2, 0, 1);
+  settings = random_settings(-2048);
+  fill_qualifying(settings);
+  begin_run(settings, 5);
+  settle(2);
+  expect_crossing(current_crossing() + 1);
+
+  for (int i = 0; i < 7; i++) begin
+    crossings_due++;
+    crossing = current_crossing() + 1;
+    wait_crossing(crossing);
+    due = cycle_number + 1 + 3*delay0_now() + 20;
+    leaves = first[i] >= 0;
+    $display("cycle %0d: enable low from cycle %0d to %0d, crossing %0d due in cycle %0d", cycle_number,
+             due + first[i], due + last[i], crossing, due);
+
+    // Drive the window and judge the due cycle and the four after it
+    while (cycle_number < due + 4) begin
+      next_cycle();
+      if (cycle_number == due + first[i])
+        enable = 1'b0;
+      if (cycle_number == due + last[i] + 1)
+        enable = 1'b1;
+      if (cycle_number == due) begin
+        classify(stimulus[crossing % CROSSINGS], test_settings, want_data, want_valid);
+        if (!leaves)
+          want_valid = '0;
+        if (cand_valid !== want_valid)
+          fail($sformatf("crossing %0d: cand_valid %b in its due cycle, %b wanted", crossing, cand_valid, want_valid));
+        else begin
+          for (int k = 0; k < 4; k++)
+            if (want_valid[k] && cand_data[32*k +: 32] !== want_data[32*k +: 32])
+              fail($sformatf("crossing %0d slot %0d: %h, stimulus gives %h", crossing, k, cand_data[32*k +: 32],
+                             want_data[32*k +: 32]));
+          crossings_seen++;
+          if (leaves)
+            $display("cycle %0d: crossing %0d out as expected (valid %b)", cycle_number, crossing, cand_valid);
+          else
+            $display("cycle %0d: crossing %0d blanked as expected", cycle_number, crossing);
+        end
+      end
+      else if (cycle_number > due && cand_valid != '0)
+        fail($sformatf("cand_valid %b %0d cycles after crossing %0d was due", cand_valid, cycle_number - due, crossing));
+    end
+    enable = 1'b1;
+    settle(1);
+  end
+  expect_crossing(current_crossing() + 1);
+  require_checks(20);
+endtask
+
+// Resets that begin just before candidates leave, or end in the cycle in which they would have left
+// rst_n falls lead cycles before the due cycle and rises one cycle later, with enable high
+// throughout. For a lead of 3 the synchronizer releases the block at the due edge, and for a lead
+// of 4 the due edge is the first one after reset. The links are not skewed, because after a reset in
+// mid-traffic skewed links would frame in different crossings and the delays would no longer match.
+task automatic run_candidate_reset();
+  settings_t settings;
+  int lead [4] = '{0, 1, 3, 4};
+  int crossing;
+  int due;
+  int latency;
+
+  set_skews(0, 0, 0, 0, 0, 0, 0, 0);
+  settings = random_settings(-2048);
+  fill_qualifying(settings);
+  begin_run(settings, 4);
+  settle(2);
+  expect_crossing(current_crossing() + 1);
+
+  for (int i = 0; i < 4; i++) begin
+    crossing = current_crossing() + 1;
+    wait_crossing(crossing);
+    due = cycle_number + 1 + 3*delay0_now() + 20;
+    $display("cycle %0d: reset from cycle %0d, crossing %0d due in cycle %0d", cycle_number, due - lead[i],
+             crossing, due);
+    while (cycle_number < due + 4) begin
+      next_cycle();
+      if (cycle_number == due - lead[i]) begin
+        rst_n = 1'b0;
+        #(period_ns * 0.1);
+        if (cand_valid != '0)
+          fail($sformatf("cand_valid %b just after rst_n fell", cand_valid));
+      end
+      if (cycle_number == due - lead[i] + 1)
+        rst_n = 1'b1;
+      if (cycle_number > due - lead[i] && cand_valid != '0)
+        fail($sformatf("cand_valid %b %0d cycles after rst_n fell", cand_valid, cycle_number - due + lead[i]));
+    end
+
+    // Configure again with enable low, since reset cleared the settings
+    $display("cycle %0d: nothing left after reset, configuring again", cycle_number);
+    enable = 1'b0;
+    send_settings(settings);
+    enable = 1'b1;
+    settle(1);
+    expect_crossing(current_crossing() + 1);
+  end
+
+  // Time a crossing after the last reset
+  measure_latency(current_crossing() + 1, latency);
+  $display("cycle %0d: latency %0d cycles after reset", cycle_number, latency);
+  if (latency != 19)
+    fail($sformatf("latency %0d cycles after reset, 19 expected", latency));
+  require_checks(10);
+endtask
