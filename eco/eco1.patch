--- a/rtl/ob_pkg.sv
+++ b/rtl/ob_pkg.sv
@@ -38,7 +38,7 @@
 
   // SIZES
   localparam int BANK_RECORDS = 768;
-  localparam int TOB_CREDITS  = 4;
+  localparam int TOB_CREDITS  = 6;
   localparam int RING_BITS    = 300;
   localparam int RING_INST_BITS = 150;
 
