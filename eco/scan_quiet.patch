--- a/rtl/tau_block.sv
+++ b/rtl/tau_block.sv
@@ -176,6 +176,7 @@
     .rst_n              (reset_n_sync),
     .read_clock_enable  (enable_q),
     .scan_enable        (scan_enable),
+    .scan_mode          (scan_mode),
     .write_enable       (write_allowed),
     .write_address      (write_address[8:0]),
     .write_data         (write_data[31:0]),
@@ -195,6 +196,7 @@
     .rst_n              (reset_n_sync),
     .read_clock_enable  (enable_q),
     .scan_enable        (scan_enable),
+    .scan_mode          (scan_mode),
     .write_enable       (write_allowed),
     .write_address      (write_address[17:9]),
     .write_data         (write_data[63:32]),
@@ -214,6 +216,7 @@
     .rst_n              (reset_n_sync),
     .read_clock_enable  (enable_q),
     .scan_enable        (scan_enable),
+    .scan_mode          (scan_mode),
     .write_enable       (write_allowed),
     .write_address      (write_address[26:18]),
     .write_data         (write_data[95:64]),
@@ -233,6 +236,7 @@
     .rst_n              (reset_n_sync),
     .read_clock_enable  (enable_q),
     .scan_enable        (scan_enable),
+    .scan_mode          (scan_mode),
     .write_enable       (write_allowed),
     .write_address      (write_address[35:27]),
     .write_data         (write_data[127:96]),
@@ -252,6 +256,7 @@
     .rst_n              (reset_n_sync),
     .read_clock_enable  (enable_q),
     .scan_enable        (scan_enable),
+    .scan_mode          (scan_mode),
     .write_enable       (write_allowed),
     .write_address      (write_address[44:36]),
     .write_data         (write_data[159:128]),
@@ -271,6 +276,7 @@
     .rst_n              (reset_n_sync),
     .read_clock_enable  (enable_q),
     .scan_enable        (scan_enable),
+    .scan_mode          (scan_mode),
     .write_enable       (write_allowed),
     .write_address      (write_address[53:45]),
     .write_data         (write_data[191:160]),
@@ -290,6 +296,7 @@
     .rst_n              (reset_n_sync),
     .read_clock_enable  (enable_q),
     .scan_enable        (scan_enable),
+    .scan_mode          (scan_mode),
     .write_enable       (write_allowed),
     .write_address      (write_address[62:54]),
     .write_data         (write_data[223:192]),
@@ -309,6 +316,7 @@
     .rst_n              (reset_n_sync),
     .read_clock_enable  (enable_q),
     .scan_enable        (scan_enable),
+    .scan_mode          (scan_mode),
     .write_enable       (write_allowed),
     .write_address      (write_address[71:63]),
     .write_data         (write_data[255:224]),
--- a/rtl/tau_sram.sv
+++ b/rtl/tau_sram.sv
@@ -5,6 +5,7 @@
   input  logic        rst_n,
   input  logic        read_clock_enable,
   input  logic        scan_enable,
+  input  logic        scan_mode,
   input  logic        write_enable,
   input  logic [8:0]  write_address,
   input  logic [31:0] write_data,
@@ -30,10 +31,12 @@
     .gated_clk   (read_clock));
 
   // Port A writes, port B reads
-  // The byte masks are tied high and DLY is tied to 1 as the datasheet requires.
+  // The byte masks are tied high and DLY is tied to 1 as the datasheet requires. scan_mode holds
+  // every MEN pin and BIST_EN low, so that scan neither writes nor reads the array. Each pin keeps a
+  // term of its own, since the layout makes each one with its own spare nor2b at the pin edge.
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (write_enable),
+    .A_MEN       (write_enable && !scan_mode),
     .A_WEN       (1'b1),
     .A_REN       (1'b0),
     .A_ADDR      (write_address),
@@ -42,15 +45,15 @@
     .A_DOUT      (),
     .A_BM        ('1),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_mode),
-    .A_BIST_MEN  (bist_write_enable),
+    .A_BIST_EN   (bist_mode && !scan_mode),
+    .A_BIST_MEN  (bist_write_enable && !scan_mode),
     .A_BIST_WEN  (1'b1),
     .A_BIST_REN  (1'b0),
     .A_BIST_ADDR (bist_write_address),
     .A_BIST_DIN  (bist_write_data),
     .A_BIST_BM   ('1),
     .B_CLK       (read_clock),
-    .B_MEN       (read_enable),
+    .B_MEN       (read_enable && !scan_mode),
     .B_WEN       (1'b0),
     .B_REN       (1'b1),
     .B_ADDR      (read_address),
@@ -59,8 +62,8 @@
     .B_DOUT      (read_data),
     .B_BM        ('1),
     .B_BIST_CLK  (clk),
-    .B_BIST_EN   (bist_mode),
-    .B_BIST_MEN  (bist_read_enable),
+    .B_BIST_EN   (bist_mode && !scan_mode),
+    .B_BIST_MEN  (bist_read_enable && !scan_mode),
     .B_BIST_WEN  (1'b0),
     .B_BIST_REN  (1'b1),
     .B_BIST_ADDR (bist_read_address),
@@ -76,9 +79,28 @@
 
   // Check that the ports never meet on one word
   always_ff @(posedge clk)
-    if (rst_n && !bist_mode && read_clock_enable && write_enable && read_enable)
+    if (rst_n && !scan_mode && !bist_mode && read_clock_enable && write_enable && read_enable)
       assert (write_address != read_address)
         else $error("SRAM ports A and B address word %0d in one cycle", write_address);
+
+  // Check the enable pins on the macro itself
+  // An unknown pin after reset means that scan_mode is not connected here, which only a four-state
+  // simulator can show.
+  logic [5:0] quiet_pins;
+
+  assign quiet_pins = {u_macro.A_MEN, u_macro.A_BIST_EN, u_macro.A_BIST_MEN,
+                       u_macro.B_MEN, u_macro.B_BIST_EN, u_macro.B_BIST_MEN};
+
+  always_ff @(posedge clk)
+    if (rst_n) begin
+      assert (!$isunknown(quiet_pins))
+        else $error("SRAM pins not driven: A_MEN %b A_BIST_EN %b A_BIST_MEN %b B_MEN %b B_BIST_EN %b B_BIST_MEN %b",
+                    quiet_pins[5], quiet_pins[4], quiet_pins[3], quiet_pins[2], quiet_pins[1], quiet_pins[0]);
+      if (scan_mode)
+        assert (quiet_pins == '0)
+          else $error("SRAM pins high in scan mode: A_MEN %b A_BIST_EN %b A_BIST_MEN %b B_MEN %b B_BIST_EN %b B_BIST_MEN %b",
+                      quiet_pins[5], quiet_pins[4], quiet_pins[3], quiet_pins[2], quiet_pins[1], quiet_pins[0]);
+    end
 `endif
 
 endmodule
