--- a/tb/tau_block_tb.sv
+++ b/tb/tau_block_tb.sv
@@ -193,6 +193,7 @@
       "review":         run_review();
       "candidate_freeze": run_candidate_freeze();
       "candidate_reset":  run_candidate_reset();
+      "scan_quiet":       run_scan_quiet();
       default:          fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
--- a/tb/tau_reference.svh
+++ b/tb/tau_reference.svh
@@ -210,7 +210,8 @@
   macro_read_pending = 0;
 
   // Perform the registered BIST requests
-  if (bist_mode && !guard) begin
+  // scan_mode keeps every macro idle, so nothing is read or written while it is high.
+  if (bist_mode && !guard && !scan_mode) begin
     if (request_read) begin
       macro_read_pending = 1;
       if (request_read_select < 8) begin
@@ -290,8 +291,10 @@
     end
     if (!enable_q)
       boundaries[l] = 0;
-    memory[l][3*write_frame[l] + write_word[l]] = value;
-    memory_known[l][3*write_frame[l] + write_word[l]] = 1;
+    if (!scan_mode) begin
+      memory[l][3*write_frame[l] + write_word[l]] = value;
+      memory_known[l][3*write_frame[l] + write_word[l]] = 1;
+    end
   end
 
   // Align the read side and launch reads
--- a/tb/tau_tests.svh
+++ b/tb/tau_tests.svh
@@ -1281,3 +1281,159 @@
     fail($sformatf("latency %0d cycles after reset, 19 expected", latency));
   require_checks(10);
 endtask
+
+// Words that show an SRAM access in scan
+function automatic logic [31:0] fill_word(int address);
+  return 32'hC5A0_0000 | 32'(address);
+endfunction
+
+function automatic logic [31:0] held_word(int macro);
+  return {24'hB0D0DA, 8'(macro)};
+endfunction
+
+// SRAMs idle in scan mode
+// Every word is filled through BIST and each macro's last read leaves its own word on B_DOUT, so a
+// write in scan changes a filled word and a read in scan changes what a BIST read returns there.
+// The reference does not follow the block in scan, so it stops judging until the reset that ends
+// scan. The case then goes on with the candidate reset case in functional mode, and stands for it
+// in the ECO's run list, because sign-off takes twelve runs at most.
+task automatic run_scan_quiet();
+  settings_t settings;
+  logic [12:0] requests [$];
+  int pointer [8];
+  int first_scan_cycle;
+  int changed;
+
+  set_skews(0, 2, 1, 0, 2, 1, 0, 1);
+  settings = random_settings(-2048);
+  fill_random(0, CROSSINGS);
+  begin_run(settings, 5);
+  settle(2);
+  expect_crossing(current_crossing() + 1);
+
+  // Fill every word, then read word 511 of each macro last
+  bist_enable = 1'b1;
+  repeat (3)
+    next_cycle();
+  $display("cycle %0d: filling all 512 words of every macro through BIST", cycle_number);
+  for (int a = 0; a < 512; a++)
+    bist_write(8'hFF, a, fill_word(a));
+  for (int m = 0; m < 8; m++)
+    bist_write(8'(1 << m), 511, held_word(m));
+  requests.delete();
+  for (int m = 0; m < 8; m++)
+    requests.push_back({4'(m), 9'd511});
+  bist_reads(requests);
+  for (int m = 0; m < 8; m++)
+    if (bist_results[m] !== held_word(m))
+      fail($sformatf("macro %0d: word 511 reads %h before scan, %h written", m, bist_results[m], held_word(m)));
+
+  // Leave BIST and enter scan before the writers resume
+  // BIST_EN falls at the second edge after bist_enable does, and the first functional write comes
+  // one edge after that, at the end of the exit guard.
+  bist_enable = 1'b0;
+  repeat (2)
+    next_cycle();
+  scan_mode = 1'b1;
+  checking = 1'b0;
+  first_scan_cycle = cycle_number;
+  $display("cycle %0d: scan_mode high, links running, enable and scan_enable toggling", cycle_number);
+
+  // Toggle enable and scan_enable under link traffic
+  for (int i = 0; i < 80; i++) begin
+    scan_enable = (i / 10) % 2 == 1;
+    if (i % 7 == 3)
+      enable = !enable;
+    next_cycle();
+  end
+
+  // Hold enable high long enough for the read side to align and read
+  scan_enable = 1'b0;
+  enable = 1'b1;
+  $display("cycle %0d: enable high for 200 cycles in scan, so the read side aligns", cycle_number);
+  repeat (200)
+    next_cycle();
+
+  // Request BIST writes and reads, first with scan_enable high
+  $display("cycle %0d: BIST requests in scan", cycle_number);
+  bist_enable = 1'b1;
+  scan_enable = 1'b1;
+  for (int i = 0; i < 12; i++) begin
+    bist_write_enable = i % 2 == 0;
+    bist_write_select = 8'hFF;
+    bist_write_address = 9'(100 + i);
+    bist_write_data = 32'h5CA0_0000 | 32'(i);
+    bist_read_enable = 1'b1;
+    bist_read_select = 4'(i % 8);
+    bist_read_address = 9'(100 + i);
+    next_cycle();
+  end
+  bist_write_enable = 1'b0;
+  bist_read_enable = 1'b0;
+  scan_enable = 1'b0;
+  repeat (4)
+    next_cycle();
+  bist_write(8'hFF, 300, 32'h5CA0_0300);
+  requests.delete();
+  for (int m = 0; m < 8; m++)
+    requests.push_back({4'(m), 9'(7*m + 3)});
+  bist_reads(requests);
+  for (int m = 0; m < 8; m++)
+    if (bist_results[m] !== held_word(m))
+      fail($sformatf("macro %0d: a BIST read in scan returns %h, but B_DOUT must hold %h, the word read before scan",
+                     m, bist_results[m], held_word(m)));
+  $display("cycle %0d: BIST reads in scan return the words held on B_DOUT", cycle_number);
+
+  // Leave BIST, shift a while longer, then end scan under reset
+  bist_enable = 1'b0;
+  scan_enable = 1'b1;
+  repeat (20) begin
+    enable = !enable;
+    next_cycle();
+  end
+  scan_enable = 1'b0;
+  enable = 1'b1;
+  rst_n = 1'b0;
+  next_cycle();
+  scan_mode = 1'b0;
+  $display("cycle %0d: scan_mode low after %0d cycles, with rst_n low", cycle_number, cycle_number - first_scan_cycle);
+  apply_reset(2);
+
+  // Enter BIST in the first cycle after reset and read every word back
+  next_cycle();
+  bist_enable = 1'b1;
+  repeat (3)
+    next_cycle();
+  requests.delete();
+  for (int l = 0; l < 8; l++)
+    requests.push_back({4'(8 + l), 9'd0});
+  bist_reads(requests);
+  for (int l = 0; l < 8; l++)
+    pointer[l] = int'(bist_results[l][8:0]);
+  $display("cycle %0d: reading back every word above the write pointers, link 0 at %0d", cycle_number, pointer[0]);
+  for (int m = 0; m < 8; m++) begin
+    requests.delete();
+    for (int a = 0; a < 512; a++)
+      requests.push_back({4'(m), 9'(a)});
+    bist_reads(requests);
+    changed = 0;
+    for (int a = pointer[m]; a < 512; a++) begin
+      logic [31:0] want = a == 511 ? held_word(m) : fill_word(a);
+      if (bist_results[a] !== want) begin
+        if (changed < 3)
+          fail($sformatf("macro %0d word %0d reads %h after scan, %h before it", m, a, bist_results[a], want));
+        changed++;
+      end
+    end
+    if (changed > 0)
+      fail($sformatf("macro %0d: %0d words changed in scan", m, changed));
+  end
+  if (errors == 0)
+    $display("cycle %0d: every macro kept its words through scan", cycle_number);
+
+  // Go on with the ports idle, as at the start of a run
+  bist_enable = 1'b0;
+  enable = 1'b0;
+  $display("cycle %0d: functional run after scan", cycle_number);
+  run_candidate_reset();
+endtask
