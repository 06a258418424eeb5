// Lost symbol cases

  // CPorts of the lost symbol rounds
  localparam int CARRIER = 0;
  localparam int CREDITED = 1;
  localparam int NAMED = 2;
  localparam int FOLLOWER = 3;
  localparam int LOSS_CPORTS = 4;
  localparam int LOSS_ROUNDS = 4;

  // Loads below 256 words, so that a count added to the wrong CPort shows
  int loss_load[LOSS_CPORTS] = '{BUFFER_WORDS, 200, 150, BUFFER_WORDS};

  int credits_before[MAX_CPORTS];
  int returned_before[MAX_CPORTS];
  int delivered_before = 0;

  // Connect the four CPorts and run traffic both ways
  task automatic loss_bring_up();
    logic [31:0] data;
    bring_up();
    read_register(ADDR_INFO, data);
    phase($sformatf("INFO reads %08h, the reference model expects version %0d and %0d CPorts",
                    data, INFO_VERSION, NUM_CPORTS));
    if (int'(data[15:8]) != INFO_VERSION || int'(data[4:0]) != NUM_CPORTS) begin
      report_error($sformatf("INFO reads %08h, expected version %0d and %0d CPorts", data,
                             INFO_VERSION, NUM_CPORTS));
    end
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    for (int k = 0; k < LOSS_CPORTS; k++) begin
      connect(k, loss_load[k]);
    end
    queue_traffic(0, LOSS_CPORTS - 1, 40, 30);
    drain(40000);
    check_cports(0, LOSS_CPORTS - 1);
  endtask

  // Put one lane a few symbols behind the other while the peer is idle
  task automatic loss_skew(int round, output int late_lane, output int skew);
    late_lane = round % 2;
    skew = random.range(0, 4);
    u_peer.skew_lane(1 - late_lane, 0);
    u_peer.skew_lane(late_lane, skew);
  endtask

  // Record the counters that the fault must leave alone
  task automatic loss_snapshot();
    logic [31:0] data;
    for (int k = 0; k < NUM_CPORTS; k++) begin
      credits_before[k] = -1;
      if (model.connected[k]) begin
        read_register(credits_address(k), data);
        credits_before[k] = int'(data[8:0]);
      end
    end
    for (int k = 0; k < MAX_CPORTS; k++) begin
      returned_before[k] = returned[k];
    end
    delivered_before = u_engine.words_delivered;
  endtask

  // Arm the peer to lose a symbol of the next word of a type
  function automatic void arm_loss(int lanes, bit second, logic [1:0] code, int index);
    u_peer.loss_second = second;
    u_peer.loss_code = code;
    u_peer.loss_index = index;
    u_peer.loss_lanes = lanes;
  endfunction

  // Wait until the peer sends the segment's word with this index
  // Handles are compared on their own, because the simulator got such a
  // comparison wrong inside a longer condition.
  task automatic wait_segment_word(link_segment segment, int index);
    bit reached;
    for (int slots = 0; slots < 400; slots++) begin
      reached = u_peer.sending == segment;
      if (reached && u_peer.sending_index >= index) begin
        return;
      end
      lane_cycles(1);
    end
    report_error($sformatf("the peer never reached word %0d of its segment", index));
  endtask

  // Wait until the peer has sent everything, the lost symbol included
  task automatic wait_loss_sent(int losses_before);
    bit segment_busy;
    bit done;
    done = 1'b0;
    for (int slots = 0; slots < 600 && !done; slots++) begin
      segment_busy = u_peer.sending != null;
      done = !segment_busy && u_peer.loss_lanes == 0 && !u_peer.losing && !u_peer.second_half &&
             u_peer.injections.size() == 0;
      if (!done) begin
        lane_cycles(1);
      end
    end
    if (!done) begin
      report_error("the peer did not finish sending after the lost symbol");
    end
    if (u_peer.losses != losses_before + 1) begin
      report_error($sformatf("the peer made %0d losses, expected 1", u_peer.losses - losses_before));
      u_peer.loss_lanes = 0;
    end
  endtask

  // Check the outcome that the interface gives for a lost symbol: the lanes
  // resynchronize, the open segment is dropped and returns its cost, the
  // segment or credit word that lost a symbol is discarded, and nothing
  // reaches the engine. A segment discarded ahead of header decode returns
  // nothing, so lost_cport must return no credit.
  task automatic check_loss(string fault, int open_cport, int open_return, int lost_cport);
    logic [31:0] data;
    int words;

    // Give the drop return time to leave on the lanes
    lane_cycles(12);
    core_cycles(40);

    // Check the resynchronization before any later start or credit symbol
    read_register(ADDR_STATUS, data);
    phase($sformatf("%s: STATUS reads %08h", fault, data));
    if (data[STATUS_LANE_RESYNC] !== 1'b1) begin
      report_error($sformatf("%s: STATUS reads %08h, lane_resync clear", fault, data));
    end

    // Check that no credit word was applied
    for (int k = 0; k < NUM_CPORTS; k++) begin
      if (credits_before[k] >= 0) begin
        read_register(credits_address(k), data);
        if (int'(data[8:0]) != credits_before[k]) begin
          report_error($sformatf("%s: CPort %0d peer credit %0d, %0d before the lost symbol", fault,
                                 k, data[8:0], credits_before[k]));
        end
      end
    end

    // Check the credit returned for the dropped segments
    words = returned[open_cport] - returned_before[open_cport];
    phase($sformatf("%s: CPort %0d returned %0d words for the open segment, expected %0d", fault,
                    open_cport, words, open_return));
    if (words != open_return) begin
      report_error($sformatf("%s: CPort %0d returned %0d words for the dropped segment, expected %0d",
                             fault, open_cport, words, open_return));
    end
    if (lost_cport >= 0 && returned[lost_cport] != returned_before[lost_cport]) begin
      report_error($sformatf("%s: CPort %0d returned %0d words for a segment discarded ahead of header decode",
                             fault, lost_cport, returned[lost_cport] - returned_before[lost_cport]));
    end

    // Check that no word reached the engine
    if (u_engine.words_delivered != delivered_before) begin
      report_error($sformatf("%s: %0d words reached the engine after the lost symbol", fault,
                             u_engine.words_delivered - delivered_before));
    end

    model.expect_status(STATUS_LANE_RESYNC);
    model.allow_status(STATUS_RX_DROPPED);
    check_register(ADDR_STATUS);
    clear_status();
  endtask

  // Take a segment that never reaches the engine out of the model
  function automatic void forget_segment(link_segment segment, bit cost_returned);
    int cport;
    cport = int'(segment.dst_cport);
    foreach (model.expected_rx[cport][i]) begin
      if (model.expected_rx[cport][i] == segment) begin
        model.expected_rx[cport].delete(i);
        model.rx_used[cport] -= segment.cost();
        if (cost_returned) begin
          model.return_owed[cport] += segment.cost();
        end
        break;
      end
    end
  endfunction

  // Connect a CPort again to get back credit that a discarded segment spent
  task automatic loss_reconnect(int cport);
    disconnect(cport);
    wait_disconnect(cport);
    #(RECONNECT_WAIT_NS * 1ns);
    connect(cport, loss_load[cport]);
  endtask

  // Resume after the gap and run traffic both ways
  task automatic loss_resume();
    wait_peer_idle(40);
    wait_aligned();
    queue_traffic(0, LOSS_CPORTS - 1, 30, 30);
    drain(40000);
    check_cports(0, LOSS_CPORTS - 1);
  endtask

  // A segment of CARRIER cut short by a FOLLOWER start word that loses a
  // symbol on the given lanes. Neither segment reaches the engine, the
  // carrier returns its cost and the follower's credit is lost until the
  // next connect.
  task automatic lose_start_symbol(string fault, int lanes, bit second);
    link_segment carrier;
    link_segment follower;
    int losses_before;
    carrier = peer_segment_for(CARRIER, 8 * random.range(4, 20));
    carrier.sent_words = random.range(3, carrier.total_words() - 1);
    follower = peer_segment_for(FOLLOWER, 8 * random.range(1, 12));
    phase($sformatf("%s after %0d words of a CPort %0d segment of %0d words", fault,
                    carrier.sent_words, CARRIER, carrier.total_words()));
    loss_snapshot();
    losses_before = u_peer.losses;
    u_peer.inject(carrier);
    u_peer.inject(follower);
    wait_segment_word(carrier, 1);
    arm_loss(lanes, second, CODE_START, 0);
    wait_loss_sent(losses_before);
    if (u_peer.lost_word != follower.link_word(0)) begin
      report_error($sformatf("the peer took a symbol from %016h, not the CPort %0d start word",
                             u_peer.lost_word, FOLLOWER));
    end
    forget_segment(follower, 1'b0);
    check_loss(fault, CARRIER, carrier.cost(), FOLLOWER);
    loss_reconnect(FOLLOWER);
  endtask

  // A CREDITED credit word inside a CARRIER segment loses a symbol. The
  // carrier is dropped and returns its cost, and the count is lost until
  // the next connect. With borrow set, the word after the credit word names
  // NAMED and its peer CPort in bits 15:0, so that a lost second symbol on
  // lane 0 taken from it would give the count to NAMED.
  task automatic lose_credit_symbol(string fault, int lanes, bit second, bit borrow);
    link_segment carrier;
    int position;
    int count;
    int losses_before;
    logic [63:0] after;
    carrier = peer_segment_for(CARRIER, 8 * 10);
    position = random.range(2, carrier.total_words() - 2);
    count = random.range(1, 50);
    if (borrow) begin
      after = carrier.payload[position - 2];
      after[15:0] = {3'b000, peer_cport_of(NAMED), 3'b000, 5'(NAMED)};
      carrier.payload[position - 2] = after;
    end
    phase($sformatf("%s: CPort %0d credit word of %0d ahead of word %0d of a CPort %0d segment",
                    fault, CREDITED, count, position, CARRIER));
    if (borrow) begin
      phase($sformatf("bits 15:0 of the next word are %04h, CPort %0d with peer CPort %0d",
                      after[15:0], NAMED, peer_cport_of(NAMED)));
    end
    loss_snapshot();
    losses_before = u_peer.losses;

    // Hold the credit word back until the segment is under way
    u_peer.credit_hold[CREDITED] = 1'b1;
    u_peer.owed[CREDITED] = count;
    u_peer.inject(carrier);
    wait_segment_word(carrier, position);
    forget_segment(carrier, 1'b1);
    model.peer_space[CREDITED] -= count;
    arm_loss(lanes, second, CODE_CREDIT, 0);
    u_peer.credit_hold[CREDITED] = 1'b0;
    wait_loss_sent(losses_before);
    if (u_peer.lost_code != CODE_CREDIT || u_peer.lost_word[20:16] != 5'(CREDITED)) begin
      report_error($sformatf("the peer took a symbol from %016h, not the CPort %0d credit word",
                             u_peer.lost_word, CREDITED));
    end
    if (u_peer.after_loss_code != CODE_DATA || u_peer.after_loss_word != carrier.link_word(position)) begin
      report_error($sformatf("the credit word was followed by code %0d word %016h, not word %0d of the segment",
                             u_peer.after_loss_code, u_peer.after_loss_word, position));
    end
    check_loss(fault, CARRIER, carrier.cost(), -1);
  endtask

  // A payload word in the middle of a CARRIER segment is cut short by an
  // idle symbol in place of its second symbol on the given lanes
  task automatic cut_data_word(string fault, int lanes);
    link_segment carrier;
    int position;
    int losses_before;
    carrier = peer_segment_for(CARRIER, 8 * random.range(6, 32));
    position = random.range(3, carrier.total_words() - 2);
    phase($sformatf("%s: word %0d of a CPort %0d segment of %0d words", fault, position, CARRIER,
                    carrier.total_words()));
    loss_snapshot();
    losses_before = u_peer.losses;
    arm_loss(lanes, 1'b1, CODE_DATA, position);
    u_peer.inject(carrier);
    wait_segment_word(carrier, 1);
    forget_segment(carrier, 1'b1);
    wait_loss_sent(losses_before);
    if (u_peer.lost_word != carrier.link_word(position)) begin
      report_error($sformatf("the peer cut word %016h, not word %0d of the segment", u_peer.lost_word,
                             position));
    end
    check_loss(fault, CARRIER, carrier.cost(), -1);
  endtask

  // Lane 0 loses the first symbol of a start word, then of a credit word
  task automatic case_loss_lane0_first();
    int late_lane;
    int skew;
    string fault;
    loss_bring_up();
    for (int round = 0; round < LOSS_ROUNDS; round++) begin
      loss_skew(round, late_lane, skew);
      fault = $sformatf("round %0d (lane %0d %0d symbols late)", round, late_lane, skew);
      if (round % 2 == 0) begin
        lose_start_symbol({fault, ": lane 0 loses the first symbol of a start word"}, 1, 1'b0);
      end else begin
        lose_credit_symbol({fault, ": lane 0 loses the first symbol of a credit word"}, 1, 1'b0, 1'b0);
      end
      loss_resume();
    end
  endtask

  // Lane 0 loses the second symbol of a credit word followed at once by a
  // segment's data word, then of a start word
  task automatic case_loss_lane0_second();
    int late_lane;
    int skew;
    string fault;
    loss_bring_up();
    for (int round = 0; round < LOSS_ROUNDS; round++) begin
      loss_skew(round, late_lane, skew);
      fault = $sformatf("round %0d (lane %0d %0d symbols late)", round, late_lane, skew);
      if (round % 2 == 0) begin
        lose_credit_symbol({fault, ": lane 0 loses the second symbol of a credit word"}, 1, 1'b1, 1'b1);
      end else begin
        lose_start_symbol({fault, ": lane 0 loses the second symbol of a start word"}, 1, 1'b1);
      end
      loss_resume();
    end
  endtask

  // A data word cut short on lane 0 or lane 1 alone
  task automatic case_cut_one_lane();
    int late_lane;
    int skew;
    int lane;
    loss_bring_up();
    for (int round = 0; round < LOSS_ROUNDS; round++) begin
      loss_skew(round, late_lane, skew);
      lane = (round / 2) % 2;
      cut_data_word($sformatf("round %0d (lane %0d %0d symbols late): lane %0d cuts a data word short",
                              round, late_lane, skew, lane), 1 << lane);
      loss_resume();
    end

    // Replay the lane restart model's cut_one_lane_1_0 trace at level lanes:
    // lane 1 cuts a credit word short ahead of a segment's data word
    u_peer.skew_lane(0, 0);
    u_peer.skew_lane(1, 0);
    lose_credit_symbol($sformatf("round %0d (level lanes): lane 1 cuts a credit word short", LOSS_ROUNDS),
                       2, 1'b1, 1'b0);
    loss_resume();
  endtask

  // A data word cut short on both lanes
  task automatic case_cut_both_lanes();
    int late_lane;
    int skew;
    loss_bring_up();
    for (int round = 0; round < LOSS_ROUNDS; round++) begin
      loss_skew(round, late_lane, skew);
      cut_data_word($sformatf("round %0d (lane %0d %0d symbols late): both lanes cut a data word short",
                              round, late_lane, skew), 3);
      loss_resume();
    end

    // Replay the lane restart model's cut_both_lanes_1_0 trace at level
    // lanes: both lanes cut a credit word short ahead of a segment's data
    // word, whose bits 15:0 name another connected CPort
    u_peer.skew_lane(0, 0);
    u_peer.skew_lane(1, 0);
    lose_credit_symbol($sformatf("round %0d (level lanes): both lanes cut a credit word short", LOSS_ROUNDS),
                       3, 1'b1, 1'b1);
    loss_resume();
  endtask
