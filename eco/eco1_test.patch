--- a/model/kamet_ntl_pkg.sv
+++ b/model/kamet_ntl_pkg.sv
@@ -8,7 +8,7 @@
   localparam int BUFFER_WORDS = 256;
   localparam int SEGMENT_WORDS = 32;
   localparam int FULL_SEGMENT_COST = 33;
-  localparam int INFO_VERSION = 1;
+  localparam int INFO_VERSION = 2;
 
   // utp_tx_room limits, and the clk_core cycles from an event to the first
   // cycle with the flag low
