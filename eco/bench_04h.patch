--- a/tb/pwu_tb.sv
+++ b/tb/pwu_tb.sv
@@ -43,7 +43,7 @@
 
   // Identification
   localparam logic [15:0] ID_CODE     = 16'h5057;
-  localparam logic [7:0]  ID_REVISION = 8'h03;
+  localparam logic [7:0]  ID_REVISION = 8'h04;
 
   // Limits of the bench itself
   localparam int     APB_TIMEOUT      = 64;
