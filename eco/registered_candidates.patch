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
@@ -23,7 +24,6 @@
   logic                    select_valid;
   logic                    crossing_open;
   logic                    final_valid;
-  logic                    output_valid;
   logic [1:0]              input_index;
   logic [1:0]              compare_index;
   logic [1:0]              select_index;
@@ -56,7 +56,6 @@
       select_valid <= 1'b0;
       crossing_open <= 1'b0;
       final_valid <= 1'b0;
-      output_valid <= 1'b0;
     end
     else begin
       tag_valid <= {tag_valid[TILE_LATENCY-2:0], row_valid} & {TILE_LATENCY{keep}};
@@ -65,7 +64,6 @@
       select_valid <= compare_valid && keep;
       crossing_open <= (crossing_open || select_valid && select_index == 2'd0) && keep;
       final_valid <= select_valid && select_index == 2'd2 && crossing_open && keep;
-      output_valid <= final_valid && keep;
     end
 
   // Stage clock gates
@@ -145,14 +143,20 @@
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
