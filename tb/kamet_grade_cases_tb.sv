// Kamet-NTL speed grade case testbench

`timescale 1ns/1ps

`ifndef KAMET_NUM_CPORTS
`define KAMET_NUM_CPORTS 20
`endif

module kamet_grade_cases_tb;

  import kamet_ntl_pkg::*;
  import kamet_ntl_model_pkg::*;
  import kamet_tb_pkg::*;

  localparam int NUM_CPORTS = `KAMET_NUM_CPORTS;
  localparam logic [7:0] OWN_DEVICE = 8'h2a;
  localparam logic [7:0] PEER_DEVICE = 8'h51;
  localparam int HK_PERIOD_PS = 10000;
  localparam real WATCHDOG_NS = 200000.0;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic tx_clk = 1'b0;
  logic hk_clk = 1'b0;
  logic rx_fclk0;
  logic rx_fclk1;
  logic rst_core_n = 1'b0;
  logic rst_rx0_n = 1'b0;
  logic rst_rx1_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_hk_n = 1'b0;

  // UTP engine interface
  logic utp_tx_valid;
  logic utp_tx_ready;
  logic [63:0] utp_tx_data;
  logic [4:0] utp_tx_cport;
  logic utp_tx_last;
  logic [2:0] utp_tx_bytes;
  logic [NUM_CPORTS-1:0] utp_tx_room;
  logic utp_rx_valid;
  logic utp_rx_ready;
  logic [63:0] utp_rx_data;
  logic [4:0] utp_rx_cport;
  logic utp_rx_last;
  logic [2:0] utp_rx_bytes;
  logic utp_link_reset_req;
  logic utp_link_reset_ack;

  // Lanes
  logic [15:0] rx0_data;
  logic [1:0] rx0_ctrl;
  logic [15:0] rx1_data;
  logic [1:0] rx1_ctrl;
  logic [15:0] tx0_data;
  logic [1:0] tx0_ctrl;
  logic [15:0] tx1_data;
  logic [1:0] tx1_ctrl;
  logic tx_fclk0;
  logic tx_fclk1;

  // Register port and scan
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  string case_name = "";
  int seed = 1;
  real core_period_ns = 0.847;

  kamet_ntl dut (.*);

  kamet_engine #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_engine (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .utp_tx_valid       (utp_tx_valid),
    .utp_tx_ready       (utp_tx_ready),
    .utp_tx_data        (utp_tx_data),
    .utp_tx_cport       (utp_tx_cport),
    .utp_tx_last        (utp_tx_last),
    .utp_tx_bytes       (utp_tx_bytes),
    .utp_tx_room        (utp_tx_room),
    .utp_rx_valid       (utp_rx_valid),
    .utp_rx_ready       (utp_rx_ready),
    .utp_rx_data        (utp_rx_data),
    .utp_rx_cport       (utp_rx_cport),
    .utp_rx_last        (utp_rx_last),
    .utp_rx_bytes       (utp_rx_bytes),
    .utp_link_reset_req (utp_link_reset_req),
    .utp_link_reset_ack (utp_link_reset_ack)
  );

  kamet_link_peer #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_peer (
    .rx_fclk0 (rx_fclk0),
    .rx_fclk1 (rx_fclk1),
    .rx0_data (rx0_data),
    .rx0_ctrl (rx0_ctrl),
    .rx1_data (rx1_data),
    .rx1_ctrl (rx1_ctrl),
    .tx_fclk0 (tx_fclk0),
    .tx_fclk1 (tx_fclk1),
    .tx0_data (tx0_data),
    .tx0_ctrl (tx0_ctrl),
    .tx1_data (tx1_data),
    .tx1_ctrl (tx1_ctrl)
  );

  kamet_forward_check u_forward (
    .tx_clk   (tx_clk),
    .rst_tx_n (rst_tx_n),
    .tx_fclk0 (tx_fclk0),
    .tx_fclk1 (tx_fclk1),
    .tx0_data (tx0_data),
    .tx0_ctrl (tx0_ctrl),
    .tx1_data (tx1_data),
    .tx1_ctrl (tx1_ctrl)
  );

  kamet_reg_driver u_regs (
    .hk_clk    (hk_clk),
    .rst_hk_n  (rst_hk_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Core clock
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.847;
    end
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #277ps;
    forever begin
      clk_core = 1'b1;
      #(high_ps * 1ps);
      clk_core = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // Transmit clock. Seven periods of 1372 ps and three of 1371 ps give the
  // lane period of 1371.7 ps on a 1 ps grid.
  initial begin
    kamet_random phase_random;
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    phase_random = new(phase_seed * 13 + 9);
    #(phase_random.range(50, 1371) * 1ps);
    forever begin
      for (int i = 0; i < 10; i++) begin
        tx_clk = 1'b1;
        #686ps;
        tx_clk = 1'b0;
        #((i < 7 ? 686 : 685) * 1ps);
      end
    end
  end

  // Housekeeping clock
  initial begin
    #3109ps;
    forever begin
      hk_clk = 1'b1;
      #((HK_PERIOD_PS / 2) * 1ps);
      hk_clk = 1'b0;
      #((HK_PERIOD_PS / 2) * 1ps);
    end
  end

  // Peer follows the link reset
  logic req_prev = 1'b0;

  always @(posedge clk_core) begin
    if (req_prev !== 1'b1 && utp_link_reset_req === 1'b1) begin
      u_peer.link_down();
    end
    req_prev <= utp_link_reset_req;
  end

  // Idle runs at the receive pins, one entry for each symbol that follows
  // at least one idle symbol
  int lane_idles[2] = '{default: 0};
  int lane_runs[2][$];

  always @(posedge rx_fclk0) begin
    if (rx0_ctrl == CODE_IDLE) begin
      lane_idles[0]++;
    end else begin
      if (lane_idles[0] != 0) begin
        lane_runs[0].push_back(lane_idles[0]);
      end
      lane_idles[0] = 0;
    end
  end

  always @(posedge rx_fclk1) begin
    if (rx1_ctrl == CODE_IDLE) begin
      lane_idles[1]++;
    end else begin
      if (lane_idles[1] != 0) begin
        lane_runs[1].push_back(lane_idles[1]);
      end
      lane_idles[1] = 0;
    end
  end

  // Stop early once the error list is long
  always @(posedge hk_clk) begin
    if (error_count > error_limit) begin
      $display("BENCH FAIL %0d errors in case %s", error_count, case_name);
      $error("%0d bench errors", error_count);
      $finish;
    end
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog at %0.1f ns in case %s", $realtime, case_name);
    $error("watchdog");
    $finish;
  end

  // Helpers

  function automatic void phase(string text);
    $display("[%0.1f ns] %s: %s", $realtime, case_name, text);
  endfunction

  function automatic logic [4:0] peer_cport_of(int cport);
    return 5'((cport + 7) % MAX_CPORTS);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic lane_cycles(int count);
    repeat (count) @(posedge rx_fclk0);
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    u_regs.access(1'b1, address, data, unused, done);
    if (done) begin
      model.register_write(address, data);
    end else begin
      report_error($sformatf("register write to %03h did not complete", address));
    end
  endtask

  task automatic read_register(logic [9:0] address, output logic [31:0] data);
    bit done;
    u_regs.access(1'b0, address, 32'h0, data, done);
    if (!done) begin
      report_error($sformatf("register read of %03h did not complete", address));
    end
  endtask

  task automatic check_register(logic [9:0] address);
    logic [31:0] data;
    read_register(address, data);
    model.register_read(address, data);
  endtask

  task automatic clear_status();
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();
  endtask

  task automatic release_resets();
    fork
      begin
        #(random.range(20000, 60000) * 1ps);
        rst_hk_n = 1'b1;
      end
      begin
        #(random.range(20000, 60000) * 1ps);
        rst_core_n = 1'b1;
      end
      begin
        #(random.range(20000, 60000) * 1ps);
        rst_rx0_n = 1'b1;
      end
      begin
        #(random.range(20000, 60000) * 1ps);
        rst_rx1_n = 1'b1;
      end
      begin
        #(random.range(20000, 60000) * 1ps);
        rst_tx_n = 1'b1;
      end
    join
  endtask

  task automatic wait_link_reset(int handshakes_before);
    int cycles;
    cycles = 0;
    while ((u_engine.handshakes == handshakes_before || utp_link_reset_req !== 1'b0 ||
            utp_link_reset_ack !== 1'b0) && cycles < 20000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= 20000) begin
      report_error("link reset handshake did not finish");
    end
  endtask

  task automatic wait_peer_idle(int slots);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < slots && cycles < 20000) begin
      @(posedge rx_fclk0);
      cycles++;
      quiet = u_peer.idle() ? quiet + 1 : 0;
    end
  endtask

  // Poll LINK until bit 1 (receive lanes aligned) is high
  task automatic wait_aligned();
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      read_register(ADDR_LINK, data);
      reads++;
    end while ((data[LINK_ALIGNED] !== 1'b1 || data[LINK_IN_RESET] !== 1'b0) && reads < 100);
    if (data[LINK_ALIGNED] !== 1'b1) begin
      report_error($sformatf("LINK reads %08h after %0d reads", data, reads));
    end
  endtask

  task automatic connect(int cport, int credit);
    write_register(credit_address(cport), 32'(credit));
    write_register(config_address(cport), config_value(PEER_DEVICE, peer_cport_of(cport), 1'b0, 1'b1));
    u_peer.activate(cport);
  endtask

  task automatic bring_up();
    phase("reset release");
    release_resets();
    wait_link_reset(0);
    check_register(ADDR_INFO);
    check_register(ADDR_STATUS);
    clear_status();
    wait_aligned();
    model.close_window();
    phase("link up");
  endtask

  // Large messages are whole segments
  function automatic int message_bytes(int large_percent);
    if (random.chance(large_percent)) begin
      return 256 * random.range(2, 4);
    end
    return random.range(1, 300);
  endfunction

  function automatic void queue_traffic(int first, int last, int words, int large_percent);
    int total;
    int bytes;
    for (int k = first; k <= last; k++) begin
      total = 0;
      while (total < words) begin
        bytes = message_bytes(large_percent);
        u_engine.send(new_message(k, bytes, 1'b1));
        total += payload_words(bytes);
      end
      total = 0;
      while (total < words) begin
        bytes = message_bytes(large_percent);
        u_peer.send(new_message(k, bytes, 1'b0));
        total += payload_words(bytes);
      end
    end
  endfunction

  task automatic drain(int limit_ns);
    realtime start;
    start = $realtime;
    forever begin
      core_cycles(64);
      if (u_engine.idle() && u_peer.idle() && model.pending_tx() == 0 && model.pending_rx() == 0 &&
          model.pending_return() == 0 && u_peer.owed_total() == 0 && !model.link_window) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        report_error($sformatf("traffic did not drain within %0d ns", limit_ns));
        model.report_pending();
        break;
      end
    end
    core_cycles(200);
  endtask

  // Counters of an idle CPort agree with the peer, and all credit is back
  task automatic check_idle_cport(int cport);
    logic [31:0] data;
    read_register(credits_address(cport), data);
    if (int'(data[8:0]) != model.peer_space[cport] || data[24:16] != 0) begin
      report_error($sformatf("CPort %0d CREDITS reads peer %0d return %0d, expected %0d and 0",
                             cport, data[8:0], data[24:16], model.peer_space[cport]));
    end
    read_register(queues_address(cport), data);
    if (data[8:0] != 0 || data[24:16] != 0) begin
      report_error($sformatf("CPort %0d QUEUES reads %0d and %0d words when idle", cport,
                             data[8:0], data[24:16]));
    end
    if (model.connected[cport] && model.peer_tx_credit[cport] != BUFFER_WORDS) begin
      report_error($sformatf("CPort %0d returned %0d of %0d words of credit", cport,
                             model.peer_tx_credit[cport], BUFFER_WORDS));
    end
  endtask

  task automatic check_cports(int first, int last);
    for (int k = first; k <= last; k++) begin
      check_idle_cport(k);
    end
    check_register(ADDR_STATUS);
  endtask

  function automatic link_segment peer_segment_for(int cport, int bytes);
    link_segment segment;
    int words;
    words = payload_words(bytes);
    segment = new();
    segment.dst_device = OWN_DEVICE;
    segment.src_device = model.peer_device[cport];
    segment.dst_cport = 5'(cport);
    segment.src_cport = model.peer_cport[cport];
    segment.bytes = bytes;
    segment.end_of_message = 1'b1;
    for (int i = 0; i < words; i++) begin
      segment.payload.push_back(random.word());
    end
    segment.payload[words - 1] = keep_bytes(segment.payload[words - 1], bytes - 8 * (words - 1));
    segment.sent_words = segment.total_words();
    return segment;
  endfunction

  // Wait for the peer to take its queued raw words
  task automatic wait_raw_sent();
    int slots;
    slots = 0;
    while (u_peer.raw_words.size() != 0 && slots < 200) begin
      lane_cycles(1);
      slots++;
    end
    if (u_peer.raw_words.size() != 0) begin
      report_error("the peer did not send its raw words");
    end
  endtask

  // Restart pause cases

  // CPorts of the case: four connected ones and one that never is
  localparam int PAUSE_CPORTS = 4;
  localparam int OFF_CPORT = 9;

  // Idle runs of the pause train. A capture unit marks a symbol after a run
  // of 8 idle symbols, so 7 is the longest run that leaves it unmarked. The
  // runs of 7 come first and meet the core clock at five phases, because a
  // restart at 8 or 9 would leave later runs nothing to test.
  localparam int TRAIN_PAUSES = 7;
  localparam int TRAIN[TRAIN_PAUSES] = '{7, 7, 7, 7, 7, 8, 9};

  // After a disagreement the interface promises a restart at the first
  // pause of at least 16 idle symbols
  localparam int PROMISED_IDLES = 16;

  // Longest run inside the busy stream, far below a restart gap
  localparam int STREAM_IDLES = 2;

  bit stream_on = 1'b0;
  bit stream_done = 1'b1;
  int stream_words = 0;

  function automatic logic [63:0] off_credit_word();
    return credit_word(OWN_DEVICE, PEER_DEVICE, 5'(OFF_CPORT), peer_cport_of(OFF_CPORT),
                       9'(1 + stream_words % 40));
  endfunction

  // Credit words for a CPort that is not connected, with at most
  // STREAM_IDLES idle symbols between them. The stream stops right after
  // one of its words, so that the next pause is counted from there.
  task automatic busy_stream();
    stream_done = 1'b0;
    forever begin
      u_peer.send_raw(CODE_CREDIT, off_credit_word());
      stream_words++;
      wait_raw_sent();
      if (!stream_on) begin
        break;
      end
      lane_cycles(random.range(1, 1 + STREAM_IDLES));
    end
    stream_done = 1'b1;
  endtask

  task automatic start_stream();
    stream_on = 1'b1;
    fork
      busy_stream();
    join_none
    #0;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    wait (stream_done);
  endtask

  // Send a raw word after exactly this many idle symbols, counted from the
  // second symbol of the word that the peer sent last
  task automatic raw_after_pause(int idles, logic [1:0] code, logic [63:0] word);
    lane_cycles(1 + idles);
    u_peer.send_raw(code, word);
    wait_raw_sent();
  endtask

  // Check the idle runs longer than the stream's that both lanes saw since
  // the list was cleared
  task automatic check_runs(string what, int expected[$]);
    int runs[$];
    string seen;
    for (int lane = 0; lane < 2; lane++) begin
      runs = lane_runs[lane].find(run) with (run > STREAM_IDLES);
      seen = "";
      foreach (runs[i]) begin
        seen = {seen, $sformatf(" %0d", runs[i])};
      end
      phase($sformatf("lane %0d idle runs in the %s:%s", lane, what, seen));
      if (runs.size() < expected.size()) begin
        report_error($sformatf("lane %0d saw %0d idle runs in the %s, expected %0d", lane,
                               runs.size(), what, expected.size()));
        continue;
      end
      foreach (expected[i]) begin
        if (runs[i] != expected[i]) begin
          report_error($sformatf("lane %0d idle run %0d of the %s is %0d symbols, expected %0d",
                                 lane, i, what, runs[i], expected[i]));
        end
      end
    end
  endtask

  // Put one lane behind the other while the peer is idle
  task automatic set_skew(int late_lane, int symbols);
    wait_peer_idle(8);
    if (late_lane < 0) begin
      u_peer.skew_lane(0, 0);
      u_peer.skew_lane(1, 0);
    end else begin
      u_peer.skew_lane(1 - late_lane, 0);
      u_peer.skew_lane(late_lane, symbols);
    end
  endtask

  // Lanes that disagree, or a link reset, then a pause train with runs on
  // both sides of the marking run, and the promised pause. The restart must
  // be taken by the end of that pause and never refused, nothing sent after
  // it may be lost, and all credit must come back.
  task automatic case_restart_pause();
    localparam int ROUNDS = 6;
    int late_lane;
    int skew;
    int handshakes;
    int load;
    int count;
    int restart_idles;
    int expected[$];
    bit link_reset;
    string trigger;
    string restarts;
    logic [31:0] data;
    link_segment segment;
    bring_up();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    for (int k = 0; k < PAUSE_CPORTS; k++) begin
      connect(k, BUFFER_WORDS);
    end
    queue_traffic(0, PAUSE_CPORTS - 1, 30, 30);
    drain(40000);
    check_cports(0, PAUSE_CPORTS - 1);

    for (int round = 0; round < ROUNDS; round++) begin
      link_reset = round % 2 == 1;
      late_lane = round / 2 - 1;
      skew = late_lane < 0 ? 0 : 4;
      trigger = link_reset ? "transmit reset" : "disagreement";
      set_skew(late_lane, skew);
      phase($sformatf("round %0d: %s, %s", round, trigger,
                      late_lane < 0 ? "level lanes" :
                      $sformatf("lane %0d %0d symbols late", late_lane, skew)));
      clear_status();

      // Make the lanes discard under a busy stream
      model.allow_status(STATUS_RX_DROPPED);
      if (link_reset) begin
        handshakes = u_engine.handshakes;
        start_stream();
        lane_cycles(random.range(5, 30));
        #(random.range(0, 1400) * 1ps);
        rst_tx_n = 1'b0;
        repeat (random.range(25, 40)) @(posedge tx_clk);
        rst_tx_n = 1'b1;
        wait_link_reset(handshakes);
        core_cycles(random.range(0, 100));
      end else begin
        model.expect_status(STATUS_LANE_RESYNC);
        u_peer.send_split(CODE_START, CODE_CREDIT, off_credit_word());
        start_stream();
        core_cycles(40);
      end
      check_register(ADDR_STATUS);
      clear_status();
      model.allow_status(STATUS_RX_DROPPED);

      // Check that the stream leaves no gap, or the train would test nothing
      read_register(ADDR_LINK, data);
      if (data[LINK_ALIGNED] !== 1'b0) begin
        report_error($sformatf("LINK reads %08h under the busy stream, the lanes should still discard",
                               data));
      end

      // Pauses on both sides of the marking run, each followed by enough of
      // the stream to read LINK, which tells whether that pause restarted
      // the lanes
      stop_stream();
      foreach (lane_runs[lane]) begin
        lane_runs[lane].delete();
      end
      expected.delete();
      restart_idles = 0;
      foreach (TRAIN[i]) begin
        raw_after_pause(TRAIN[i], CODE_CREDIT, off_credit_word());
        expected.push_back(TRAIN[i]);
        start_stream();
        read_register(ADDR_LINK, data);
        stop_stream();
        if (data[LINK_ALIGNED] === 1'b1 && restart_idles == 0) begin
          restart_idles = TRAIN[i];
          phase($sformatf("restart at pause %0d of %0d in the train, after %0d idle symbols", i + 1,
                          TRAIN_PAUSES, TRAIN[i]));
        end else if (data[LINK_ALIGNED] !== 1'b1 && restart_idles != 0) begin
          report_error($sformatf("LINK reads %08h after a pause of %0d idle symbols, once the lanes had restarted",
                                 data, TRAIN[i]));
        end
      end

      // The promised pause, then words for connected CPorts, then the stream
      // again, so that a refused restart would leave LINK bit 1 low
      lane_cycles(1 + PROMISED_IDLES);
      expected.push_back(PROMISED_IDLES);
      if (link_reset) begin
        u_peer.send_raw(CODE_CREDIT, off_credit_word());
        wait_raw_sent();
      end else begin
        for (int k = 0; k < PAUSE_CPORTS; k++) begin
          segment = peer_segment_for(k, random.range(1, 256));
          u_peer.inject(segment);
        end
        while (u_peer.injections.size() != 0) begin
          lane_cycles(1);
        end
      end
      start_stream();
      lane_cycles(8);
      check_runs("pause train", expected);
      restarts = {restarts, $sformatf(" %0d", restart_idles == 0 ? PROMISED_IDLES : restart_idles)};

      // Check the restart while the stream still runs
      read_register(ADDR_LINK, data);
      if (restart_idles == 0) begin
        phase($sformatf("after the promised pause of %0d idle symbols LINK reads %08h", PROMISED_IDLES,
                        data));
      end
      if (data[LINK_ALIGNED] !== 1'b1) begin
        report_error($sformatf("no restart by the end of a pause of %0d idle symbols (LINK %08h)",
                               PROMISED_IDLES, data));
      end
      read_register(ADDR_STATUS, data);
      phase($sformatf("STATUS reads %08h", data));
      if (data[STATUS_LANE_RESYNC] !== 1'b0) begin
        report_error($sformatf("STATUS.lane_resync set by pauses without a fault, so a restart pair after a gap was refused (STATUS %08h)",
                               data));
      end
      model.register_read(ADDR_STATUS, data);
      stop_stream();
      wait_peer_idle(40);
      clear_status();

      // Reconnect after the link reset, with a credit word on top of the load
      if (link_reset) begin
        model.close_window();
        load = random.range(100, 200);
        count = random.range(1, BUFFER_WORDS - load);
        connect(0, load);
        u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd0, peer_cport_of(0),
                                                 9'(count)));
        model.peer_credit_sent(0, count);
        wait_raw_sent();
        core_cycles(40);
        read_register(credits_address(0), data);
        if (int'(data[8:0]) != load + count) begin
          report_error($sformatf("CPort 0 peer credit %0d after a connect with %0d and a credit word of %0d",
                                 data[8:0], load, count));
        end
        for (int k = 1; k < PAUSE_CPORTS; k++) begin
          connect(k, BUFFER_WORDS);
        end
      end

      // Nothing lost and all credit back
      queue_traffic(0, PAUSE_CPORTS - 1, 20, 30);
      drain(40000);
      check_cports(0, PAUSE_CPORTS - 1);
    end
    phase($sformatf("restarts after pauses of%s idle symbols, %0d stream words sent", restarts,
                    stream_words));
  endtask

  // Run the case named by the plusargs
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "restart_pause";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.847;
    end
    random = new(seed * 3 + 17);
    model = new(NUM_CPORTS);
    $display("case %s seed %0d, clk_core %0.3f ns", case_name, seed, core_period_ns);
    case (case_name)
      "restart_pause": case_restart_pause();
      default: report_error($sformatf("no case named %s", case_name));
    endcase
    $display("%0d segments out, %0d segments in, %0d register accesses", model.tx_segments,
             model.rx_segments, u_regs.accesses);
    $display("FIGURE cycles %0d", u_engine.cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in case %s", error_count, case_name);
      $error("%0d bench errors", error_count);
    end
    $finish;
  end

endmodule
