// Kamet-NTL reference model

`timescale 1ns/1ps

package kamet_ntl_model_pkg;

  import kamet_ntl_pkg::*;

  class kamet_ntl_model;
    int num_cports;

    // Configuration
    logic [7:0] device;
    bit connected[MAX_CPORTS];
    bit closing[MAX_CPORTS];
    logic [7:0] peer_device[MAX_CPORTS];
    logic [4:0] peer_cport[MAX_CPORTS];
    logic traffic_class[MAX_CPORTS];
    int credit_load[MAX_CPORTS];

    // Link reset state. The window lasts from a reset until reconnection and
    // lets traffic of the old connections drain without being judged.
    bit link_hold;
    bit link_window;
    int link_resets;

    // STATUS events that must and may have happened
    logic [31:0] status_must;
    logic [31:0] status_may;

    // Transmit direction
    bit tx_open[MAX_CPORTS];
    bit tx_discard[MAX_CPORTS];
    logic [63:0] tx_partial[MAX_CPORTS][$];
    link_segment expected_tx[MAX_CPORTS][$];
    link_segment stale_tx[MAX_CPORTS][$];
    link_segment late_tx[MAX_CPORTS][$];

    // Receive direction
    link_segment expected_rx[MAX_CPORTS][$];
    int rx_used[MAX_CPORTS];
    int rx_current;
    int rx_index;

    // Credit seen from the peer
    int peer_space[MAX_CPORTS];
    int peer_tx_credit[MAX_CPORTS];
    int return_owed[MAX_CPORTS];

    // Statistics
    int tx_words[MAX_CPORTS];
    int rx_words[MAX_CPORTS];
    int tx_segments;
    int rx_segments;
    int credit_words_in;
    int credit_words_out;

    function new(int cports);
      num_cports = cports;
      link_hold = 1'b0;
      link_resets = 0;
      for (int k = 0; k < MAX_CPORTS; k++) begin
        tx_words[k] = 0;
        rx_words[k] = 0;
      end
      tx_segments = 0;
      rx_segments = 0;
      credit_words_in = 0;
      credit_words_out = 0;
      core_reset();
    endfunction

    function bit valid_cport(int cport);
      return cport >= 0 && cport < num_cports;
    endfunction

    // Resets

    function void core_reset();
      device = '0;
      for (int k = 0; k < MAX_CPORTS; k++) begin
        peer_device[k] = '0;
        peer_cport[k] = '0;
        traffic_class[k] = 1'b0;
        credit_load[k] = 0;
      end
      status_must = '0;
      status_may = '0;
      clear_traffic();
      link_window = 1;
    endfunction

    function void clear_traffic();
      for (int k = 0; k < MAX_CPORTS; k++) begin
        connected[k] = 1'b0;
        closing[k] = 1'b0;
        tx_open[k] = 1'b0;
        tx_discard[k] = 1'b0;
        tx_partial[k].delete();
        for (int i = 0; i < late_tx[k].size(); i++) begin
          stale_tx[k].push_back(late_tx[k][i]);
        end
        for (int i = 0; i < expected_tx[k].size(); i++) begin
          stale_tx[k].push_back(expected_tx[k][i]);
        end
        late_tx[k].delete();
        expected_tx[k].delete();
        expected_rx[k].delete();
        rx_used[k] = 0;
        peer_space[k] = 0;
        peer_tx_credit[k] = 0;
        return_owed[k] = 0;
      end
      rx_current = -1;
      rx_index = 0;
    endfunction

    // Clear the traffic when the link reset request rises
    function void link_reset_start();
      link_hold = 1'b1;
      link_window = 1'b1;
      link_resets++;
      status_must[STATUS_LINK_RESET] = 1'b1;
      status_may |= (32'd1 << STATUS_TX_DROPPED) | (32'd1 << STATUS_RX_DROPPED) |
                    (32'd1 << STATUS_CREDIT_ERROR) | (32'd1 << STATUS_LANE_RESYNC);
      clear_traffic();
    endfunction

    function void link_reset_end();
      link_hold = 1'b0;
    endfunction

    // Open the window at a lane or core reset
    function void open_window();
      link_window = 1'b1;
      status_may |= (32'd1 << STATUS_TX_DROPPED) | (32'd1 << STATUS_RX_DROPPED) |
                    (32'd1 << STATUS_CREDIT_ERROR) | (32'd1 << STATUS_LANE_RESYNC);
    endfunction

    // Close the window before reconnecting
    function void close_window();
      link_window = 1'b0;
      for (int k = 0; k < MAX_CPORTS; k++) begin
        stale_tx[k].delete();
      end
    endfunction

    // Forget events that can no longer happen
    function void status_quiet();
      status_may = '0;
    endfunction

    function void expect_status(int bit_index);
      status_must[bit_index] = 1'b1;
    endfunction

    function void allow_status(int bit_index);
      status_may[bit_index] = 1'b1;
    endfunction

    // Register writes, applied when the access completes

    function void refuse();
      status_must[STATUS_REFUSED] = 1'b1;
    endfunction

    function bit any_connected();
      for (int k = 0; k < num_cports; k++) begin
        if (connected[k] || closing[k]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void register_write(logic [9:0] address, logic [31:0] data);
      int cport;
      if (address == ADDR_DEVICE) begin
        if (any_connected()) begin
          refuse();
        end else begin
          device = data[7:0];
        end
        return;
      end
      if (address == ADDR_STATUS) begin
        status_must &= ~data;
        return;
      end
      if (address < ADDR_CPORT_BASE) begin
        return;
      end
      cport = int'(address - ADDR_CPORT_BASE) / 4;
      if (cport >= num_cports) begin
        return;
      end
      case (address[1:0])
        2'd0: config_write(cport, data);
        2'd1: begin
          if (connected[cport] || closing[cport] || data > BUFFER_WORDS) begin
            refuse();
          end else begin
            credit_load[cport] = int'(data[8:0]);
          end
        end
        default: ;
      endcase
    endfunction

    function void config_write(int cport, logic [31:0] data);
      if (data[CONFIG_CONNECT]) begin
        if (connected[cport] || closing[cport] || link_hold) begin
          refuse();
          return;
        end
        peer_device[cport] = data[7:0];
        peer_cport[cport] = data[12:8];
        traffic_class[cport] = data[CONFIG_CLASS];
        connected[cport] = 1'b1;
        late_tx[cport].delete();
        peer_space[cport] = credit_load[cport];
        peer_tx_credit[cport] = BUFFER_WORDS;
        return_owed[cport] = 0;
        rx_used[cport] = 0;
        if (expected_tx[cport].size() != 0 || expected_rx[cport].size() != 0) begin
          report_error($sformatf("model: CPort %0d connects with traffic still expected", cport));
        end
        return;
      end
      if (closing[cport]) begin
        refuse();
        return;
      end
      if (connected[cport]) begin
        closing[cport] = 1'b1;
        status_may[STATUS_RX_DROPPED] = 1'b1;
        if (tx_open[cport]) begin
          tx_discard[cport] = 1'b1;
        end
        tx_partial[cport].delete();
        return;
      end
      peer_device[cport] = data[7:0];
      peer_cport[cport] = data[12:8];
      traffic_class[cport] = data[CONFIG_CLASS];
    endfunction

    // Finish a disconnect once CONFIG shows it
    function void disconnect_done(int cport);
      if (!closing[cport]) begin
        return;
      end
      if (rx_current == cport) begin
        report_error($sformatf("CPort %0d disconnected inside a delivered segment", cport));
        rx_current = -1;
      end
      closing[cport] = 1'b0;
      connected[cport] = 1'b0;
      late_tx[cport] = expected_tx[cport];
      expected_tx[cport].delete();
      expected_rx[cport].delete();
      rx_used[cport] = 0;
      peer_space[cport] = 0;
      peer_tx_credit[cport] = 0;
      return_owed[cport] = 0;
    endfunction

    // Check a register read. The tests judge the counters that move with
    // traffic.
    function void register_read(logic [9:0] address, logic [31:0] data);
      int cport;
      logic [31:0] expected;
      logic [31:0] mask;
      mask = '1;
      expected = '0;
      if (address == ADDR_INFO) begin
        expected = 32'(num_cports) | (32'(INFO_VERSION) << 8);
      end else if (address == ADDR_DEVICE) begin
        expected = 32'(device);
      end else if (address == ADDR_STATUS) begin
        if ((data & status_must) != status_must ||
            (data & ~(status_must | status_may)) != 0) begin
          report_error($sformatf("STATUS read %02h, must have %02h, may have %02h",
                                 data, status_must, status_may));
        end
        return;
      end else if (address == ADDR_LINK) begin
        mask = ~(32'd1 << LINK_ALIGNED);
        expected = '0;
        if (link_hold || link_window) begin
          mask = ~32'd3;
        end
      end else if (address >= ADDR_CPORT_BASE) begin
        cport = int'(address - ADDR_CPORT_BASE) / 4;
        if (cport < num_cports) begin
          case (address[1:0])
            2'd0: begin
              expected = config_value(peer_device[cport], peer_cport[cport], traffic_class[cport],
                                      connected[cport]);
              if (closing[cport]) begin
                mask = ~((32'd1 << CONFIG_CONNECT) | (32'd1 << CONFIG_PENDING));
              end
            end
            2'd1: expected = 32'(credit_load[cport]);
            default: mask = '0;
          endcase
        end
      end
      if (((data ^ expected) & mask) != 0) begin
        report_error($sformatf("register %03h read %08h, expected %08h (mask %08h)",
                               address, data, expected, mask));
      end
    endfunction

    // Take a word accepted at the ingress
    function void engine_word(int cport, logic [63:0] data, logic last, logic [2:0] bytes);
      if (!valid_cport(cport)) begin
        status_must[STATUS_TAG_ERROR] = 1'b1;
        return;
      end
      if (!tx_open[cport]) begin
        tx_open[cport] = 1'b1;
        tx_discard[cport] = !connected[cport] || closing[cport];
      end
      if (tx_discard[cport]) begin
        if (!connected[cport] && !closing[cport]) begin
          status_must[STATUS_TX_DROPPED] = 1'b1;
        end else begin
          status_may[STATUS_TX_DROPPED] = 1'b1;
        end
      end else begin
        tx_partial[cport].push_back(last ? keep_bytes(data, int'(bytes) + 1) : data);
        if (last || tx_partial[cport].size() == SEGMENT_WORDS) begin
          form_segment(cport, last, int'(bytes) + 1);
        end
      end
      if (last) begin
        tx_open[cport] = 1'b0;
        tx_discard[cport] = 1'b0;
      end
    endfunction

    function void form_segment(int cport, logic last, int last_bytes);
      link_segment segment;
      segment = new();
      segment.dst_device = peer_device[cport];
      segment.src_device = device;
      segment.dst_cport = peer_cport[cport];
      segment.src_cport = 5'(cport);
      segment.traffic_class = traffic_class[cport];
      segment.end_of_message = last;
      segment.bytes = 8 * (tx_partial[cport].size() - 1) + (last ? last_bytes : 8);
      for (int i = 0; i < tx_partial[cport].size(); i++) begin
        segment.payload.push_back(tx_partial[cport][i]);
      end
      tx_partial[cport].delete();
      expected_tx[cport].push_back(segment);
    endfunction

    // Compare a segment that reached the peer
    function void peer_received(link_segment segment);
      int cport;
      link_segment expected;
      bit stale;
      cport = int'(segment.src_cport);
      if (!valid_cport(cport)) begin
        report_error($sformatf("link carries a segment from CPort %0d", cport));
        return;
      end
      stale = link_window && stale_tx[cport].size() != 0;
      if (stale) begin
        expected = stale_tx[cport].pop_front();
      end else if (expected_tx[cport].size() != 0) begin
        expected = expected_tx[cport].pop_front();
      end else if (late_tx[cport].size() != 0) begin
        expected = late_tx[cport].pop_front();
      end else begin
        report_error($sformatf("unexpected %s", segment.describe()));
        return;
      end
      compare_segment(segment, expected, "link");
      if (!stale) begin
        tx_words[cport] += segment.payload.size();
        tx_segments++;
      end
    endfunction

    function void compare_segment(link_segment seen, link_segment expected, string where);
      if (seen.dst_device !== expected.dst_device || seen.src_device !== expected.src_device ||
          seen.dst_cport !== expected.dst_cport || seen.src_cport !== expected.src_cport ||
          seen.traffic_class !== expected.traffic_class || seen.bytes != expected.bytes ||
          seen.end_of_message !== expected.end_of_message) begin
        report_error($sformatf("%s: %s, expected %s", where, seen.describe(), expected.describe()));
        return;
      end
      foreach (expected.payload[i]) begin
        if (seen.payload[i] !== expected.payload[i]) begin
          report_error($sformatf("%s: %s payload word %0d is %016h, expected %016h", where,
                                 seen.describe(), i, seen.payload[i], expected.payload[i]));
          return;
        end
      end
    endfunction

    // Charge the peer buffer at a transport header
    function void peer_charge(int cport, int cost);
      if (link_window || !valid_cport(cport) || in_flight(cport)) begin
        return;
      end
      peer_space[cport] -= cost;
      if (peer_space[cport] < 0) begin
        report_error($sformatf("CPort %0d sent %0d words past the credit that the peer gave",
                               cport, -peer_space[cport]));
        peer_space[cport] = 0;
      end
    endfunction

    // A segment granted before its CPort disconnected may still be on its
    // way to the peer, charged against credit that the disconnect cleared
    function bit in_flight(int cport);
      return !connected[cport] && expected_tx[cport].size() == 0 && late_tx[cport].size() != 0;
    endfunction

    // Count a credit word from the peer
    function void peer_credit_sent(int cport, int words);
      peer_space[cport] += words;
      credit_words_in++;
      if (peer_space[cport] > BUFFER_WORDS) begin
        report_error($sformatf("peer gave CPort %0d credit of %0d words", cport,
                               peer_space[cport]));
      end
    endfunction

    // Check a credit word from the block
    function void block_credit(logic [63:0] word);
      int cport;
      int words;
      if (link_window) begin
        return;
      end
      cport = int'(word[28:24]);
      words = int'(word[40:32]);
      credit_words_out++;
      if (!valid_cport(cport) || !(connected[cport] || closing[cport])) begin
        report_error($sformatf("credit word %016h from a CPort that is not connected", word));
        return;
      end
      if (word[7:0] !== peer_device[cport] || word[15:8] !== device ||
          word[20:16] !== peer_cport[cport] || word[31:29] != 0 || word[23:21] != 0 ||
          word[63:41] != 0 || words < 1 || words > BUFFER_WORDS) begin
        report_error($sformatf("credit word %016h from CPort %0d has wrong fields", word, cport));
        return;
      end
      if (words > return_owed[cport]) begin
        report_error($sformatf("CPort %0d returned %0d words of credit, only %0d are free",
                               cport, words, return_owed[cport]));
      end
      return_owed[cport] -= words;
      peer_tx_credit[cport] += words;
      if (peer_tx_credit[cport] > BUFFER_WORDS) begin
        report_error($sformatf("peer credit toward CPort %0d is %0d, above the buffer", cport,
                               peer_tx_credit[cport]));
      end
    endfunction

    // Judge a segment that the peer starts by the checks of header decode.
    // The result says whether the block keeps it.
    function bit peer_segment(link_segment segment, output bit charged);
      int cport;
      bit header_ok;
      bit fits;
      bit complete;
      cport = int'(segment.dst_cport);
      charged = 1'b0;
      complete = segment.sent_words >= segment.total_words();
      header_ok = segment.dst_device == device && valid_cport(cport);
      if (header_ok) begin
        header_ok = connected[cport] && !closing[cport] &&
                    segment.src_device == peer_device[cport] &&
                    segment.src_cport == peer_cport[cport] &&
                    segment.bytes >= 1 && segment.bytes <= BUFFER_WORDS;
      end
      fits = header_ok && rx_used[cport] + segment.cost() <= BUFFER_WORDS;
      if (!complete) begin
        status_may[STATUS_RX_DROPPED] = 1'b1;
        status_may[STATUS_CREDIT_ERROR] = 1'b1;
        if (fits && segment.sent_words >= 2) begin
          charged = 1'b1;
          spend(cport, segment.cost());
          return_owed[cport] += segment.cost();
        end
        return 1'b0;
      end
      if (!header_ok) begin
        status_must[STATUS_RX_DROPPED] = 1'b1;
        return 1'b0;
      end
      if (!fits) begin
        status_must[STATUS_CREDIT_ERROR] = 1'b1;
        return 1'b0;
      end
      charged = 1'b1;
      spend(cport, segment.cost());
      rx_used[cport] += segment.cost();
      expected_rx[cport].push_back(segment);
      return 1'b1;
    endfunction

    function void spend(int cport, int cost);
      peer_tx_credit[cport] -= cost;
      if (peer_tx_credit[cport] < 0) begin
        report_error($sformatf("peer sent CPort %0d a segment without credit", cport));
      end
    endfunction

    // Expect the drop of a credit word
    function void peer_credit_rejected();
      status_must[STATUS_RX_DROPPED] = 1'b1;
    endfunction

    // Check a word delivered at the egress. The last word of a segment
    // returns the segment's payload length, every other word returns 0.
    function int engine_word_out(int cport, logic [63:0] data, logic last, logic [2:0] bytes);
      link_segment segment;
      int final_index;
      logic [2:0] expected_bytes;
      if (rx_current < 0) begin
        if (!valid_cport(cport) || expected_rx[cport].size() == 0) begin
          report_error($sformatf("egress delivers %016h for CPort %0d, nothing expected", data,
                                 cport));
          return 0;
        end
        rx_current = cport;
        rx_index = 0;
      end else if (cport != rx_current) begin
        report_error($sformatf("egress word for CPort %0d inside a segment of CPort %0d", cport,
                               rx_current));
        return 0;
      end
      segment = expected_rx[rx_current][0];
      final_index = segment.payload.size() - 1;
      expected_bytes = (rx_index == final_index) ? 3'((segment.bytes - 1) % 8) : 3'd7;
      if (data !== segment.payload[rx_index] || bytes !== expected_bytes ||
          last !== (rx_index == final_index && segment.end_of_message)) begin
        report_error($sformatf("egress CPort %0d word %0d: %016h last %0d bytes %0d, expected %016h last %0d bytes %0d (%s)",
                               cport, rx_index, data, last, bytes, segment.payload[rx_index],
                               rx_index == final_index && segment.end_of_message, expected_bytes,
                               segment.describe()));
      end
      if (rx_index < final_index) begin
        rx_index++;
        return 0;
      end
      void'(expected_rx[rx_current].pop_front());
      rx_used[rx_current] -= segment.cost();
      return_owed[rx_current] += segment.cost();
      rx_words[rx_current] += segment.cost();
      rx_segments++;
      rx_current = -1;
      return segment.payload.size();
    endfunction

    // Abandon the segment in delivery
    function void engine_abandon();
      rx_current = -1;
    endfunction

    // Transmit queue contents. The model does not see grants, so these
    // counts hold only while nothing of the CPort has been granted.
    function int queued_words(int cport);
      int total;
      total = tx_partial[cport].size();
      foreach (expected_tx[cport][i]) begin
        total += expected_tx[cport][i].payload.size();
      end
      return total;
    endfunction

    function int queued_ends(int cport);
      int total;
      total = 0;
      foreach (expected_tx[cport][i]) begin
        total += int'(expected_tx[cport][i].end_of_message);
      end
      return total;
    endfunction

    // utp_tx_room[cport] ROOM_FILL_CYCLES cycles after the words taken so far
    function bit room(int cport);
      return connected[cport] && queued_words(cport) <= ROOM_WORDS && queued_ends(cport) <= ROOM_ENDS;
    endfunction

    // First cycle with utp_tx_room[cport] low when a pending disconnect
    // waits for the egress, from the cycle in which the engine takes the
    // last word of the segment in delivery
    function int room_fall_after_delivery(int last_word_cycle);
      return last_word_cycle + ROOM_DELIVERY_CYCLES;
    endfunction

    // Credit and backlog queries

    function bit backlogged(int cport);
      return connected[cport] && !closing[cport] && expected_tx[cport].size() >= 2 &&
             expected_tx[cport][1].payload.size() == SEGMENT_WORDS &&
             peer_space[cport] >= 2 * FULL_SEGMENT_COST;
    endfunction

    function bit all_backlogged();
      for (int k = 0; k < num_cports; k++) begin
        if (!backlogged(k)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int pending_tx();
      int total;
      total = 0;
      for (int k = 0; k < num_cports; k++) begin
        total += expected_tx[k].size();
      end
      return total;
    endfunction

    function int pending_rx();
      int total;
      total = 0;
      for (int k = 0; k < num_cports; k++) begin
        total += expected_rx[k].size();
      end
      return total;
    endfunction

    function int pending_return();
      int total;
      total = 0;
      for (int k = 0; k < num_cports; k++) begin
        total += return_owed[k];
      end
      return total;
    endfunction

    function void report_pending();
      for (int k = 0; k < num_cports; k++) begin
        if (expected_tx[k].size() != 0) begin
          report_error($sformatf("CPort %0d: %0d segments never reached the peer, first %s", k,
                                 expected_tx[k].size(), expected_tx[k][0].describe()));
        end
        if (expected_rx[k].size() != 0) begin
          report_error($sformatf("CPort %0d: %0d segments never reached the engine, first %s", k,
                                 expected_rx[k].size(), expected_rx[k][0].describe()));
        end
        if (return_owed[k] != 0) begin
          report_error($sformatf("CPort %0d: %0d words of credit never returned", k,
                                 return_owed[k]));
        end
      end
    endfunction
  endclass

endpackage
