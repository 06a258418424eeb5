diff --git a/rtl/kamet_reassembly.sv b/rtl/kamet_reassembly.sv
index 8815179..5abcbcc 100644
--- a/rtl/kamet_reassembly.sv
+++ b/rtl/kamet_reassembly.sv
@@ -28,14 +28,15 @@ module kamet_reassembly #(
   input  logic [4:0]  egress_done_cport,
   input  logic [8:0]  egress_done_pointer,
 
-  output logic        has_segment      [NUM_CPORTS],
-  output logic [8:0]  read_pointer     [NUM_CPORTS],
+  output logic [8:0]  commit_pointer   [NUM_CPORTS],
   output logic [8:0]  buffer_words     [NUM_CPORTS],
-  output logic        write_above_mark
+  output logic        write_above_mark,
+  output logic        write_head_valid,
+  output logic [4:0]  write_head_cport
 );
 
   logic [8:0] write_pointer  [NUM_CPORTS];
-  logic [8:0] commit_pointer [NUM_CPORTS];
+  logic [8:0] read_pointer   [NUM_CPORTS];
   logic [8:0] open_pointer;
 
   // Place the descriptor at the CPort's write pointer
@@ -86,9 +87,12 @@ module kamet_reassembly #(
     .head_pointer     (head_pointer),
     .head_commit      (head_commit),
     .head_data        (head_data),
+    .head_valid       (write_head_valid),
     .above_mark       (write_above_mark)
   );
 
+  assign write_head_cport = head_cport;
+
   logic [63:0] lane_read_data_unused;
   logic        lane_read_valid_unused;
 
@@ -176,10 +180,8 @@ module kamet_reassembly #(
 
     always_ff @(posedge clk) begin
       if (reset | link_clear | cport_disconnect[k]) begin
-        has_segment[k]  <= 1'b0;
         buffer_words[k] <= '0;
       end else begin
-        has_segment[k]  <= commit_pointer[k] != read_pointer[k];
         buffer_words[k] <= write_pointer[k] - read_pointer[k];
       end
     end
diff --git a/rtl/kamet_rx_path.sv b/rtl/kamet_rx_path.sv
index 551c251..2410976 100644
--- a/rtl/kamet_rx_path.sv
+++ b/rtl/kamet_rx_path.sv
@@ -137,9 +137,10 @@ module kamet_rx_path #(
   logic        egress_data_valid;
   logic [63:0] egress_data;
   logic [8:0]  egress_done_pointer;
-  logic        has_segment  [NUM_CPORTS];
-  logic [8:0]  read_pointer [NUM_CPORTS];
+  logic [8:0]  commit_pointer [NUM_CPORTS];
   logic        write_above_mark;
+  logic        write_head_valid;
+  logic [4:0]  write_head_cport;
 
   kamet_reassembly #(
     .NUM_CPORTS       (NUM_CPORTS),
@@ -163,10 +164,11 @@ module kamet_rx_path #(
     .egress_done_valid   (return_egress_valid),
     .egress_done_cport   (return_egress_cport),
     .egress_done_pointer (egress_done_pointer),
-    .has_segment         (has_segment),
-    .read_pointer        (read_pointer),
+    .commit_pointer      (commit_pointer),
     .buffer_words        (buffer_words),
-    .write_above_mark    (write_above_mark)
+    .write_above_mark    (write_above_mark),
+    .write_head_valid    (write_head_valid),
+    .write_head_cport    (write_head_cport)
   );
 
   // Deliver committed segments to the engine
@@ -177,9 +179,10 @@ module kamet_rx_path #(
     .reset                    (reset),
     .link_clear               (link_clear),
     .link_hold                (link_hold),
-    .has_segment              (has_segment),
-    .read_pointer             (read_pointer),
+    .commit_pointer           (commit_pointer),
     .write_above_mark         (write_above_mark),
+    .write_head_valid         (write_head_valid),
+    .write_head_cport         (write_head_cport),
     .cport_connected          (cport_connected),
     .cport_disconnect_pending (cport_disconnect_pending),
     .read_valid               (egress_read_valid),
diff --git a/rtl/kamet_rx_write_buffer.sv b/rtl/kamet_rx_write_buffer.sv
index bb284a2..f5023df 100644
--- a/rtl/kamet_rx_write_buffer.sv
+++ b/rtl/kamet_rx_write_buffer.sv
@@ -24,6 +24,7 @@ module kamet_rx_write_buffer #(
   output logic [8:0]  head_pointer,
   output logic        head_commit,
   output logic [63:0] head_data,
+  output logic        head_valid,
   output logic        above_mark
 );
 
@@ -113,7 +114,8 @@ module kamet_rx_write_buffer #(
     end
   end
 
-  assign take = (count != '0) & ~head_conflict;
+  assign head_valid = count != '0;
+  assign take       = head_valid & ~head_conflict;
 
   // Advance the ring, with take only in the last select
   logic [INDEX_WIDTH-1:0] head_next;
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
diff --git a/rtl/kamet_utp_egress.sv b/rtl/kamet_utp_egress.sv
index 15b7eb6..4202f8c 100644
--- a/rtl/kamet_utp_egress.sv
+++ b/rtl/kamet_utp_egress.sv
@@ -9,9 +9,10 @@ module kamet_utp_egress #(
   input  logic        link_hold,
 
   // Reassembly buffer state
-  input  logic        has_segment              [NUM_CPORTS],
-  input  logic [8:0]  read_pointer             [NUM_CPORTS],
+  input  logic [8:0]  commit_pointer           [NUM_CPORTS],
   input  logic        write_above_mark,
+  input  logic        write_head_valid,
+  input  logic [4:0]  write_head_cport,
   input  logic        cport_connected          [NUM_CPORTS],
   input  logic        cport_disconnect_pending [NUM_CPORTS],
 
@@ -40,6 +41,15 @@ module kamet_utp_egress #(
 
   localparam int READ_LATENCY = 6;
 
+  // Picked segments waiting for their payload reads
+  localparam int QUEUE_DEPTH = 3;
+
+  // Descriptor reads allowed between a segment's payload reads, which
+  // keeps a full segment within 34 cycles
+  localparam int BREAK_LIMIT = 2;
+  localparam int QUEUE_INDEX = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
+  localparam int QUEUE_COUNT = $clog2(QUEUE_DEPTH + 1);
+
   // A word holds its skid entry from the issue decision until it moves
   // to the output register, READ_LATENCY + 2 cycles later, so one more
   // entry than that keeps reads going every cycle.
@@ -47,37 +57,74 @@ module kamet_utp_egress #(
   localparam int SKID_INDEX = $clog2(SKID_DEPTH);
   localparam int SKID_COUNT = $clog2(SKID_DEPTH + 1);
 
-  typedef enum logic [2:0] {
-    EGRESS_IDLE,
-    EGRESS_ADDRESS,
-    EGRESS_DESCRIPTOR,
-    EGRESS_PAYLOAD,
-    EGRESS_RETURN,
-    EGRESS_SETTLE
-  } egress_state_t;
-
-  egress_state_t state;
-
-  logic [4:0] segment_cport;
-  logic [8:0] segment_pointer;
-  logic [5:0] segment_cost;
-  logic       segment_end_of_message;
-  logic [2:0] segment_last_bytes;
-  logic [5:0] issue_remaining;
-  logic [7:0] issue_address;
-  logic [5:0] load_remaining;
+  // Declare the stages early, because the pick and the reads look ahead
+  logic       pick;
+  logic [4:0] pick_cport;
+  logic       descriptor_issue;
+  logic       descriptor_valid;
+  logic [4:0] descriptor_cport;
+  logic [8:0] descriptor_end;
+  logic       payload_issue;
+  logic       payload_valid;
+  logic       stage_load;
+  logic       load;
+  logic       last_taken;
   logic [2:0] drain_count;
 
+  // Keep the start of each CPort's next segment
+  // The pointer moves to a segment's end when its descriptor returns, and
+  // the CPort is not picked again before that. The returning segment is
+  // compared once, to keep the adder off the per-CPort compares.
+  logic [8:0] pick_pointer [NUM_CPORTS];
+  logic       outstanding  [NUM_CPORTS];
+  logic       more         [NUM_CPORTS];
+  logic [8:0] descriptor_commit;
+  logic       descriptor_more;
+
+  always_comb begin
+    descriptor_commit = '0;
+    for (int k = 0; k < NUM_CPORTS; k++) begin
+      if (descriptor_cport == 5'(k)) begin
+        descriptor_commit = commit_pointer[k];
+      end
+    end
+  end
+
+  assign descriptor_more = descriptor_commit != descriptor_end;
+
+  for (genvar k = 0; k < NUM_CPORTS; k++) begin : g_pointer
+    logic ended;
+
+    assign ended = descriptor_valid & (descriptor_cport == 5'(k));
+
+    always_ff @(posedge clk) begin
+      if (reset | link_clear | ~cport_connected[k]) begin
+        pick_pointer[k] <= '0;
+      end else if (ended) begin
+        pick_pointer[k] <= descriptor_end;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (reset | link_clear) begin
+        outstanding[k] <= 1'b0;
+        more[k]        <= 1'b0;
+      end else begin
+        outstanding[k] <= (pick & (pick_cport == 5'(k))) | (outstanding[k] & ~ended);
+        more[k]        <= ended ? descriptor_more : commit_pointer[k] != pick_pointer[k];
+      end
+    end
+  end
+
   // Pick CPorts with a committed segment in round-robin order
   logic [NUM_CPORTS-1:0] candidate;
   logic [NUM_CPORTS-1:0] after_last;
   logic [4:0]            last_cport;
   logic                  pick_any;
-  logic [4:0]            pick_cport;
 
   always_comb begin
     for (int k = 0; k < NUM_CPORTS; k++) begin
-      candidate[k]  = has_segment[k] & cport_connected[k] & ~cport_disconnect_pending[k];
+      candidate[k]  = more[k] & ~outstanding[k] & cport_connected[k] & ~cport_disconnect_pending[k];
       after_last[k] = 5'(k) > last_cport;
     end
   end
@@ -98,160 +145,267 @@ module kamet_utp_egress #(
     end
   end
 
-  logic start_segment;
+  logic [QUEUE_COUNT-1:0] queue_count;
+
+  assign pick = pick_any & (queue_count < QUEUE_COUNT'(QUEUE_DEPTH)) & ~link_hold & (drain_count == '0);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      last_cport <= 5'(NUM_CPORTS - 1);
+    end else if (pick) begin
+      last_cport <= pick_cport;
+    end
+  end
+
+  // Hold off picks until reads issued before a link reset have returned
+  always_ff @(posedge clk) begin
+    if (reset | link_clear) begin
+      drain_count <= 3'(READ_LATENCY + 1);
+    end else if (drain_count != '0) begin
+      drain_count <= drain_count - 3'd1;
+    end
+  end
+
+  // Keep the queue of picked segments
+  logic [4:0]             entry_cport          [QUEUE_DEPTH];
+  logic [8:0]             entry_pointer        [QUEUE_DEPTH];
+  logic                   entry_known          [QUEUE_DEPTH];
+  logic [5:0]             entry_words          [QUEUE_DEPTH];
+  logic                   entry_end_of_message [QUEUE_DEPTH];
+  logic [2:0]             entry_last_bytes     [QUEUE_DEPTH];
+  logic [QUEUE_INDEX-1:0] queue_tail;
+  logic [QUEUE_INDEX-1:0] queue_read;
+  logic [QUEUE_INDEX-1:0] queue_return;
+  logic [QUEUE_INDEX-1:0] queue_head;
+  logic [QUEUE_COUNT-1:0] unread_count;
+
+  function automatic logic [QUEUE_INDEX-1:0] queue_next(logic [QUEUE_INDEX-1:0] index);
+    return (index == QUEUE_INDEX'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
+  endfunction
 
-  assign start_segment = (state == EGRESS_IDLE) & pick_any & ~link_hold & ~write_above_mark
-                         & (drain_count == '0);
+  always_ff @(posedge clk) begin
+    if (reset | link_clear) begin
+      queue_tail   <= '0;
+      queue_read   <= '0;
+      queue_return <= '0;
+      queue_head   <= '0;
+      queue_count  <= '0;
+      unread_count <= '0;
+    end else begin
+      if (pick) queue_tail <= queue_next(queue_tail);
+      if (descriptor_issue) queue_read <= queue_next(queue_read);
+      if (descriptor_valid) queue_return <= queue_next(queue_return);
+      if (stage_load) queue_head <= queue_next(queue_head);
+      queue_count  <= queue_count + QUEUE_COUNT'(pick) - QUEUE_COUNT'(stage_load);
+      unread_count <= unread_count + QUEUE_COUNT'(pick) - QUEUE_COUNT'(descriptor_issue);
+    end
+  end
 
   // Look up the segment start
+  logic [4:0] unread_cport;
   logic [8:0] start_pointer;
 
   always_comb begin
+    unread_cport  = entry_cport[queue_read];
     start_pointer = '0;
     for (int k = 0; k < NUM_CPORTS; k++) begin
-      if (segment_cport == 5'(k)) begin
-        start_pointer = read_pointer[k];
+      if (unread_cport == 5'(k)) begin
+        start_pointer = pick_pointer[k];
       end
     end
   end
 
   // Decode the descriptor
-  logic       descriptor_valid;
   logic [8:0] descriptor_bytes;
   logic [5:0] descriptor_words;
 
-  assign descriptor_valid = (state == EGRESS_DESCRIPTOR) & data_valid;
+  assign descriptor_cport = entry_cport[queue_return];
   assign descriptor_bytes = data[8:0];
   assign descriptor_words = descriptor_bytes[8:3] + 6'(descriptor_bytes[2:0] != 3'd0);
+  assign descriptor_end   = entry_pointer[queue_return] + 9'(descriptor_words) + 9'd1;
 
-  // Skid buffer and output register
-  logic [63:0]           skid_data [SKID_DEPTH];
-  logic [SKID_INDEX-1:0] skid_head;
-  logic [SKID_INDEX-1:0] skid_tail;
-  logic [SKID_COUNT-1:0] skid_count;
-  logic [SKID_COUNT-1:0] tokens;
-  logic                  output_valid;
-  logic                  payload_valid;
-  logic                  load;
-  logic                  issue;
-  logic                  last_taken;
-
-  assign payload_valid = (state == EGRESS_PAYLOAD) & data_valid;
-  assign issue         = (state == EGRESS_PAYLOAD) & (issue_remaining != '0)
-                         & (tokens < SKID_COUNT'(SKID_DEPTH));
-  assign load          = (~output_valid | utp_rx_ready) & (skid_count != '0);
-  assign last_taken    = (state == EGRESS_PAYLOAD) & utp_rx_valid & utp_rx_ready
-                         & (load_remaining == '0);
-
-  // Step through one segment
-  always_ff @(posedge clk) begin
-    if (reset | link_clear) begin
-      state <= EGRESS_IDLE;
-    end else begin
-      case (state)
-        EGRESS_IDLE:       if (start_segment) state <= EGRESS_ADDRESS;
-        EGRESS_ADDRESS:    state <= EGRESS_DESCRIPTOR;
-        EGRESS_DESCRIPTOR: if (descriptor_valid) state <= EGRESS_PAYLOAD;
-        EGRESS_PAYLOAD:    if (last_taken) state <= EGRESS_RETURN;
-        EGRESS_RETURN:     state <= EGRESS_SETTLE;
-        default:           state <= EGRESS_IDLE;
-      endcase
+  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
+    always_ff @(posedge clk) begin
+      if (reset | link_clear) begin
+        entry_known[i] <= 1'b0;
+      end else if (descriptor_valid & (queue_return == QUEUE_INDEX'(i))) begin
+        entry_known[i] <= 1'b1;
+      end else if (stage_load & (queue_head == QUEUE_INDEX'(i))) begin
+        entry_known[i] <= 1'b0;
+      end
     end
-  end
 
-  // Hold off picks until reads issued before a link reset have returned
-  always_ff @(posedge clk) begin
-    if (reset | link_clear) begin
-      drain_count <= 3'(READ_LATENCY + 1);
-    end else if (drain_count != '0) begin
-      drain_count <= drain_count - 3'd1;
+    always_ff @(posedge clk) begin
+      if (pick & (queue_tail == QUEUE_INDEX'(i))) begin
+        entry_cport[i] <= pick_cport;
+      end
+      if (descriptor_issue & (queue_read == QUEUE_INDEX'(i))) begin
+        entry_pointer[i] <= start_pointer;
+      end
+      if (descriptor_valid & (queue_return == QUEUE_INDEX'(i))) begin
+        entry_words[i]          <= descriptor_words;
+        entry_end_of_message[i] <= data[16];
+        entry_last_bytes[i]     <= descriptor_bytes[2:0] - 3'd1;
+      end
     end
   end
 
+  // Hold the segment whose payload is read
+  logic       stage_valid;
+  logic       stage_started;
+  logic [4:0] stage_cport;
+  logic [7:0] stage_address;
+  logic [5:0] stage_remaining;
+  logic       stage_end_of_message;
+  logic [2:0] stage_last_bytes;
+  logic [5:0] stage_cost;
+  logic [8:0] stage_end;
+  logic       stage_finishing;
+  logic [1:0] stage_breaks;
+
+  assign stage_finishing = payload_issue & (stage_remaining == 6'd1);
+  assign stage_load      = entry_known[queue_head] & (~stage_valid | stage_finishing);
+
   always_ff @(posedge clk) begin
-    if (reset) begin
-      last_cport <= 5'(NUM_CPORTS - 1);
-    end else if (start_segment) begin
-      last_cport <= pick_cport;
+    if (reset | link_clear) begin
+      stage_valid   <= 1'b0;
+      stage_started <= 1'b0;
+    end else if (stage_load) begin
+      stage_valid   <= 1'b1;
+      stage_started <= 1'b0;
+    end else if (stage_finishing) begin
+      stage_valid   <= 1'b0;
+      stage_started <= 1'b0;
+    end else if (payload_issue) begin
+      stage_started <= 1'b1;
     end
   end
 
-  // Mark the CPort busy from the pick to the return
-  for (genvar k = 0; k < NUM_CPORTS; k++) begin : g_busy
-    always_ff @(posedge clk) begin
-      if (reset | link_clear) begin
-        rx_busy[k] <= 1'b0;
-      end else if (start_segment & (pick_cport == 5'(k))) begin
-        rx_busy[k] <= 1'b1;
-      end else if (state == EGRESS_RETURN) begin
-        rx_busy[k] <= 1'b0;
-      end
+  always_ff @(posedge clk) begin
+    if (reset | link_clear | stage_load) begin
+      stage_breaks <= '0;
+    end else if (descriptor_issue & stage_started) begin
+      stage_breaks <= stage_breaks + 2'd1;
     end
   end
 
-  // Capture the segment
   always_ff @(posedge clk) begin
-    if (reset) begin
-      segment_cport <= '0;
-    end else if (start_segment) begin
-      segment_cport <= pick_cport;
+    if (stage_load) begin
+      stage_cport          <= entry_cport[queue_head];
+      stage_address        <= entry_pointer[queue_head][7:0] + 8'd1;
+      stage_remaining      <= entry_words[queue_head];
+      stage_end_of_message <= entry_end_of_message[queue_head];
+      stage_last_bytes     <= entry_last_bytes[queue_head];
+      stage_cost           <= entry_words[queue_head] + 6'd1;
+      stage_end            <= entry_pointer[queue_head] + 9'(entry_words[queue_head]) + 9'd1;
+    end else if (payload_issue) begin
+      stage_address   <= stage_address + 8'd1;
+      stage_remaining <= stage_remaining - 6'd1;
     end
   end
 
+  // Give way to the write buffer at segment starts
+  // A segment starts no read while the write buffer is above its mark or
+  // its oldest word waits for the same memory, so that words for a CPort
+  // read back to back get written between its segments. The oldest word
+  // is sampled a cycle late. The mark alone bounds the buffer, so a start
+  // that slips by that cycle is harmless.
+  logic       waiting_valid;
+  logic [4:0] waiting_cport;
+
   always_ff @(posedge clk) begin
-    if (state == EGRESS_ADDRESS) begin
-      segment_pointer <= start_pointer;
-    end
-    if (descriptor_valid) begin
-      segment_cost           <= descriptor_words + 6'd1;
-      segment_end_of_message <= data[16];
-      segment_last_bytes     <= descriptor_bytes[2:0] - 3'd1;
+    if (reset | link_clear) begin
+      waiting_valid <= 1'b0;
+    end else begin
+      waiting_valid <= write_head_valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    return_egress_pointer <= segment_pointer + 9'(segment_cost);
+    waiting_cport <= write_head_cport;
   end
 
-  // Issue the descriptor read, then one payload read per free skid entry
+  logic descriptor_clear;
+  logic stage_clear;
+
+  assign descriptor_clear = ~write_above_mark & ~(waiting_valid & (waiting_cport == unread_cport));
+  assign stage_clear      = ~write_above_mark & ~(waiting_valid & (waiting_cport == stage_cport));
+
+  // Issue one read a cycle, descriptors first
+  logic [SKID_COUNT-1:0] tokens;
+
+  assign descriptor_issue = (unread_count != '0) & descriptor_clear
+                            & ~(stage_started & (stage_breaks == 2'(BREAK_LIMIT)));
+  assign payload_issue    = stage_valid & ~descriptor_issue & (tokens < SKID_COUNT'(SKID_DEPTH))
+                            & (stage_started | stage_clear);
+
   always_ff @(posedge clk) begin
     if (reset | link_clear) begin
       read_valid <= 1'b0;
     end else begin
-      read_valid <= (state == EGRESS_ADDRESS) | issue;
+      read_valid <= descriptor_issue | payload_issue;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (state == EGRESS_ADDRESS) begin
-      read_cport   <= segment_cport;
+    if (descriptor_issue) begin
+      read_cport   <= unread_cport;
       read_address <= start_pointer[7:0];
-    end else if (issue) begin
-      read_address <= issue_address;
+    end else if (payload_issue) begin
+      read_cport   <= stage_cport;
+      read_address <= stage_address;
     end
   end
 
+  // Track each read to its data
+  logic [READ_LATENCY:0] pipe_valid;
+  logic [READ_LATENCY:0] pipe_descriptor;
+
   always_ff @(posedge clk) begin
-    if (descriptor_valid) begin
-      issue_remaining <= descriptor_words;
-      load_remaining  <= descriptor_words;
-      issue_address   <= segment_pointer[7:0] + 8'd1;
+    if (reset | link_clear) begin
+      pipe_valid <= '0;
     end else begin
-      if (issue) begin
-        issue_remaining <= issue_remaining - 6'd1;
-        issue_address   <= issue_address + 8'd1;
-      end
-      if (load) begin
-        load_remaining <= load_remaining - 6'd1;
-      end
+      pipe_valid <= {pipe_valid[READ_LATENCY-1:0], descriptor_issue | payload_issue};
     end
   end
 
+  always_ff @(posedge clk) begin
+    pipe_descriptor <= {pipe_descriptor[READ_LATENCY-1:0], descriptor_issue};
+  end
+
+  assign descriptor_valid = data_valid & pipe_valid[READ_LATENCY] & pipe_descriptor[READ_LATENCY];
+  assign payload_valid    = data_valid & pipe_valid[READ_LATENCY] & ~pipe_descriptor[READ_LATENCY];
+
+  // Skid buffer and output register
+  // Each word's tag is written with its read, and the data when it returns.
+  logic [63:0]           skid_data            [SKID_DEPTH];
+  logic [4:0]            skid_cport           [SKID_DEPTH];
+  logic                  skid_segment_last    [SKID_DEPTH];
+  logic                  skid_end_of_message  [SKID_DEPTH];
+  logic [2:0]            skid_bytes           [SKID_DEPTH];
+  logic [5:0]            skid_cost            [SKID_DEPTH];
+  logic [8:0]            skid_end             [SKID_DEPTH];
+  logic [SKID_INDEX-1:0] skid_head;
+  logic [SKID_INDEX-1:0] skid_tail;
+  logic [SKID_INDEX-1:0] tag_tail;
+  logic [SKID_COUNT-1:0] skid_count;
+  logic                  output_valid;
+  logic                  output_segment_last;
+  logic [5:0]            output_cost;
+  logic [8:0]            output_end;
+
+  function automatic logic [SKID_INDEX-1:0] skid_next(logic [SKID_INDEX-1:0] index);
+    return (index == SKID_INDEX'(SKID_DEPTH - 1)) ? '0 : index + 1'b1;
+  endfunction
+
+  assign load       = (~output_valid | utp_rx_ready) & (skid_count != '0);
+  assign last_taken = utp_rx_valid & utp_rx_ready & output_segment_last;
+
   // Count reads in flight plus words in the skid buffer
   logic [SKID_COUNT-1:0] tokens_issued;
   logic [SKID_COUNT-1:0] skid_count_written;
 
-  assign tokens_issued      = tokens + SKID_COUNT'(issue);
+  assign tokens_issued      = tokens + SKID_COUNT'(payload_issue);
   assign skid_count_written = skid_count + SKID_COUNT'(payload_valid);
 
   // Apply the late ready only in the last select
@@ -270,6 +424,14 @@ module kamet_utp_egress #(
       if (payload_valid & (skid_tail == SKID_INDEX'(i))) begin
         skid_data[i] <= data;
       end
+      if (payload_issue & (tag_tail == SKID_INDEX'(i))) begin
+        skid_cport[i]          <= stage_cport;
+        skid_segment_last[i]   <= stage_remaining == 6'd1;
+        skid_end_of_message[i] <= stage_end_of_message & (stage_remaining == 6'd1);
+        skid_bytes[i]          <= (stage_remaining == 6'd1) ? stage_last_bytes : 3'd7;
+        skid_cost[i]           <= stage_cost;
+        skid_end[i]            <= stage_end;
+      end
     end
   end
 
@@ -277,13 +439,11 @@ module kamet_utp_egress #(
     if (reset | link_clear) begin
       skid_head <= '0;
       skid_tail <= '0;
+      tag_tail  <= '0;
     end else begin
-      if (payload_valid) begin
-        skid_tail <= (skid_tail == SKID_INDEX'(SKID_DEPTH - 1)) ? '0 : skid_tail + 1'b1;
-      end
-      if (load) begin
-        skid_head <= (skid_head == SKID_INDEX'(SKID_DEPTH - 1)) ? '0 : skid_head + 1'b1;
-      end
+      if (payload_valid) skid_tail <= skid_next(skid_tail);
+      if (payload_issue) tag_tail <= skid_next(tag_tail);
+      if (load) skid_head <= skid_next(skid_head);
     end
   end
 
@@ -296,39 +456,33 @@ module kamet_utp_egress #(
     end
   end
 
-  logic [63:0] skid_oldest;
-
-  always_comb begin
-    skid_oldest = '0;
-    for (int i = 0; i < SKID_DEPTH; i++) begin
-      if (skid_head == SKID_INDEX'(i)) begin
-        skid_oldest = skid_data[i];
-      end
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (load) begin
-      utp_rx_data <= skid_oldest;
+      utp_rx_data <= skid_data[skid_head];
+      output_cost <= skid_cost[skid_head];
+      output_end  <= skid_end[skid_head];
     end
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      utp_rx_last  <= 1'b0;
-      utp_rx_bytes <= 3'd7;
+      utp_rx_cport        <= '0;
+      utp_rx_last         <= 1'b0;
+      utp_rx_bytes        <= 3'd7;
+      output_segment_last <= 1'b0;
     end else if (load) begin
-      utp_rx_last  <= segment_end_of_message & (load_remaining == 6'd1);
-      utp_rx_bytes <= (load_remaining == 6'd1) ? segment_last_bytes : 3'd7;
+      utp_rx_cport        <= skid_cport[skid_head];
+      utp_rx_last         <= skid_end_of_message[skid_head];
+      utp_rx_bytes        <= skid_bytes[skid_head];
+      output_segment_last <= skid_segment_last[skid_head];
     end
   end
 
   // A link reset closes the interface in its first cycle, ahead of the
   // output register, so that no word is taken after the clear.
   assign utp_rx_valid = output_valid & ~link_hold;
-  assign utp_rx_cport = segment_cport;
 
-  // Return the segment's cost once its last word is taken
+  // Return each segment's cost once its last word is taken
   always_ff @(posedge clk) begin
     if (reset | link_clear) begin
       return_egress_valid <= 1'b0;
@@ -337,7 +491,38 @@ module kamet_utp_egress #(
     end
   end
 
-  assign return_egress_cport = segment_cport;
-  assign return_egress_cost  = segment_cost;
+  always_ff @(posedge clk) begin
+    if (last_taken) begin
+      return_egress_cport   <= utp_rx_cport;
+      return_egress_cost    <= output_cost;
+      return_egress_pointer <= output_end;
+    end
+  end
+
+  // Mark the CPort busy from its first pick to its last return
+  // The segment returned is the CPort's last one in flight when it ends
+  // at the pick pointer and no later descriptor is outstanding.
+  logic return_last;
+
+  always_comb begin
+    return_last = 1'b0;
+    for (int k = 0; k < NUM_CPORTS; k++) begin
+      if (return_egress_cport == 5'(k)) begin
+        return_last = (return_egress_pointer == pick_pointer[k]) & ~outstanding[k];
+      end
+    end
+  end
+
+  for (genvar k = 0; k < NUM_CPORTS; k++) begin : g_busy
+    always_ff @(posedge clk) begin
+      if (reset | link_clear) begin
+        rx_busy[k] <= 1'b0;
+      end else if (pick & (pick_cport == 5'(k))) begin
+        rx_busy[k] <= 1'b1;
+      end else if (return_egress_valid & return_last & (return_egress_cport == 5'(k))) begin
+        rx_busy[k] <= 1'b0;
+      end
+    end
+  end
 
 endmodule
