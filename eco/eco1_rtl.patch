--- a/rtl/kamet_config.sv
+++ b/rtl/kamet_config.sv
@@ -45,7 +45,7 @@
   input  logic        event_lane_resync
 );
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
   localparam logic [9:0] ADDRESS_INFO   = 10'h000;
   localparam logic [9:0] ADDRESS_DEVICE = 10'h001;
--- a/rtl/kamet_rx_capture.sv
+++ b/rtl/kamet_rx_capture.sv
@@ -54,6 +54,19 @@
     end
   end
 
+  // Follow the word phase
+  // An idle symbol where a word's second symbol is due means that the lane
+  // lost a symbol, so the next stored symbol is flagged as after a drop.
+  logic second_due;
+
+  always_ff @(posedge lane_clk) begin
+    if (lane_reset | pin_idle) begin
+      second_due <= 1'b0;
+    end else begin
+      second_due <= pin_ctrl[1] | ~second_due;
+    end
+  end
+
   // Store symbols
   // Sixteen entries cover a lane skew of 4 symbols plus the two pointer
   // crossings at the full link rate, with about 5 entries to spare.
@@ -62,7 +75,7 @@
 
   assign store = ~pin_idle & (write_free != 5'd0);
 
-  // Flag the next stored symbol after a drop
+  // Flag the next stored symbol after a drop or a lost symbol
   // Symbols dropped while a flush holds the buffer set the flag too. The
   // merge restarts after every flush, so that flag is never acted on.
   logic overflow;
@@ -72,7 +85,7 @@
       overflow <= 1'b0;
     end else if (store) begin
       overflow <= 1'b0;
-    end else if (!pin_idle) begin
+    end else if (!pin_idle || second_due) begin
       overflow <= 1'b1;
     end
   end
