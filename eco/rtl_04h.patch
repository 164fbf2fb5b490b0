--- a/rtl/pwu_apb_regs.sv
+++ b/rtl/pwu_apb_regs.sv
@@ -322,16 +322,34 @@
   // read_select is held in pclk while read_request is high, and read_hold
   // is held in clk while read_ack is high.
   logic             read_request_clk;
+  logic             read_armed;
+  logic             read_request_armed;
   logic [3:0][15:0] clamp;
   logic [31:0]      core_value;
 
+  // No reset, so that after a core reset it gives read_request's level
+  // rather than a new rising edge
   pwu_sync u_read_request_sync (
     .clk   (clk),
-    .rst_n (rst_core_n),
+    .rst_n (1'b1),
     .d     (read_request),
     .q     (read_request_clk)
   );
 
+  // A request that was high during a core reset is never answered, so that
+  // read_hold is not loaded again under an acknowledge that pclk took before
+  // the reset. The core reset clears read_armed, and it is set once the
+  // synchronized request has been seen low.
+  always_ff @(posedge clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      read_armed <= 1'b0;
+    end else if (!read_request_clk) begin
+      read_armed <= 1'b1;
+    end
+  end
+
+  assign read_request_armed = read_request_clk && read_armed;
+
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
       clamp <= '0;
@@ -360,16 +378,16 @@
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
       read_ack <= 1'b0;
-    end else if (read_request_clk && !read_ack) begin
+    end else if (read_request_armed && !read_ack) begin
       read_ack <= 1'b1;
-    end else if (!read_request_clk) begin
+    end else if (!read_request_armed) begin
       read_ack <= 1'b0;
     end
   end
 
   // No reset, because pclk may be taking it when the core reset asserts
   always_ff @(posedge clk) begin
-    if (read_request_clk && !read_ack) begin
+    if (read_request_armed && !read_ack) begin
       read_hold <= core_value;
     end
   end
--- a/rtl/pwu_pkg.sv
+++ b/rtl/pwu_pkg.sv
@@ -42,6 +42,6 @@
 
   // Identification register
   localparam logic [15:0] ID_CODE = 16'h5057;
-  localparam logic [7:0]  ID_REVISION = 8'h03;
+  localparam logic [7:0]  ID_REVISION = 8'h04;
 
 endpackage
