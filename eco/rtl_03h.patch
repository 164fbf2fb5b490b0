--- a/rtl/pwu_apb_regs.sv
+++ b/rtl/pwu_apb_regs.sv
@@ -79,15 +79,15 @@
   // Core reset seen from pclk
   // --------------------------------------------------------------------------
 
-  // Cleared at once by the core reset and set two pclk edges after its
-  // release.
+  // Cleared at the first pclk edge after the core reset asserts and set at
+  // the second after its release. Every register below reads this one
+  // register, so all of them see the assertion at the same edge.
   logic core_out_of_reset;
 
-  pwu_sync u_core_out_of_reset_sync (
-    .clk   (pclk),
-    .rst_n (rst_core_n),
-    .d     (1'b1),
-    .q     (core_out_of_reset)
+  pwu_reset_flag_sync u_core_out_of_reset_sync (
+    .clk     (pclk),
+    .clear_n (rst_core_n),
+    .q       (core_out_of_reset)
   );
 
   // Handshakes start only after both acknowledge synchronizers have sampled
@@ -251,7 +251,6 @@
   always_ff @(posedge pclk or negedge rst_apb_n) begin
     if (!rst_apb_n) begin
       cfg_request <= 1'b0;
-      cfg_data    <= '0;
       cfg_dirty   <= 1'b1;
       core_seen   <= 1'b0;
     end else begin
@@ -259,13 +258,19 @@
       cfg_dirty <= ctrl_write || (core_out_of_reset && !core_seen) || (cfg_dirty && !cfg_start);
       if (cfg_start) begin
         cfg_request <= 1'b1;
-        cfg_data    <= ctrl;
       end else if (cfg_request && cfg_ack_pclk) begin
         cfg_request <= 1'b0;
       end
     end
   end
 
+  // No reset, because clk may be loading it when the APB reset asserts
+  always_ff @(posedge pclk) begin
+    if (cfg_start) begin
+      cfg_data <= ctrl;
+    end
+  end
+
   pwu_sync u_cfg_ack_sync (
     .clk   (pclk),
     .rst_n (rst_apb_n),
@@ -354,14 +359,19 @@
 
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
-      read_ack  <= 1'b0;
-      read_hold <= '0;
+      read_ack <= 1'b0;
     end else if (read_request_clk && !read_ack) begin
-      read_ack  <= 1'b1;
-      read_hold <= core_value;
+      read_ack <= 1'b1;
     end else if (!read_request_clk) begin
       read_ack <= 1'b0;
     end
   end
 
+  // No reset, because pclk may be taking it when the core reset asserts
+  always_ff @(posedge clk) begin
+    if (read_request_clk && !read_ack) begin
+      read_hold <= core_value;
+    end
+  end
+
 endmodule
--- a/rtl/pwu_pkg.sv
+++ b/rtl/pwu_pkg.sv
@@ -42,6 +42,6 @@
 
   // Identification register
   localparam logic [15:0] ID_CODE = 16'h5057;
-  localparam logic [7:0]  ID_REVISION = 8'h02;
+  localparam logic [7:0]  ID_REVISION = 8'h03;
 
 endpackage
--- /dev/null
+++ b/rtl/pwu_reset_flag_sync.sv
@@ -0,0 +1,32 @@
+// ----------------------------------------------------------------------------
+// pwu_reset_flag_sync.sv    another domain's reset state, synchronized
+// ----------------------------------------------------------------------------
+
+module pwu_reset_flag_sync (
+  input  logic clk,
+  input  logic clear_n,
+  output logic q
+);
+
+  // The other domain's reset clears the first stage at once and releases it
+  // on the next edge. The second stage has no reset, so that it changes only
+  // at edges of clk and every register that reads q sees one value. It
+  // follows the first stage while clk runs in this domain's own reset.
+  logic meta;
+  logic sync;
+
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
+      meta <= 1'b0;
+    end else begin
+      meta <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    sync <= meta;
+  end
+
+  assign q = sync;
+
+endmodule
