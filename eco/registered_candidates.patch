--- a/rtl/tau_block.sv
+++ b/rtl/tau_block.sv
@@ -437,6 +437,7 @@
     .clk         (clk),
     .rst_n       (reset_n_sync),
     .enable      (enable_q),
+    .next_enable (enable),
     .scan_enable (scan_enable),
     .discard     (discard),
     .row_valid   (row_valid),
--- a/rtl/tau_collector.sv
+++ b/rtl/tau_collector.sv
@@ -3,6 +3,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         enable,
+  input  logic         next_enable,
   input  logic         scan_enable,
   input  logic         discard,
   input  logic         row_valid,
@@ -23,7 +24,11 @@
   logic                    select_valid;
   logic                    crossing_open;
   logic                    final_valid;
-  logic                    output_valid;
+  // output_valid no longer gates the port. It is kept as the register of
+  // release 1.0, which marks the cycle in which candidates leave, so that the
+  // scan chains keep their lengths and the checker below can compare the
+  // registered valids with it.
+  (* keep *) logic         output_valid;
   logic [1:0]              input_index;
   logic [1:0]              compare_index;
   logic [1:0]              select_index;
@@ -145,14 +150,20 @@
     .best_valid (best_valid));
 
   // Load the candidates after row 2
-  always_ff @(posedge output_clk) begin
+  always_ff @(posedge output_clk)
     cand_data <= best_data;
-    cand_filled <= best_valid;
-  end
 
-  // Drive the valids for one cycle
-  // The enable term blanks an output loaded at the edge that starts a freeze.
-  assign cand_valid = cand_filled & {4{output_valid && enable}};
+  // Register the valids for one cycle
+  // They load on the free clock with the enable port, which is the next
+  // cycle's enable, so that an output loaded at the edge that starts a
+  // freeze leaves with every valid low.
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      cand_filled <= '0;
+    else
+      cand_filled <= best_valid & {4{final_valid && keep && next_enable}};
+
+  assign cand_valid = cand_filled;
 
 `ifndef SYNTHESIS
   // Check the output spacing
@@ -170,6 +181,8 @@
     else if (|cand_valid) begin
       assert (!reset_seen || enabled_cycles >= 2)
         else $error("cand_valid repeated within three enabled cycles");
+      assert (!reset_seen || output_valid && enable)
+        else $error("cand_valid high outside an output cycle of release 1.0");
       enabled_cycles <= 0;
     end
     else if (enable)
