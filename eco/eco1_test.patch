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
--- a/tb/kamet_restart_cases.svh
+++ b/tb/kamet_restart_cases.svh
@@ -192,6 +192,13 @@
         lane_cycles(1);
         slots++;
       end
+      // The lost symbol is flagged, so the credit word's second pair
+      // disagrees and the segment is dropped with its cost returned
+      model.expected_rx[0].delete();
+      model.rx_used[0] -= segment.cost();
+      model.return_owed[0] += segment.cost();
+      model.expect_status(STATUS_LANE_RESYNC);
+      model.allow_status(STATUS_RX_DROPPED);
       u_peer.slip_lane = 1;
       u_peer.credit_hold[cport] = 1'b0;
       slots = 0;
@@ -204,29 +211,26 @@
         u_peer.slip_lane = -1;
       end
 
-      // Check the block before the next head symbol, which the slip waits for
+      // Check that the block resynchronized on the slip and discarded the
+      // credit word
       lane_cycles(12);
       core_cycles(20);
       read_register(ADDR_STATUS, data);
-      if (data[STATUS_LANE_RESYNC] !== 1'b0) begin
-        report_error($sformatf("STATUS reads %08h before a start or credit symbol followed the slip", data));
+      if (data[STATUS_LANE_RESYNC] !== 1'b1) begin
+        report_error($sformatf("STATUS reads %08h after the slip, without lane_resync", data));
       end
-      check_credit_ceiling(cport, BUFFER_WORDS, peer_credit);
-      if (peer_credit != BUFFER_WORDS) begin
+      check_credit_ceiling(cport, BUFFER_WORDS - count, peer_credit);
+      if (peer_credit != BUFFER_WORDS - count) begin
         report_error($sformatf("CPort %0d peer credit %0d after a connect with %0d and a slipped credit word of %0d",
                                cport, peer_credit, BUFFER_WORDS - count, count));
       end
+      model.peer_space[cport] -= count;
       if (u_engine.segment_done_count != done_before) begin
         report_error("the segment with mixed halves reached the engine");
       end
 
-      // Follow with a credit word for a CPort that is not connected. Its
-      // first symbol on lane 1 meets the last data symbol on lane 0.
-      model.expected_rx[0].delete();
-      model.rx_used[0] -= segment.cost();
-      model.return_owed[0] += segment.cost();
-      model.expect_status(STATUS_LANE_RESYNC);
-      model.allow_status(STATUS_RX_DROPPED);
+      // Follow with a credit word for a CPort that is not connected, which
+      // the merge discards until the gap
       u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'(OFF_CPORT), peer_cport_of(OFF_CPORT),
                                                9'd3));
       wait_raw_sent();
