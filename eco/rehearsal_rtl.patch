--- a/rtl/kamet_config.sv
+++ b/rtl/kamet_config.sv
@@ -273,6 +273,25 @@
     end
   end
 
+  // Count dropped receive segments, up to 3
+  // A STATUS write with bit 8 or 9 set clears the count. A drop in the
+  // cycle of that write counts as the first after it, as a sticky event
+  // does for its bit.
+  logic [1:0] drop_count;
+  logic       drop_count_clear;
+
+  assign drop_count_clear = write_access & active_status & (active_data[8] | active_data[9]);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      drop_count <= 2'd0;
+    end else if (drop_count_clear) begin
+      drop_count <= {1'b0, event_rx_dropped};
+    end else if (event_rx_dropped & (drop_count != 2'd3)) begin
+      drop_count <= drop_count + 2'd1;
+    end
+  end
+
   // Select the read data
   logic [31:0] cport_read_data;
 
@@ -302,7 +321,7 @@
       access_read_data = {24'd0, own_device};
     end
     if (active_status) begin
-      access_read_data = {25'd0, status};
+      access_read_data = {22'd0, drop_count, 1'b0, status};
     end
     if (active_link) begin
       access_read_data = {30'd0, lanes_aligned, link_hold};
