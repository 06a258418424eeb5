diff --git a/rtl/kamet_tx_pacer.sv b/rtl/kamet_tx_pacer.sv
index 24c9477..e2aba0f 100644
--- a/rtl/kamet_tx_pacer.sv
+++ b/rtl/kamet_tx_pacer.sv
@@ -11,10 +11,11 @@ module kamet_tx_pacer (
   logic second_due;
 
   // Start a word only when both lanes hold an entry
-  // The entries are popped with the second symbol, so a flush in between
-  // drops the valid flags and the lanes go idle together.
+  // The second symbol always follows the first, even when a flush clears
+  // the valid flags in between: the entries are popped only with it, so
+  // their data is still in place, and the lanes stop at a word boundary.
   assign send_first  = ~second_due & (&entry_valid);
-  assign send_second = second_due & (&entry_valid);
+  assign send_second = second_due;
 
   always_ff @(posedge tx_clk) begin
     if (tx_reset) begin
