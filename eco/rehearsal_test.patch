--- a/model/kamet_ntl_pkg.sv
+++ b/model/kamet_ntl_pkg.sv
@@ -45,7 +45,14 @@
   localparam int STATUS_CREDIT_ERROR = 4;
   localparam int STATUS_LANE_RESYNC = 5;
   localparam int STATUS_REFUSED = 6;
-  localparam logic [31:0] STATUS_ALL = 32'h7f;
+  localparam logic [31:0] STATUS_EVENTS = 32'h7f;
+
+  // Dropped receive segment count in STATUS bits 9:8, cleared by a write of
+  // either bit
+  localparam int STATUS_DROPS = 8;
+  localparam int DROPS_LIMIT = 3;
+  localparam logic [31:0] STATUS_DROPS_CLEAR = 32'h300;
+  localparam logic [31:0] STATUS_ALL = STATUS_EVENTS | STATUS_DROPS_CLEAR;
 
   function automatic logic [9:0] config_address(int cport);
     return ADDR_CPORT_BASE + 10'(4 * cport);
--- a/model/kamet_ntl_model.sv
+++ b/model/kamet_ntl_model.sv
@@ -28,6 +28,22 @@
     logic [31:0] status_must;
     logic [31:0] status_may;
 
+    // Dropped receive segment count, as the least and the most events since
+    // its last clear. Drops of unknown number may have been counted (and may
+    // still come after a clear, until status_quiet), and lane trouble can
+    // discard a judged segment ahead of header decode, so that it counts
+    // for the most alone.
+    int drops_least;
+    int drops_most;
+    bit drops_unknown;
+    bit drops_unknown_until_quiet;
+    bit drops_possible;
+    bit drops_blurred;
+
+    // CPort of an accepted segment left open, whose drop comes with the
+    // next start word, or -1
+    int cut_cport;
+
     // Transmit direction
     bit tx_open[MAX_CPORTS];
     bit tx_discard[MAX_CPORTS];
@@ -86,6 +102,12 @@
       end
       status_must = '0;
       status_may = '0;
+      drops_least = 0;
+      drops_most = 0;
+      drops_unknown = 1'b0;
+      drops_unknown_until_quiet = 1'b0;
+      drops_possible = 1'b0;
+      drops_blurred = 1'b0;
       clear_traffic();
       link_window = 1;
     endfunction
@@ -113,6 +135,7 @@
       end
       rx_current = -1;
       rx_index = 0;
+      cut_cport = -1;
     endfunction
 
     // Clear the traffic when the link reset request rises
@@ -123,6 +146,8 @@
       status_must[STATUS_LINK_RESET] = 1'b1;
       status_may |= (32'd1 << STATUS_TX_DROPPED) | (32'd1 << STATUS_RX_DROPPED) |
                     (32'd1 << STATUS_CREDIT_ERROR) | (32'd1 << STATUS_LANE_RESYNC);
+      allow_drops();
+      drops_blurred = 1'b1;
       clear_traffic();
     endfunction
 
@@ -135,6 +160,8 @@
       link_window = 1'b1;
       status_may |= (32'd1 << STATUS_TX_DROPPED) | (32'd1 << STATUS_RX_DROPPED) |
                     (32'd1 << STATUS_CREDIT_ERROR) | (32'd1 << STATUS_LANE_RESYNC);
+      allow_drops();
+      drops_blurred = 1'b1;
     endfunction
 
     // Close the window before reconnecting
@@ -148,14 +175,112 @@
     // Forget events that can no longer happen
     function void status_quiet();
       status_may = '0;
+      drops_possible = 1'b0;
+      drops_unknown_until_quiet = 1'b0;
+      drops_blurred = 1'b0;
     endfunction
 
+    // A resynchronization drops the open segment and discards words ahead
+    // of header decode
     function void expect_status(int bit_index);
       status_must[bit_index] = 1'b1;
+      if (bit_index == STATUS_LANE_RESYNC) begin
+        allow_drops();
+        drops_blurred = 1'b1;
+      end
     endfunction
 
     function void allow_status(int bit_index);
       status_may[bit_index] = 1'b1;
+      if (bit_index == STATUS_RX_DROPPED) begin
+        allow_drops();
+      end
+    endfunction
+
+    // Dropped segment count
+
+    function void allow_drops();
+      drops_unknown = 1'b1;
+      drops_possible = 1'b1;
+    endfunction
+
+    // Count one drop, which adds to the least only when it is certain
+    function void count_drop(bit certain, bit counted_already);
+      if (certain && !drops_blurred) begin
+        drops_least++;
+      end
+      if (!counted_already) begin
+        drops_most++;
+      end
+    endfunction
+
+    function void clear_drops();
+      drops_least = 0;
+      drops_most = cut_cport >= 0 ? 1 : 0;
+      drops_unknown = 1'b0;
+      drops_unknown_until_quiet = drops_possible;
+    endfunction
+
+    function int drops_read_least();
+      return drops_least < DROPS_LIMIT ? drops_least : DROPS_LIMIT;
+    endfunction
+
+    function int drops_read_most();
+      if (drops_unknown || drops_unknown_until_quiet || drops_most > DROPS_LIMIT) begin
+        return DROPS_LIMIT;
+      end
+      return drops_most;
+    endfunction
+
+    function bit any_closing();
+      for (int k = 0; k < num_cports; k++) begin
+        if (closing[k]) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // The drops that a segment brings, in the order that header decode
+    // meets them. Its start word drops the segment left open before it,
+    // and the rejection of that start word is the same event. A pending
+    // disconnect leaves the checks to chance, so nothing is certain then.
+    function void count_segment_drops(link_segment segment);
+      int cport;
+      bit start_ok;
+      bit bytes_ok;
+      bit certain;
+      bit cut_open;
+      if (segment.sent_words < 1) begin
+        return;
+      end
+      cport = int'(segment.dst_cport);
+      certain = !any_closing();
+      start_ok = segment.dst_device == device && valid_cport(cport) && connected[cport] &&
+                 segment.src_device == peer_device[cport] && segment.src_cport == peer_cport[cport];
+      bytes_ok = segment.bytes >= 1 && segment.bytes <= BUFFER_WORDS;
+      cut_open = cut_cport >= 0;
+      if (cut_open) begin
+        count_drop(certain && connected[cut_cport], 1'b1);
+        cut_cport = -1;
+      end
+      if (!start_ok) begin
+        count_drop(certain, cut_open);
+        return;
+      end
+      if (segment.sent_words < 2) begin
+        cut_cport = cport;
+        drops_most++;
+        return;
+      end
+      if (!bytes_ok) begin
+        count_drop(certain, 1'b0);
+        return;
+      end
+      if (segment.sent_words < segment.total_words() && rx_used[cport] + segment.cost() <= BUFFER_WORDS) begin
+        cut_cport = cport;
+        drops_most++;
+      end
     endfunction
 
     // Register writes, applied when the access completes
@@ -185,6 +310,9 @@
       end
       if (address == ADDR_STATUS) begin
         status_must &= ~data;
+        if ((data & STATUS_DROPS_CLEAR) != 0) begin
+          clear_drops();
+        end
         return;
       end
       if (address < ADDR_CPORT_BASE) begin
@@ -234,6 +362,7 @@
       if (connected[cport]) begin
         closing[cport] = 1'b1;
         status_may[STATUS_RX_DROPPED] = 1'b1;
+        allow_drops();
         if (tx_open[cport]) begin
           tx_discard[cport] = 1'b1;
         end
@@ -256,6 +385,9 @@
       end
       closing[cport] = 1'b0;
       connected[cport] = 1'b0;
+      if (cut_cport == cport) begin
+        cut_cport = -1;
+      end
       late_tx[cport] = expected_tx[cport];
       expected_tx[cport].delete();
       expected_rx[cport].delete();
@@ -269,6 +401,8 @@
     // traffic.
     function void register_read(logic [9:0] address, logic [31:0] data);
       int cport;
+      int drops;
+      logic [31:0] events;
       logic [31:0] expected;
       logic [31:0] mask;
       mask = '1;
@@ -278,11 +412,17 @@
       end else if (address == ADDR_DEVICE) begin
         expected = 32'(device);
       end else if (address == ADDR_STATUS) begin
-        if ((data & status_must) != status_must ||
-            (data & ~(status_must | status_may)) != 0) begin
-          report_error($sformatf("STATUS read %02h, must have %02h, may have %02h",
+        events = data & ~STATUS_DROPS_CLEAR;
+        if ((events & status_must) != status_must ||
+            (events & ~(status_must | status_may)) != 0) begin
+          report_error($sformatf("STATUS read %03h, must have %02h, may have %02h",
                                  data, status_must, status_may));
         end
+        drops = int'(data[STATUS_DROPS +: 2]);
+        if (drops < drops_read_least() || drops > drops_read_most()) begin
+          report_error($sformatf("STATUS read %03h, dropped segment count %0d, expected %0d to %0d",
+                                 data, drops, drops_read_least(), drops_read_most()));
+        end
         return;
       end else if (address == ADDR_LINK) begin
         mask = ~(32'd1 << LINK_ALIGNED);
@@ -470,6 +610,7 @@
       bit header_ok;
       bit fits;
       bit complete;
+      count_segment_drops(segment);
       cport = int'(segment.dst_cport);
       charged = 1'b0;
       complete = segment.sent_words >= segment.total_words();
@@ -513,9 +654,12 @@
       end
     endfunction
 
-    // Expect the drop of a credit word
-    function void peer_credit_rejected();
+    // Expect the drop of credit words, each a drop event of its own
+    function void peer_credit_rejected(int words = 1);
       status_must[STATUS_RX_DROPPED] = 1'b1;
+      for (int i = 0; i < words; i++) begin
+        count_drop(!any_closing(), 1'b0);
+      end
     endfunction
 
     // Check a word delivered at the egress. The last word of a segment
--- a/tb/kamet_ntl_tb.sv
+++ b/tb/kamet_ntl_tb.sv
@@ -17,6 +17,12 @@
   localparam int CREDIT_PRIMES[10] = '{3, 5, 7, 11, 13, 17, 19, 23, 29, 31};
   localparam int CREDIT_RETURN_SAMPLES = 20;
 
+  // Drops aimed at a clearing write of STATUS, in steps shorter than a core
+  // period around the write
+  localparam int DROP_SWEEP_TRIALS = 60;
+  localparam int DROP_SWEEP_FIRST_PS = 8000;
+  localparam int DROP_SWEEP_STEP_PS = 200;
+
   // Clocks and resets
   logic clk_core = 1'b0;
   logic tx_clk = 1'b0;
@@ -163,6 +169,8 @@
     period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
     high_ps = period_ps / 2;
     #313ps;
+    core_first_ps = ps_now();
+    core_period_ps = period_ps;
     forever begin
       clk_core = 1'b1;
       #(high_ps * 1ps);
@@ -269,6 +277,25 @@
     $finish;
   end
 
+  // Rising edge of each receive lane at which the capture unit stores the
+  // second symbol of a start word, one lane cycle after sampling it
+  int start_stored_ps[2] = '{default: 0};
+  logic [1:0] start_steps[2] = '{default: 2'b00};
+
+  always @(posedge rx_fclk0) begin
+    if (start_steps[0][1]) begin
+      start_stored_ps[0] = ps_now();
+    end
+    start_steps[0] = {start_steps[0][0], rx0_ctrl === CODE_START};
+  end
+
+  always @(posedge rx_fclk1) begin
+    if (start_steps[1][1]) begin
+      start_stored_ps[1] = ps_now();
+    end
+    start_steps[1] = {start_steps[1][0], rx1_ctrl === CODE_START};
+  end
+
   // Helpers
 
   function automatic void phase(string text);
@@ -283,6 +310,26 @@
     repeat (count) @(posedge clk_core);
   endtask
 
+  // Core clock edges, counted from their times
+  int core_first_ps = 0;
+  int core_period_ps = 847;
+
+  // Copy the time before scaling it, because Verilator takes $realtime in
+  // a product as whole time units
+  function automatic int ps_now();
+    realtime now;
+    now = $realtime;
+    return $rtoi(now * 1000.0 + 0.5);
+  endfunction
+
+  // Rising edges of clk_core up to a time, one at that time included
+  function automatic int core_edges(int at_ps);
+    if (at_ps < core_first_ps) begin
+      return 0;
+    end
+    return (at_ps - core_first_ps) / core_period_ps + 1;
+  endfunction
+
   // Polling loops give up after a limit of core cycles
   int wait_cycles = 0;
   bit wait_expired = 1'b0;
@@ -312,6 +359,16 @@
     end
   endtask
 
+  // Write without telling the model, for writes whose outcome the test judges
+  task automatic raw_write(logic [9:0] address, logic [31:0] data);
+    logic [31:0] unused;
+    bit done;
+    u_regs.access(1'b1, address, data, unused, done);
+    if (!done) begin
+      report_error($sformatf("register write to %03h did not complete", address));
+    end
+  endtask
+
   task automatic read_register(logic [9:0] address, output logic [31:0] data);
     bit done;
     u_regs.access(1'b0, address, 32'h0, data, done);
@@ -1094,9 +1151,97 @@
     return segment;
   endfunction
 
+  // Read STATUS, and hold the dropped segment count to the model and to the
+  // count that the test expects
+  task automatic check_drops(int expected, string when);
+    logic [31:0] data;
+    read_register(ADDR_STATUS, data);
+    model.register_read(ADDR_STATUS, data);
+    if (int'(data[STATUS_DROPS +: 2]) != expected) begin
+      report_error($sformatf("STATUS reads %03h %s, a dropped segment count of %0d, expected %0d",
+                             data, when, data[STATUS_DROPS +: 2], expected));
+    end
+  endtask
+
+  // Send a short segment that fails one check of header decode, and let it
+  // pass
+  task automatic send_dropped(int kind);
+    link_segment segment;
+    segment = peer_segment_for(1, 8 * random.range(1, 4));
+    case (kind % 4)
+      0: segment.dst_device = OWN_DEVICE ^ 8'h10;
+      1: segment.dst_cport = 5'(NUM_CPORTS + 2);
+      2: segment.src_cport = peer_cport_of(2);
+      default: begin
+        segment.bytes = 0;
+        segment.payload.delete();
+        segment.sent_words = 2;
+      end
+    endcase
+    u_peer.inject(segment);
+    wait_peer_idle(20);
+    core_cycles(30);
+  endtask
+
+  // Cut a CPort 7 segment short with a whole one
+  task automatic send_cut_short();
+    link_segment segment;
+    segment = peer_segment_for(7, 256);
+    segment.sent_words = random.range(2, 20);
+    u_peer.inject(segment);
+    u_peer.inject(peer_segment_for(7, 64));
+    drain(20000);
+  endtask
+
+  // Drop a segment near the cycle in which a write clears rx_dropped and
+  // the count. The drop falls before that cycle when rx_dropped reads
+  // clear afterwards, and in it or after it when rx_dropped reads set, so
+  // the count must then read 1 and otherwise 0. The offset counts the core
+  // edges from the hk_clk edge at which the register port takes the
+  // request (one after the request rises) to the lane edge at which the
+  // later lane stores the start word's last symbol. An edge at the same
+  // time as either one misses it.
+  task automatic drop_at_clear(int delay_ps, logic [31:0] clear, output int offset, output bit after);
+    link_segment segment;
+    logic [31:0] data;
+    int request_ps;
+    int arrival_ps;
+    segment = peer_segment_for(1, 8);
+    segment.dst_device = OWN_DEVICE ^ 8'h20;
+    start_stored_ps = '{default: 0};
+    @(posedge hk_clk);
+    request_ps = ps_now() + 2 * HK_PERIOD_PS;
+    fork
+      raw_write(ADDR_STATUS, clear);
+      begin
+        #(delay_ps * 1ps);
+        u_peer.inject(segment);
+      end
+    join
+    wait_peer_idle(20);
+    core_cycles(30);
+    arrival_ps = start_stored_ps[0] > start_stored_ps[1] ? start_stored_ps[0] : start_stored_ps[1];
+    if (start_stored_ps[0] == 0 || start_stored_ps[1] == 0) begin
+      report_error("the start word of a drop near the clearing write did not reach both lanes");
+    end
+    offset = core_edges(arrival_ps) - core_edges(request_ps);
+    read_register(ADDR_STATUS, data);
+    after = data[STATUS_RX_DROPPED];
+    if (int'(data[STATUS_DROPS +: 2]) != int'(after)) begin
+      report_error($sformatf("STATUS reads %03h after a write of %03h with a drop %0d cycles from it, so the count disagrees with rx_dropped",
+                             data, clear, offset));
+    end
+  endtask
+
   task automatic test_drops();
     link_segment segment;
     logic [31:0] data;
+    int offsets[DROP_SWEEP_TRIALS];
+    bit afters[DROP_SWEEP_TRIALS];
+    int threshold;
+    int in_cycle;
+    int before_cycle;
+    int handshakes;
     bring_up(1'b1);
 
     phase("CPort 14 disconnected");
@@ -1168,7 +1313,7 @@
     u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd1, peer_cport_of(2), 9'd33));
     u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd14, peer_cport_of(14), 9'd33));
     u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd22, peer_cport_of(1), 9'd33));
-    model.peer_credit_rejected();
+    model.peer_credit_rejected(4);
     wait_peer_idle(20);
     core_cycles(100);
     check_register(ADDR_STATUS);
@@ -1231,6 +1376,85 @@
     model.status_quiet();
     check_idle_cport(10);
 
+    phase("dropped segment count from 0 to 3 and held there");
+    check_drops(0, "after a clear");
+    send_dropped(0);
+    check_drops(1, "after a segment for another device");
+    write_register(ADDR_STATUS, STATUS_EVENTS);
+    check_drops(1, "after a write of the event bits alone");
+    send_dropped(1);
+    check_drops(2, "after a segment for a CPort above the count");
+    send_cut_short();
+    check_drops(3, "after a segment cut short");
+    send_dropped(2);
+    send_dropped(3);
+    check_drops(3, "after five drops");
+
+    phase("count cleared by a write of bit 8 and of bit 9");
+    write_register(ADDR_STATUS, 32'd1 << STATUS_DROPS);
+    check_drops(0, "after a write of bit 8");
+    send_dropped(2);
+    send_dropped(3);
+    check_drops(2, "after two drops");
+    write_register(ADDR_STATUS, 32'd1 << (STATUS_DROPS + 1));
+    check_drops(0, "after a write of bit 9");
+    u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE ^ 8'h01, PEER_DEVICE, 5'd3, peer_cport_of(3), 9'd9));
+    model.peer_credit_rejected();
+    wait_peer_idle(20);
+    core_cycles(30);
+    check_drops(1, "after a rejected credit word");
+
+    // The model takes no part until the closing clear
+    phase("drops around the cycle of a clearing write");
+    for (int trial = 0; trial < DROP_SWEEP_TRIALS; trial++) begin
+      send_dropped(trial);
+      drop_at_clear(DROP_SWEEP_FIRST_PS + trial * DROP_SWEEP_STEP_PS,
+                    (32'd1 << STATUS_RX_DROPPED) | (32'd1 << (STATUS_DROPS + trial % 2)),
+                    offsets[trial], afters[trial]);
+    end
+    threshold = 1000;
+    foreach (offsets[i]) begin
+      if (afters[i] && offsets[i] < threshold) begin
+        threshold = offsets[i];
+      end
+    end
+    in_cycle = 0;
+    before_cycle = 0;
+    foreach (offsets[i]) begin
+      if ((offsets[i] >= threshold) != afters[i]) begin
+        report_error($sformatf("rx_dropped reads %0d after a drop %0d cycles from the clearing write, out of order with the other trials",
+                               afters[i], offsets[i]));
+      end
+      in_cycle += int'(offsets[i] == threshold);
+      before_cycle += int'(offsets[i] == threshold - 1);
+    end
+    phase($sformatf("the drop fell in the cycle of the clearing write in %0d of %0d trials, and in the cycle before it in %0d",
+                    in_cycle, DROP_SWEEP_TRIALS, before_cycle));
+    if (in_cycle == 0 || before_cycle == 0) begin
+      report_error("the drops missed the cycle of the clearing write or the cycle before it");
+    end
+    write_register(ADDR_STATUS, STATUS_ALL);
+    model.status_quiet();
+    check_drops(0, "after the trials");
+
+    phase("core reset with two drops counted");
+    send_dropped(0);
+    send_dropped(1);
+    check_drops(2, "before the core reset");
+    handshakes = u_engine.handshakes;
+    model.open_window();
+    rst_core_n = 1'b0;
+    model.core_reset();
+    u_peer.link_down();
+    core_cycles(random.range(20, 60));
+    rst_core_n = 1'b1;
+    wait_link_reset(handshakes);
+    wait_peer_idle(40);
+    check_drops(0, "after the core reset");
+    write_register(ADDR_STATUS, STATUS_ALL);
+    model.status_quiet();
+    configure_default();
+
     phase("traffic on every CPort with interleaved words");
     engine_liberties();
     queue_traffic(0, NUM_CPORTS - 1, 64, 64, 30);
