// Kamet-NTL protocol case testbench

`timescale 1ns/1ps

`ifndef KAMET_NUM_CPORTS
`define KAMET_NUM_CPORTS 20
`endif

module kamet_cases_tb;

  import kamet_ntl_pkg::*;
  import kamet_ntl_model_pkg::*;
  import kamet_tb_pkg::*;

  localparam int NUM_CPORTS = `KAMET_NUM_CPORTS;
  localparam logic [7:0] OWN_DEVICE = 8'h2a;
  localparam logic [7:0] PEER_DEVICE = 8'h51;
  localparam int HK_PERIOD_PS = 10000;
  localparam real WATCHDOG_NS = 300000.0;

  // Wait after the later disconnect before a reconnect, as the
  // integration notes ask
  localparam int RECONNECT_WAIT_NS = 200;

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

  // Transmit lane monitor. It joins the symbols of each word itself and
  // counts every credit word and start word by source CPort, apart from the
  // peer model.
  int returned[MAX_CPORTS] = '{default: 0};
  int starts[MAX_CPORTS] = '{default: 0};
  int credit_words_seen = 0;
  bit monitor_open = 1'b0;
  logic [1:0] monitor_code = '0;
  logic [15:0] monitor_first[2] = '{default: '0};

  always @(negedge tx_fclk0) begin
    logic [63:0] word;
    int cport;
    if ($isunknown({tx0_ctrl, tx1_ctrl, tx0_data, tx1_data}) || rst_tx_n !== 1'b1) begin
      monitor_open = 1'b0;
    end else if (monitor_open && tx0_ctrl == CODE_DATA && tx1_ctrl == CODE_DATA) begin
      monitor_open = 1'b0;
      word = {tx1_data, monitor_first[1], tx0_data, monitor_first[0]};
      cport = int'(word[28:24]);
      if (monitor_code == CODE_CREDIT) begin
        returned[cport] += int'(word[40:32]);
        credit_words_seen++;
      end else if (monitor_code == CODE_START) begin
        starts[cport]++;
      end
    end else if (tx0_ctrl != CODE_IDLE && tx0_ctrl != CODE_DATA && tx0_ctrl == tx1_ctrl) begin
      monitor_open = 1'b1;
      monitor_code = tx0_ctrl;
      monitor_first[0] = tx0_data;
      monitor_first[1] = tx1_data;
    end else begin
      monitor_open = 1'b0;
    end
  end

  // Time of the first symbol of each segment's last payload word, by source
  // CPort. Symbols pair up within a run of non-idle symbols.
  realtime last_payload_time[MAX_CPORTS] = '{default: 0.0};
  bit lane_second = 1'b0;
  logic [1:0] lane_code = '0;
  logic [15:0] lane_first = '0;
  realtime lane_word_time = 0.0;
  int lane_cport = -1;
  int lane_words = 0;
  int lane_total = 0;

  always @(negedge tx_fclk0) begin
    logic [31:0] low_half;
    if ($isunknown({tx0_ctrl, tx0_data}) || rst_tx_n !== 1'b1) begin
      lane_second = 1'b0;
      lane_cport = -1;
    end else if (tx0_ctrl == CODE_IDLE) begin
      lane_second = 1'b0;
    end else if (!lane_second) begin
      lane_second = 1'b1;
      lane_code = tx0_ctrl;
      lane_first = tx0_data;
      lane_word_time = $realtime;
    end else begin
      lane_second = 1'b0;
      low_half = {tx0_data, lane_first};
      if (lane_code == CODE_START) begin
        lane_cport = int'(low_half[28:24]);
        lane_words = 1;
      end else if (lane_code == CODE_DATA && lane_cport >= 0) begin
        lane_words++;
        if (lane_words == 2) begin
          lane_total = 2 + payload_words(int'(low_half[8:0]));
        end else if (lane_words == lane_total) begin
          last_payload_time[lane_cport] = lane_word_time;
          lane_cport = -1;
        end
      end
    end
  end

  // Core cycle record for the flag rules. A sample taken at an edge shows
  // the cycle that the edge ends, and the cycles count as the engine's do.
  int core_cycle = 0;
  realtime core_edge_time = 0.0;
  logic [NUM_CPORTS-1:0] room_before = '0;
  int room_fall_cycle[NUM_CPORTS] = '{default: -1};
  realtime room_fall_time[NUM_CPORTS] = '{default: 0.0};
  int egress_word_cycle[NUM_CPORTS] = '{default: -1};
  int egress_log_cport = -1;
  int egress_log[$];
  int room_watch = -1;
  int room_checks = 0;
  bit room_history[$];

  always @(posedge clk_core) begin
    bit expected;
    core_cycle++;
    core_edge_time = $realtime;
    for (int k = 0; k < NUM_CPORTS; k++) begin
      if (room_before[k] === 1'b1 && utp_tx_room[k] === 1'b0) begin
        room_fall_cycle[k] = core_cycle;
        room_fall_time[k] = $realtime;
      end
    end
    room_before = utp_tx_room;
    if (utp_rx_valid === 1'b1 && utp_rx_ready === 1'b1 && int'(utp_rx_cport) < NUM_CPORTS) begin
      egress_word_cycle[utp_rx_cport] = core_cycle;
      if (int'(utp_rx_cport) == egress_log_cport) begin
        egress_log.push_back(core_cycle);
      end
    end
    if (room_watch >= 0 && room_history.size() >= ROOM_FILL_CYCLES) begin
      expected = room_history.pop_front();
      room_checks++;
      if (utp_tx_room[room_watch] !== expected) begin
        report_error($sformatf("utp_tx_room[%0d] is %b in cycle %0d, the model gives %b",
                               room_watch, utp_tx_room[room_watch], core_cycle, expected));
      end
    end
  end

  // Take the model's flag once the transfers of the cycle are in
  always @(negedge clk_core) begin
    if (room_watch >= 0) begin
      room_history.push_back(model.room(room_watch));
    end
  end

  realtime hk_edge_time = 0.0;
  realtime ack_rise_time = 0.0;

  always @(posedge hk_clk) begin
    hk_edge_time = $realtime;
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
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

  // Write without telling the model, for writes whose outcome the case judges
  task automatic raw_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    u_regs.access(1'b1, address, data, unused, done);
    if (!done) begin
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

  // Connect every CPort with the full buffer
  task automatic configure_all();
    model.close_window();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    for (int k = 0; k < NUM_CPORTS; k++) begin
      connect(k, BUFFER_WORDS);
    end
  endtask

  // Reconnect every CPort with the settings that a link reset kept
  task automatic reconnect_all();
    model.close_window();
    for (int k = 0; k < NUM_CPORTS; k++) begin
      write_register(config_address(k), config_value(model.peer_device[k], model.peer_cport[k],
                                                model.traffic_class[k], 1'b1));
      u_peer.activate(k);
    end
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

  task automatic disconnect(int cport);
    write_register(config_address(cport), config_value(model.peer_device[cport], model.peer_cport[cport],
                                                   model.traffic_class[cport], 1'b0));
  endtask

  // Poll CONFIG until the disconnect has taken effect, and take the peer's
  // end down with it
  task automatic wait_disconnect(int cport);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      read_register(config_address(cport), data);
      reads++;
    end while ((data[CONFIG_CONNECT] || data[CONFIG_PENDING]) && reads < 30);
    if (data[CONFIG_CONNECT] || data[CONFIG_PENDING]) begin
      report_error($sformatf("CPort %0d still connected %0d reads after a disconnect (CONFIG %08h)",
                             cport, reads, data));
    end
    model.disconnect_done(cport);
    u_peer.active[cport] = 1'b0;
    u_peer.owed[cport] = 0;
  endtask

  // Large messages are whole segments
  function automatic int message_bytes(int large_percent);
    if (random.chance(large_percent)) begin
      return 256 * random.range(2, 5);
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

  // Read CREDITS and hold the peer credit to a ceiling
  task automatic check_credit_ceiling(int cport, int ceiling, output int peer_credit);
    logic [31:0] data;
    read_register(credits_address(cport), data);
    peer_credit = int'(data[8:0]);
    if (peer_credit > ceiling || peer_credit > BUFFER_WORDS) begin
      report_error($sformatf("CPort %0d peer credit %0d above the %0d words loaded", cport,
                             peer_credit, ceiling));
    end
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

  // Credit words for rotating CPorts, back to back in groups with short
  // idle runs between them, until stopped
  bit burst_on = 1'b0;
  int burst_words = 0;

  task automatic credit_burst();
    int cport;
    cport = 0;
    while (burst_on) begin
      repeat (random.range(1, 6)) begin
        u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'(cport),
                                                 peer_cport_of(cport), 9'(cport + 3)));
        cport = (cport + 1) % NUM_CPORTS;
        burst_words++;
      end
      while (u_peer.raw_words.size() != 0) begin
        lane_cycles(1);
      end
      lane_cycles(random.chance(80) ? random.range(1, 7) : random.range(8, 12));
    end
  endtask

  // Traffic both ways on CPorts 0 to 7 with many small credit words
  task automatic exact_traffic(string label);
    phase($sformatf("traffic both ways %s", label));
    u_peer.credit_chunk = random.range(9, 40);
    queue_traffic(0, 7, 150, 30);
    drain(80000);
    check_cports(0, NUM_CPORTS - 1);
    u_peer.credit_chunk = BUFFER_WORDS;
  endtask

  // Cases

  // Link resets from the core and from the transmit domain, with the peer
  // streaming credit words across each
  task automatic case_restart_apart();
    int handshakes;
    int skew;
    int lane;
    bring_up();
    configure_all();
    clear_status();

    for (int round = 0; round < 2; round++) begin
      lane = random.range(0, 1);
      skew = random.range(0, 4);
      u_peer.skew_lane(1 - lane, 0);
      u_peer.skew_lane(lane, skew);
      exact_traffic($sformatf("with lane %0d %0d symbols late", lane, skew));

      phase(round == 0 ? "core reset under credit words" : "transmit reset under credit words");
      handshakes = u_engine.handshakes;
      model.open_window();
      burst_on = 1'b1;
      fork
        credit_burst();
      join_none
      lane_cycles(random.range(5, 40));
      #(random.range(0, 1400) * 1ps);
      if (round == 0) begin
        rst_core_n = 1'b0;
        model.core_reset();
        u_peer.link_down();
        core_cycles(random.range(40, 120));
        #(random.range(0, 900) * 1ps);
        rst_core_n = 1'b1;
      end else begin
        rst_tx_n = 1'b0;
        repeat (random.range(25, 40)) @(posedge tx_clk);
        #(random.range(0, 1400) * 1ps);
        rst_tx_n = 1'b1;
      end
      wait_link_reset(handshakes);

      // Keep the credit words coming past the end of the link reset, so that
      // the restart meets them at either lane
      core_cycles(random.range(0, 300));
      burst_on = 1'b0;
      wait_peer_idle(40);
      phase($sformatf("link reset over, %0d credit words sent", burst_words));
      wait_aligned();
      check_register(ADDR_STATUS);
      clear_status();
      if (round == 0) begin
        configure_all();
      end else begin
        reconnect_all();
      end
      exact_traffic("after the reconnect");
    end
  endtask

  // A peer CPort that keeps sending holds the lanes unaligned after a link
  // reset, and a connect meanwhile must be refused
  bit stream_on = 1'b0;

  task automatic stream_cport0();
    while (stream_on) begin
      if (u_peer.injections.size() < 2) begin
        u_peer.inject(peer_segment_for(0, 256));
      end
      lane_cycles(4);
    end
  endtask

  task automatic case_connect_while_unaligned();
    int handshakes;
    int tries;
    logic [31:0] link_before;
    logic [31:0] link_after;
    logic [31:0] data;
    int returned_before;
    bring_up();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    connect(0, BUFFER_WORDS);
    connect(1, BUFFER_WORDS);
    queue_traffic(0, 1, 100, 20);
    drain(40000);
    check_cports(0, 1);

    for (int round = 0; round < 3; round++) begin
      phase($sformatf("round %0d: transmit reset with CPort 0 of the peer still sending", round));
      handshakes = u_engine.handshakes;
      model.open_window();
      rst_tx_n = 1'b0;
      repeat (random.range(25, 40)) @(posedge tx_clk);
      rst_tx_n = 1'b1;
      while (utp_link_reset_req !== 1'b1) begin
        core_cycles(1);
      end
      core_cycles(2);

      // The block refuses these segments ahead of header decode, so the
      // model must not count on rx_dropped
      stream_on = 1'b1;
      fork
        stream_cport0();
      join_none
      wait_link_reset(handshakes);
      core_cycles(random.range(0, 200));

      phase("connect CPort 1 while the stream holds the lanes");
      tries = 0;
      read_register(ADDR_LINK, link_before);
      raw_write(config_address(1), config_value(PEER_DEVICE, peer_cport_of(1), 1'b0, 1'b1));
      read_register(ADDR_LINK, link_after);
      if (link_before[LINK_ALIGNED] !== 1'b0 || link_after[LINK_ALIGNED] !== 1'b0) begin
        report_error($sformatf("the stream did not hold LINK bit 1 low (LINK %08h, then %08h)",
                               link_before, link_after));
      end
      read_register(config_address(1), data);
      if (data[CONFIG_CONNECT] !== 1'b0) begin
        report_error($sformatf("CONFIG connect taken while LINK bit 1 was low (CONFIG %08h)", data));
      end
      read_register(ADDR_STATUS, data);
      if (data[STATUS_REFUSED] !== 1'b1) begin
        report_error($sformatf("CONFIG connect while unaligned did not set STATUS.refused (%08h)",
                               data));
      end
      stream_on = 1'b0;
      wait_peer_idle(40);

      phase("connect CPort 1 once LINK bit 1 is high");
      wait_aligned();
      clear_status();
      model.close_window();
      connect(1, BUFFER_WORDS);
      check_register(config_address(1));
      check_register(ADDR_STATUS);

      // Every credit word of the new pair must reach the block
      returned_before = returned[1];
      u_peer.credit_chunk = random.range(9, 40);
      queue_traffic(1, 1, 200, 30);
      drain(60000);
      u_peer.credit_chunk = BUFFER_WORDS;
      check_cports(1, 1);
      phase($sformatf("CPort 1 returned %0d words in its own credit words", returned[1] - returned_before));
      connect(0, BUFFER_WORDS);
    end
  endtask

  // Disconnect with a credit word and a cut-short segment in flight, then
  // reconnect after the wait and once more without it
  task automatic case_connect_without_drain();
    link_segment segment;
    int load;
    int count;
    int peer_credit;
    int exceeded;
    int largest;
    int tries;
    bring_up();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    connect(0, BUFFER_WORDS);
    connect(1, BUFFER_WORDS);

    for (int round = 0; round < 6; round++) begin
      load = random.range(100, 230);
      count = random.range(30, 60);
      phase($sformatf("round %0d: disconnect CPort 1 with words in flight", round));
      model.open_window();

      // Cut-short CPort 1 segment and a credit word of the old connection.
      // The cutting segment names disconnected CPort 5, so that no credit
      // of a live CPort moves while the model looks away.
      segment = peer_segment_for(1, 256);
      segment.sent_words = random.range(2, 12);
      u_peer.inject(segment);
      segment = peer_segment_for(0, random.range(8, 256));
      segment.dst_cport = 5'd5;
      u_peer.inject(segment);
      u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd1, peer_cport_of(1),
                                               9'(count)));
      #(random.range(0, 60000) * 1ps);
      disconnect(1);
      wait_disconnect(1);
      #(RECONNECT_WAIT_NS * 1ns);

      phase($sformatf("reconnect CPort 1 with %0d words after the wait", load));
      model.close_window();
      model.allow_status(STATUS_RX_DROPPED);
      connect(1, load);
      repeat (8) begin
        check_credit_ceiling(1, load, peer_credit);
        if (peer_credit != load) begin
          report_error($sformatf("CPort 1 peer credit %0d after a connect with %0d", peer_credit, load));
        end
      end

      // The block must never send past the loaded credit
      u_engine.send(new_message(1, random.range(600, 1800), 1'b1));
      u_peer.send(new_message(1, random.range(100, 600), 1'b0));
      drain(40000);
      check_cports(0, 1);
      clear_status();
      disconnect(1);
      wait_disconnect(1);
      #(RECONNECT_WAIT_NS * 1ns);
      connect(1, BUFFER_WORDS);
    end

    // Negative phase: the credit word lands on the new connection when
    // the wait is left out
    phase("reconnect CPort 1 without the wait");
    exceeded = 0;
    largest = 0;
    tries = 8;
    for (int i = 0; i < tries; i++) begin
      load = random.range(100, 200);
      count = random.range(20, 50);
      model.open_window();
      disconnect(1);
      wait_disconnect(1);
      raw_write(credit_address(1), 32'(load));
      fork
        raw_write(config_address(1), config_value(PEER_DEVICE, peer_cport_of(1), 1'b0, 1'b1));
        begin
          #(random.range(0, 120000) * 1ps);
          u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd1, peer_cport_of(1),
                                                   9'(count)));
        end
      join
      #(RECONNECT_WAIT_NS * 1ns);
      check_credit_ceiling(1, load + count, peer_credit);
      if (peer_credit != load && peer_credit != load + count) begin
        report_error($sformatf("CPort 1 peer credit %0d, expected %0d or %0d", peer_credit, load,
                               load + count));
      end
      if (peer_credit > load) begin
        exceeded++;
      end
      if (peer_credit - load > largest) begin
        largest = peer_credit - load;
      end
      raw_write(config_address(1), config_value(PEER_DEVICE, peer_cport_of(1), 1'b0, 1'b0));
    end
    phase($sformatf("without the wait the loaded credit was exceeded in %0d of %0d tries, by at most %0d words, the count of the stale credit word",
                    exceeded, tries, largest));
    if (exceeded == 0) begin
      report_error("no try without the wait landed the credit word on the new connection");
    end
    model.open_window();
    wait_disconnect(1);
    #(RECONNECT_WAIT_NS * 1ns);
    model.close_window();
    write_register(credit_address(1), 32'(BUFFER_WORDS));
    clear_status();
    connect(1, BUFFER_WORDS);
    u_engine.send(new_message(1, 700, 1'b1));
    u_peer.send(new_message(1, 700, 1'b0));
    drain(40000);
    check_cports(0, 1);
  endtask

  // Disconnect requests around the moment that CPort 2 becomes eligible
  task automatic case_grant_while_pending();
    logic [31:0] data;
    int bytes;
    int cost;
    int load;
    int starts_before;
    int starts_done;
    int granted;
    int offset_ps;
    bit by_credit;
    bring_up();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    granted = 0;
    for (int round = 0; round < 40; round++) begin
      by_credit = round % 2 == 0;
      if (by_credit) begin
        bytes = random.range(8, 256);
      end else begin
        bytes = random.range(1, 8);
      end
      cost = segment_cost(bytes);
      load = by_credit ? random.range(0, cost - 1) : BUFFER_WORDS;
      connect(2, load);
      u_peer.credit_hold[2] = 1'b1;
      model.allow_status(STATUS_TX_DROPPED);
      model.allow_status(STATUS_RX_DROPPED);
      starts_before = starts[2];
      offset_ps = random.range(0, 150000);

      if (by_credit) begin
        // Queue the segment short of credit, then make it eligible with a
        // credit word while the disconnect request is on its way
        u_engine.send(new_message(2, bytes, 1'b1));
        while (u_engine.waiting_words(2) != 0) begin
          core_cycles(1);
        end
        core_cycles(20);
        u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd2, peer_cport_of(2),
                                                 9'(cost - load)));
        model.peer_credit_sent(2, cost - load);
        #(offset_ps * 1ps);
        disconnect(2);
      end else begin
        // The message end arrives around the disconnect request
        fork
          disconnect(2);
          begin
            #(offset_ps * 1ps);
            u_engine.send(new_message(2, bytes, 1'b1));
          end
        join
      end
      wait_disconnect(2);
      starts_done = starts[2];

      // Drop a message that never got room, or it would go out on the next
      // connection
      if (u_engine.waiting_words(2) != 0 && !u_engine.offering) begin
        u_engine.outbox[2].delete();
      end

      // Peer credit and return credit are 0 and stay there
      read_register(credits_address(2), data);
      if (data[8:0] != 0 || data[24:16] != 0) begin
        report_error($sformatf("CPort 2 CREDITS reads %08h after the disconnect", data));
      end
      #(RECONNECT_WAIT_NS * 1ns);
      read_register(credits_address(2), data);
      if (data[8:0] != 0 || data[24:16] != 0) begin
        report_error($sformatf("CPort 2 CREDITS reads %08h 200 ns after the disconnect", data));
      end
      if (starts[2] != starts_done) begin
        report_error("CPort 2 segment started after its disconnect took effect");
      end
      if (starts[2] - starts_before > 1) begin
        report_error($sformatf("%0d CPort 2 segments for one message", starts[2] - starts_before));
      end
      if (u_peer.receiving != null) begin
        report_error("CPort 2 segment left open at the disconnect");
      end
      granted += starts[2] - starts_before;
    end
    phase($sformatf("the segment was granted before the disconnect in %0d of 40 rounds", granted));
    if (granted == 0 || granted == 40) begin
      report_error("the disconnect requests never fell on both sides of the grant");
    end
    connect(2, BUFFER_WORDS);
    u_engine.send(new_message(2, 900, 1'b1));
    u_peer.send(new_message(2, 900, 1'b0));
    drain(40000);
    check_cports(2, 2);
  endtask

  // Credit words sent by CPort 3 meet its drop returns
  task automatic case_return_send_and_drop();
    link_segment segment;
    int spent;
    int returned_before;
    bring_up();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    connect(0, BUFFER_WORDS);
    connect(3, BUFFER_WORDS);
    clear_status();
    spent = 0;
    returned_before = returned[3];
    for (int batch = 0; batch < 60; batch++) begin
      u_engine.ready_percent = random.range(60, 100);
      segment = peer_segment_for(3, random.range(1, 256));
      u_peer.inject(segment);
      spent += segment.cost();
      segment = peer_segment_for(3, random.range(1, 256));
      segment.sent_words = random.range(2, segment.total_words() - 1 > 2 ? segment.total_words() - 1 : 2);
      if (segment.sent_words >= segment.total_words()) begin
        segment.sent_words = 2;
      end
      u_peer.inject(segment);
      spent += segment.cost();
      segment = peer_segment_for(random.chance(50) ? 3 : 0, random.range(1, 256));
      u_peer.inject(segment);
      if (segment.dst_cport == 3) begin
        spent += segment.cost();
      end
      model.allow_status(STATUS_RX_DROPPED);
      drain(20000);
    end
    u_engine.ready_percent = 100;
    check_cports(0, 3);
    phase($sformatf("CPort 3: peer spent %0d words, block returned %0d in credit words",
                    spent, returned[3] - returned_before));
    if (returned[3] - returned_before != spent) begin
      report_error($sformatf("CPort 3 returned %0d words for %0d spent", returned[3] - returned_before,
                             spent));
    end
  endtask

  // Wait for the engine to take every word queued for a CPort
  task automatic wait_engine(int cport, int limit_cycles);
    int cycles;
    cycles = 0;
    while (u_engine.waiting_words(cport) != 0 && cycles < limit_cycles) begin
      core_cycles(1);
      cycles++;
    end
    if (u_engine.waiting_words(cport) != 0) begin
      report_error($sformatf("the engine still holds %0d words for CPort %0d", u_engine.waiting_words(cport),
                             cport));
    end
  endtask

  // Disconnect a CPort in mid-delivery. The engine stalls inside the
  // segment until the disconnect is pending, and the model gives the cycle
  // in which utp_tx_room falls after the segment's last word.
  task automatic disconnect_in_delivery(int cport, output bit exact);
    logic [31:0] data;
    int done_before;
    int last_word;
    int predicted;
    int cycles;
    u_engine.stall_cport = cport;
    u_engine.stall_after_words = 6;
    u_engine.stall_length = 700;
    done_before = u_engine.segment_done_count;
    room_fall_cycle[cport] = -1;
    u_peer.inject(peer_segment_for(cport, 256));
    cycles = 0;
    while (u_engine.stall_cport >= 0 && cycles < 2000) begin
      core_cycles(1);
      cycles++;
    end
    if (u_engine.stall_cport >= 0) begin
      report_error($sformatf("the egress stall on CPort %0d never started", cport));
      u_engine.stall_cport = -1;
    end
    disconnect(cport);
    read_register(config_address(cport), data);
    if (data[CONFIG_CONNECT] !== 1'b1 || data[CONFIG_PENDING] !== 1'b1 || room_fall_cycle[cport] >= 0) begin
      report_error($sformatf("CPort %0d in delivery reads CONFIG %08h, utp_tx_room[%0d] fell in cycle %0d",
                             cport, data, cport, room_fall_cycle[cport]));
    end
    cycles = 0;
    while (u_engine.segment_done_count == done_before && cycles < 2000) begin
      core_cycles(1);
      cycles++;
    end
    last_word = egress_word_cycle[cport];
    core_cycles(10);
    predicted = model.room_fall_after_delivery(last_word);
    exact = room_fall_cycle[cport] == predicted;
    if (!exact) begin
      report_error($sformatf("CPort %0d took its last word in cycle %0d, utp_tx_room[%0d] fell in cycle %0d, the model gives %0d",
                             cport, last_word, cport, room_fall_cycle[cport], predicted));
    end
    wait_disconnect(cport);
  endtask

  // Falling edges of utp_tx_room against the model: a disconnect held by
  // the egress and one of an idle CPort on every CPort, a disconnect held
  // by segmentation, and the queue limits
  task automatic case_flag_fall();
    realtime asked;
    bit exact;
    int starts_before;
    int exact_count;
    int early_count;
    int cycles;
    bring_up();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));

    phase("disconnect each CPort inside an egress segment, then once idle");
    exact_count = 0;
    early_count = 0;
    for (int k = 0; k < NUM_CPORTS; k++) begin
      connect(k, BUFFER_WORDS);
      disconnect_in_delivery(k, exact);
      exact_count += int'(exact);
      connect(k, BUFFER_WORDS);
      core_cycles(20);
      room_fall_cycle[k] = -1;
      asked = $realtime;
      disconnect(k);
      if (room_fall_cycle[k] >= 0 && room_fall_time[k] > asked && room_fall_time[k] < ack_rise_time) begin
        early_count++;
      end else begin
        report_error($sformatf("idle CPort %0d: utp_tx_room fell at %0.3f ns, the write was acknowledged at %0.3f ns",
                               k, room_fall_time[k], ack_rise_time));
      end
      wait_disconnect(k);
    end
    phase($sformatf("utp_tx_room fell in the model's cycle after the last delivered word on %0d of %0d CPorts, and before the acknowledge when idle on %0d",
                    exact_count, NUM_CPORTS, early_count));

    // Segmentation holds it until the segment's reads are issued, ahead of
    // its last word on the lanes. One segment of credit keeps the second
    // segment back.
    phase("disconnect CPort 1 while it sends a segment");
    connect(1, FULL_SEGMENT_COST);
    u_peer.credit_hold[1] = 1'b1;
    starts_before = starts[1];
    room_fall_cycle[1] = -1;
    u_engine.send(new_message(1, 8 * 64, 1'b1));
    cycles = 0;
    while (starts[1] == starts_before && cycles < 2000) begin
      core_cycles(1);
      cycles++;
    end
    disconnect(1);
    wait_disconnect(1);
    core_cycles(200);
    phase($sformatf("utp_tx_room[1] fell at %0.3f ns, the segment's last word left at %0.3f ns",
                    room_fall_time[1], last_payload_time[1]));
    if (starts[1] != starts_before + 1) begin
      report_error($sformatf("CPort 1 sent %0d segments, expected 1", starts[1] - starts_before));
    end
    if (room_fall_cycle[1] < 0 || room_fall_time[1] > last_payload_time[1]) begin
      report_error("utp_tx_room[1] fell after the last word of the segment being sent");
    end

    // Without peer credit nothing is granted, so the model knows the queue
    phase("CPort 4 without peer credit takes 230 words");
    connect(4, 0);
    core_cycles(40);
    room_checks = 0;
    room_fall_cycle[4] = -1;
    room_watch = 4;
    u_engine.send(new_message(4, 8 * 230, 1'b1));
    cycles = 0;
    while (u_engine.waiting_words(4) > 6 && cycles < 2000) begin
      core_cycles(1);
      cycles++;
    end
    core_cycles(20);
    u_engine.force_cport(4);
    wait_engine(4, 2000);
    core_cycles(20);
    phase($sformatf("utp_tx_room[4] fell in cycle %0d and matched the model in %0d cycles",
                    room_fall_cycle[4], room_checks));
    if (room_fall_cycle[4] < 0) begin
      report_error("utp_tx_room[4] never fell with 230 words queued");
    end
    room_watch = -1;
    room_history.delete();
    disconnect(4);
    wait_disconnect(4);

    phase("CPort 4 without peer credit takes six one-word messages");
    connect(4, 0);
    core_cycles(40);
    room_checks = 0;
    room_fall_cycle[4] = -1;
    room_watch = 4;
    for (int i = 0; i < 6; i++) begin
      u_engine.send(new_message(4, random.range(1, 8), 1'b1));
    end
    wait_engine(4, 2000);
    core_cycles(20);
    phase($sformatf("utp_tx_room[4] fell in cycle %0d and matched the model in %0d cycles",
                    room_fall_cycle[4], room_checks));
    if (room_fall_cycle[4] < 0) begin
      report_error("utp_tx_room[4] never fell with six message ends queued");
    end
    room_watch = -1;
    room_history.delete();
    disconnect(4);
    wait_disconnect(4);

    phase("traffic both ways on CPorts 0 to 7");
    model.allow_status(STATUS_TX_DROPPED);
    model.allow_status(STATUS_RX_DROPPED);
    for (int k = 0; k < 8; k++) begin
      connect(k, BUFFER_WORDS);
    end
    queue_traffic(0, 7, 60, 30);
    drain(60000);
    check_cports(0, NUM_CPORTS - 1);
  endtask

  // Disconnect CPort 6 while its segment C waits in the reassembly write
  // buffer. The egress reads CPort 2's full segment A, so CPort 2's short
  // segment B holds the head and C waits behind it. A leading segment P sets
  // the entry that C's last word takes, and each round moves it on by one
  // entry and aims the disconnect at another cycle after A's first egress
  // word. The first pass sweeps the whole wait and its end, the second aims
  // at the middle of the wait.
  localparam int BUFFER_ENTRIES = 24;
  localparam int LANE_WORD_PS = 2744;

  task automatic case_disconnect_buffered();
    localparam int HOLDER = 2;
    localparam int VICTIM = 6;
    localparam int ROUNDS = 48;
    int period_ps;
    int tail;
    int target;
    int lead_words;
    int holder_words;
    int victim_words;
    int aim;
    int first_word;
    int effect;
    int offset;
    int on_aim;
    int earliest;
    int latest;
    real flight_ps;
    real effect_ps;
    real lane_ns;
    real edge_ns;
    real want_ns;
    real error_ns;
    real first_ns;
    real effect_ns;
    bring_up();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    connect(HOLDER, BUFFER_WORDS);
    connect(VICTIM, BUFFER_WORDS);
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);

    // First guesses, measured again in every round
    flight_ps = 119000.0;
    effect_ps = 14700.0;
    tail = 0;
    on_aim = 0;
    earliest = 1000;
    latest = -1000;
    for (int round = 0; round < ROUNDS; round++) begin
      target = round % BUFFER_ENTRIES;
      holder_words = 4;
      victim_words = 1 + round / BUFFER_ENTRIES;
      // Each segment takes an entry for its descriptor and one per payload word
      lead_words = (target - tail - 33 - (1 + holder_words) - (1 + victim_words)) % BUFFER_ENTRIES;
      lead_words = (lead_words + 2 * BUFFER_ENTRIES) % BUFFER_ENTRIES;
      if (lead_words == 0) begin
        lead_words = BUFFER_ENTRIES;
      end
      aim = round < BUFFER_ENTRIES ? 10 + (round * 5) % 21 : 14 + (round * 5) % 11;

      // Pick the lane edge that puts the request edge where the aim needs it
      edge_ns = 0.0;
      lane_ns = 0.0;
      for (int tries = 0; tries < 20; tries++) begin
        @(posedge rx_fclk0);
        lane_ns = $realtime;
        want_ns = lane_ns + (flight_ps + (lead_words + 2) * LANE_WORD_PS + aim * period_ps - effect_ps) / 1000.0;
        edge_ns = hk_edge_time + $rtoi((want_ns - hk_edge_time) / (HK_PERIOD_PS / 1000.0) + 0.5) *
                  (HK_PERIOD_PS / 1000.0);
        error_ns = edge_ns - want_ns;
        if (error_ns < 0.7 && error_ns > -0.7 && edge_ns > lane_ns + 5.0) begin
          break;
        end
      end

      egress_log.delete();
      egress_log_cport = HOLDER;
      room_fall_cycle[VICTIM] = -1;
      u_peer.inject(peer_segment_for(HOLDER, 8 * lead_words));
      u_peer.inject(peer_segment_for(HOLDER, 256));
      u_peer.inject(peer_segment_for(HOLDER, 8 * holder_words));
      u_peer.inject(peer_segment_for(VICTIM, 8 * victim_words));
      if (edge_ns - $realtime > 2.0) begin
        #((edge_ns - $realtime - 2.0) * 1ns);
      end
      disconnect(VICTIM);
      wait_disconnect(VICTIM);
      drain(20000);
      egress_log_cport = -1;

      // Measure where the disconnect fell and refine the guesses
      if (egress_log.size() != lead_words + 32 + holder_words || room_fall_cycle[VICTIM] < 0) begin
        report_error($sformatf("round %0d: CPort 2 delivered %0d words, utp_tx_room[6] fell in cycle %0d",
                               round, egress_log.size(), room_fall_cycle[VICTIM]));
      end else begin
        first_word = egress_log[lead_words];
        effect = room_fall_cycle[VICTIM] - 1;
        offset = effect - first_word;
        first_ns = core_edge_time - (core_cycle - first_word) * core_period_ns;
        effect_ns = core_edge_time - (core_cycle - effect) * core_period_ns;
        flight_ps = (first_ns - lane_ns) * 1000.0 - (lead_words + 2) * LANE_WORD_PS;
        effect_ps = (effect_ns - edge_ns) * 1000.0;
        on_aim += int'(offset >= aim - 2 && offset <= aim + 2);
        earliest = offset < earliest ? offset : earliest;
        latest = offset > latest ? offset : latest;
        phase($sformatf("round %0d: last word of C in entry %0d, disconnect %0d cycles after A's first egress word (aimed at %0d)",
                        round, target, offset, aim));
      end

      // CPort 6 comes back empty
      connect(VICTIM, BUFFER_WORDS);
      core_cycles(80);
      check_idle_cport(VICTIM);
      check_idle_cport(HOLDER);
      tail = (tail + (1 + lead_words) + 33 + (1 + holder_words) + (1 + victim_words)) % BUFFER_ENTRIES;
    end

    phase($sformatf("the disconnect fell %0d to %0d cycles after A's first egress word, within 2 cycles of its aim in %0d of %0d rounds",
                    earliest, latest, on_aim, ROUNDS));
    if (on_aim < ROUNDS * 3 / 4) begin
      report_error("the disconnect missed its aim in more than a quarter of the rounds");
    end

    phase("traffic both ways after the sweep");
    u_engine.send(new_message(VICTIM, 900, 1'b1));
    u_peer.send(new_message(VICTIM, 900, 1'b0));
    u_peer.send(new_message(HOLDER, 600, 1'b0));
    drain(40000);
    check_cports(HOLDER, VICTIM);
  endtask

  `include "kamet_restart_cases.svh"
  `include "kamet_launch_cases.svh"
  `include "kamet_loss_cases.svh"

  // Run the case named by the plusargs
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "restart_apart";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(seed * 3 + 17);
    model = new(NUM_CPORTS);
    $display("case %s seed %0d", case_name, seed);
    case (case_name)
      "restart_apart": case_restart_apart();
      "connect_while_unaligned": case_connect_while_unaligned();
      "connect_without_drain": case_connect_without_drain();
      "grant_while_pending": case_grant_while_pending();
      "return_send_and_drop": case_return_send_and_drop();
      "flag_fall": case_flag_fall();
      "disconnect_buffered": case_disconnect_buffered();
      "restart_during_hold": case_restart_during_hold();
      "credit_slip": case_credit_slip();
      "launch_fill": case_launch_fill();
      "loss_lane0_first": case_loss_lane0_first();
      "loss_lane0_second": case_loss_lane0_second();
      "cut_one_lane": case_cut_one_lane();
      "cut_both_lanes": case_cut_both_lanes();
      default: report_error($sformatf("no case named %s", case_name));
    endcase
    $display("%0d segments out, %0d segments in, %0d credit words out, %0d register accesses",
             model.tx_segments, model.rx_segments, credit_words_seen, u_regs.accesses);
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
