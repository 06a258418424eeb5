// Kamet-NTL top-level testbench

`timescale 1ns/1ps

`ifndef KAMET_NUM_CPORTS
`define KAMET_NUM_CPORTS 20
`endif

module kamet_ntl_tb;

  import kamet_ntl_pkg::*;
  import kamet_ntl_model_pkg::*;
  import kamet_tb_pkg::*;

  localparam int NUM_CPORTS = `KAMET_NUM_CPORTS;
  localparam logic [7:0] OWN_DEVICE = 8'h2a;
  localparam logic [7:0] PEER_DEVICE = 8'h51;
  localparam int LANE_PERIOD_PS = 1372;
  localparam int HK_PERIOD_PS = 10000;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int CREDIT_PRIMES[10] = '{3, 5, 7, 11, 13, 17, 19, 23, 29, 31};
  localparam int CREDIT_RETURN_SAMPLES = 20;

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

  string test_name = "";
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

  kamet_credit_check #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_credit (
    .clk_core           (clk_core),
    .utp_rx_valid       (utp_rx_valid),
    .utp_rx_ready       (utp_rx_ready),
    .utp_rx_cport       (utp_rx_cport),
    .utp_link_reset_req (utp_link_reset_req),
    .segments_delivered (u_engine.segment_done_count),
    .tx_fclk0           (tx_fclk0),
    .tx0_data           (tx0_data),
    .tx0_ctrl           (tx0_ctrl),
    .tx_fclk1           (tx_fclk1),
    .tx1_data           (tx1_data),
    .tx1_ctrl           (tx1_ctrl)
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

  // Core clock at the period given by the sign-off run
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.847;
    end
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #313ps;
    forever begin
      clk_core = 1'b1;
      #(high_ps * 1ps);
      clk_core = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // Transmit and housekeeping clocks, each at a phase drawn from the seed
  initial begin
    int phase_seed;
    kamet_random phase_random;
    int tx_phase_ps;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    phase_random = new(phase_seed * 5 + 1);
    tx_phase_ps = phase_random.range(50, LANE_PERIOD_PS);
    #(tx_phase_ps * 1ps);
    forever begin
      tx_clk = 1'b1;
      #((LANE_PERIOD_PS / 2) * 1ps);
      tx_clk = 1'b0;
      #((LANE_PERIOD_PS / 2) * 1ps);
    end
  end

  initial begin
    #2711ps;
    forever begin
      hk_clk = 1'b1;
      #((HK_PERIOD_PS / 2) * 1ps);
      hk_clk = 1'b0;
      #((HK_PERIOD_PS / 2) * 1ps);
    end
  end

  // Reset history of each domain, one bit per edge of the checking clock
  logic [7:0] core_history = '0;
  logic [7:0] rx0_history = '0;
  logic [7:0] rx1_history = '0;
  logic [7:0] tx_history = '0;
  logic [7:0] tx_history_core = '0;
  logic [31:0] core_history_tx = '0;
  logic [3:0] hk_history = '0;
  logic [3:0] core_history_hk = '0;
  logic req_prev = 1'b0;

  always @(posedge clk_core) begin
    core_history <= {core_history[6:0], ~rst_core_n};
    rx0_history <= {rx0_history[6:0], ~rst_rx0_n};
    rx1_history <= {rx1_history[6:0], ~rst_rx1_n};
    tx_history_core <= {tx_history_core[6:0], ~rst_tx_n};
  end

  always @(negedge tx_clk) begin
    tx_history <= {tx_history[6:0], ~rst_tx_n};
    core_history_tx <= {core_history_tx[30:0], ~rst_core_n};
  end

  always @(posedge hk_clk) begin
    hk_history <= {hk_history[2:0], ~rst_hk_n};
    core_history_hk <= {core_history_hk[2:0], ~rst_core_n};
  end

  // No port takes a transfer while the logic behind it is in reset
  assert property (@(posedge clk_core) (&core_history[3:0]) |->
                   (utp_tx_ready === 1'b0 && utp_rx_valid === 1'b0))
    else report_error("UTP transfer offered during the core reset");

  assert property (@(posedge hk_clk) (&hk_history[2:0]) |-> reg_ack === 1'b0)
    else report_error("reg_ack high during the register port reset");

  assert property (@(posedge hk_clk) (&core_history_hk[2:0]) |-> !(reg_ack === 1'b1 && $past(reg_ack) !== 1'b1))
    else report_error("register access completed during the core reset");

  assert property (@(negedge tx_clk) ((&tx_history[4:0]) || (&core_history_tx[23:0])) |->
                   ({tx0_ctrl, tx1_ctrl, tx0_data, tx1_data} === 36'h0))
    else report_error("transmit lanes not idle during reset");

  // The link reset lasts while a lane domain stays in reset
  always @(posedge clk_core) begin
    if (req_prev === 1'b1 && utp_link_reset_req === 1'b0 &&
        ((&rx0_history) || (&rx1_history) || (&tx_history_core) || (&core_history))) begin
      report_error("link reset ended while a lane domain was in reset");
    end
    if (req_prev !== 1'b1 && utp_link_reset_req === 1'b1) begin
      u_peer.link_down();
    end
    req_prev <= utp_link_reset_req;
  end

  // Stop early once the error list is long
  always @(posedge hk_clk) begin
    if (error_count > error_limit) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $finish;
    end
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog at %0.1f ns in test %s", $realtime, test_name);
    $finish;
  end

  // Helpers

  function automatic void phase(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic logic [4:0] peer_cport_of(int cport);
    return 5'((cport + 7) % MAX_CPORTS);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Polling loops give up after a limit of core cycles
  int wait_cycles = 0;
  bit wait_expired = 1'b0;

  function automatic void start_wait();
    wait_cycles = 0;
    wait_expired = 1'b0;
  endfunction

  task automatic poll(int limit, string what);
    core_cycles(1);
    wait_cycles++;
    if (wait_cycles > limit) begin
      wait_expired = 1'b1;
      report_error($sformatf("gave up waiting for %s after %0d cycles", what, limit));
    end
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

  // Release every reset at its own time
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

  // Wait for a link reset that began after handshakes_before to finish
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

  // Connect every CPort with the given credit
  task automatic configure(int credit[NUM_CPORTS], bit high_class[NUM_CPORTS]);
    model.close_window();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    for (int k = 0; k < NUM_CPORTS; k++) begin
      write_register(credit_address(k), 32'(credit[k]));
      write_register(config_address(k), config_value(PEER_DEVICE, peer_cport_of(k), high_class[k], 1'b1));
      u_peer.activate(k);
    end
  endtask

  task automatic configure_default();
    int credit[NUM_CPORTS];
    bit high_class[NUM_CPORTS];
    for (int k = 0; k < NUM_CPORTS; k++) begin
      credit[k] = BUFFER_WORDS;
      high_class[k] = 1'b0;
    end
    configure(credit, high_class);
  endtask

  // Reconnect every CPort after a link reset, with the peer data kept
  task automatic reconnect();
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();
    check_register(ADDR_STATUS);
    model.close_window();
    check_register(ADDR_LINK);
    for (int k = 0; k < NUM_CPORTS; k++) begin
      write_register(config_address(k), config_value(model.peer_device[k], model.peer_cport[k],
                                                model.traffic_class[k], 1'b1));
      u_peer.activate(k);
    end
  endtask

  // Reset release, the first link reset and configuration
  task automatic bring_up(bit configure_all);
    phase("reset release");
    release_resets();
    wait_link_reset(0);
    check_register(ADDR_INFO);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();
    if (configure_all) begin
      configure_default();
    end
    check_register(ADDR_STATUS);
    phase("configured");
  endtask

  // Let the engine interleave CPorts, pause and change its offer, and let
  // it stall the egress at random
  function automatic void engine_liberties();
    u_engine.gap_percent = 3;
    u_engine.interleave_percent = 5;
    u_engine.switch_percent = 20;
    u_engine.ready_percent = 80;
  endfunction

  // Large messages are whole segments, so that a queue seldom holds a
  // short message end behind its next segment
  function automatic int message_bytes(int large_percent);
    if (random.chance(large_percent)) begin
      return 256 * random.range(4, 8);
    end
    return random.range(1, 300);
  endfunction

  // Queue traffic of at least the given payload words per CPort and direction
  function automatic void queue_traffic(int first, int last, int engine_words, int peer_words,
                                        int large_percent);
    int total;
    int bytes;
    for (int k = first; k <= last; k++) begin
      total = 0;
      while (total < engine_words) begin
        bytes = message_bytes(large_percent);
        u_engine.send(new_message(k, bytes, 1'b1));
        total += payload_words(bytes);
      end
      total = 0;
      while (total < peer_words) begin
        bytes = message_bytes(large_percent);
        u_peer.send(new_message(k, bytes, 1'b0));
        total += payload_words(bytes);
      end
    end
  endfunction

  // Wait until every expected segment and credit word has arrived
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

    // Let the last credit words cross into the core
    core_cycles(200);
  endtask

  // Wait until the peer has every segment formed so far
  task automatic drain_transmit();
    start_wait();
    while (model.pending_tx() != 0 && !wait_expired) begin
      poll(20000, "formed segments to reach the peer");
    end
  endtask

  // Counters and queues of idle CPorts agree with the peer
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

  task automatic check_all_idle();
    for (int k = 0; k < NUM_CPORTS; k++) begin
      check_idle_cport(k);
    end
    check_register(ADDR_STATUS);
  endtask

  // Poll CONFIG until a pending disconnect has taken effect
  task automatic wait_disconnect(int cport);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      read_register(config_address(cport), data);
      reads++;
    end while (data[CONFIG_CONNECT] && reads < 30);
    if (data[CONFIG_CONNECT] || data[CONFIG_PENDING]) begin
      report_error($sformatf("CPort %0d still connected %0d reads after a disconnect (CONFIG %08h)",
                             cport, reads, data));
    end
    model.disconnect_done(cport);
    u_peer.active[cport] = 1'b0;
    u_peer.owed[cport] = 0;
    model.register_read(config_address(cport), data);
  endtask

  // Disconnect an idle CPort and connect it again with its own settings
  task automatic reconnect_cport(int cport);
    write_register(config_address(cport), config_value(model.peer_device[cport], model.peer_cport[cport],
                                                   model.traffic_class[cport], 1'b0));
    wait_disconnect(cport);
    write_register(config_address(cport), config_value(model.peer_device[cport], model.peer_cport[cport],
                                                   model.traffic_class[cport], 1'b1));
    u_peer.activate(cport);
  endtask

  // Reconnect an idle CPort with a new credit load
  task automatic set_credit_load(int cport, int credit);
    write_register(config_address(cport), config_value(model.peer_device[cport], model.peer_cport[cport],
                                                   model.traffic_class[cport], 1'b0));
    wait_disconnect(cport);
    write_register(credit_address(cport), 32'(credit));
    write_register(config_address(cport), config_value(model.peer_device[cport], model.peer_cport[cport],
                                                   model.traffic_class[cport], 1'b1));
    u_peer.activate(cport);
  endtask

  // Credit words sent back to back on both lanes, ignored by a block whose
  // CPorts are disconnected
  function automatic void queue_credit_burst(int words);
    for (int i = 0; i < words; i++) begin
      u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'(i % NUM_CPORTS),
                                               peer_cport_of(i % NUM_CPORTS), 9'd1));
    end
  endfunction

  // Tests

  task automatic test_workload();
    int segment_cycles;
    int busy_pct;
    bring_up(1'b1);

    phase("sustained traffic on every CPort, both ways");
    queue_traffic(0, NUM_CPORTS - 1, 320, 320, 90);
    u_engine.measure = 1'b1;
    u_peer.measure_mode = 1;
    drain(120000);
    u_peer.measure_mode = 0;

    phase("figures");
    segment_cycles = u_engine.ingress_max_cycles > u_engine.egress_max_cycles ?
                     u_engine.ingress_max_cycles : u_engine.egress_max_cycles;
    busy_pct = u_peer.window_slots == 0 ? 0 : 100 * u_peer.busy_slots / u_peer.window_slots;
    $display("segments measured: %0d at the ingress (max %0d cycles), %0d at the egress (max %0d cycles)",
             u_engine.ingress_segments, u_engine.ingress_max_cycles, u_engine.egress_segments,
             u_engine.egress_max_cycles);
    $display("transmit lanes busy in %0d of %0d tx_clk cycles with every CPort backlogged",
             u_peer.busy_slots, u_peer.window_slots);
    $display("FIGURE segment_cycles %0d", segment_cycles);
    $display("FIGURE tx_lane_busy_pct %0d", busy_pct);
    if (u_engine.ingress_segments < 100 || u_engine.egress_segments < 100) begin
      report_error("too few full segments measured");
    end
    if (segment_cycles > 34) begin
      report_error($sformatf("segment_cycles %0d is above 34", segment_cycles));
    end
    if (u_peer.window_slots < 2000 || busy_pct < 95) begin
      report_error($sformatf("tx_lane_busy_pct %0d over %0d cycles, at least 95 over 2000 needed",
                             busy_pct, u_peer.window_slots));
    end
    for (int k = 0; k < NUM_CPORTS; k++) begin
      if (model.tx_words[k] <= BUFFER_WORDS || model.rx_words[k] <= BUFFER_WORDS) begin
        report_error($sformatf("CPort %0d moved %0d and %0d words, its queues did not wrap", k,
                               model.tx_words[k], model.rx_words[k]));
      end
    end

    phase("idle checks");
    check_all_idle();
  endtask

  // One domain's reset alone in mid-traffic
  task automatic test_reset(string domain);
    int handshakes;
    int hold_cycles;
    bit link_type;
    logic [31:0] data;
    bit done;
    link_type = domain != "hk";
    bring_up(1'b1);
    engine_liberties();

    phase("traffic before the reset");
    queue_traffic(0, NUM_CPORTS - 1, 120, 120, 40);
    core_cycles(random.range(1500, 2500));

    phase($sformatf("rst_%s_n to be asserted", domain));
    handshakes = u_engine.handshakes;
    if (link_type) begin
      model.open_window();
    end
    #(random.range(0, 1400) * 1ps);
    case (domain)
      "core": begin
        rst_core_n = 1'b0;
        model.core_reset();
        u_peer.link_down();
        u_peer.lane_stopped[0] = 1'b1;
        hold_cycles = random.range(60, 120);
        core_cycles(hold_cycles - 40);
        queue_credit_burst(40);
        core_cycles(40);
      end
      "rx0": begin
        rst_rx0_n = 1'b0;
        u_peer.lane_garbage[0] = 1'b1;
        queue_credit_burst(40);
        hold_cycles = random.range(25, 40);
        repeat (hold_cycles) @(posedge rx_fclk0);
      end
      "rx1": begin
        rst_rx1_n = 1'b0;
        u_peer.lane_garbage[1] = 1'b1;
        queue_credit_burst(40);
        hold_cycles = random.range(25, 40);
        repeat (hold_cycles) @(posedge rx_fclk1);
      end
      "tx": begin
        rst_tx_n = 1'b0;
        queue_credit_burst(40);
        hold_cycles = random.range(25, 40);
        repeat (hold_cycles) @(posedge tx_clk);
      end
      default: begin
        fork
          begin
            u_regs.access(1'b0, ADDR_DEVICE, 32'h0, data, done);
            if (done) begin
              model.register_read(ADDR_DEVICE, data);
            end
          end
          begin
            repeat (3) @(posedge hk_clk);
            #(random.range(0, 9000) * 1ps);
            rst_hk_n = 1'b0;
          end
        join
        hold_cycles = random.range(5, 10);
        repeat (hold_cycles) @(posedge hk_clk);
      end
    endcase
    #(random.range(0, 1300) * 1ps);

    // Release and make an access in the first cycle after it
    phase($sformatf("rst_%s_n released after %0d cycles", domain, hold_cycles));
    case (domain)
      "core": rst_core_n = 1'b1;
      "rx0": rst_rx0_n = 1'b1;
      "rx1": rst_rx1_n = 1'b1;
      "tx": rst_tx_n = 1'b1;
      default: rst_hk_n = 1'b1;
    endcase
    u_peer.lane_garbage[0] = 1'b0;
    u_peer.lane_garbage[1] = 1'b0;
    u_engine.probe(random.range(0, NUM_CPORTS - 1));
    check_register(ADDR_INFO);

    if (link_type) begin
      if (domain == "core") begin
        // The capture unit of a stopped lane cannot be flushed, so the link
        // reset must wait for its clock
        phase("rx_fclk0 stopped for 2000 core cycles after the release");
        core_cycles(2000);
        if (utp_link_reset_req !== 1'b1) begin
          report_error("the link reset ended while rx_fclk0 was stopped");
        end
        u_peer.lane_stopped[0] = 1'b0;
      end
      phase("link reset handshake");
      wait_link_reset(handshakes);
      wait_peer_idle(40);
      phase("reconnect");
      if (domain == "core") begin
        check_register(ADDR_DEVICE);
        for (int k = 0; k < NUM_CPORTS; k++) begin
          check_register(config_address(k));
          check_register(credit_address(k));
        end
        check_register(ADDR_STATUS);
        write_register(ADDR_STATUS, STATUS_ALL);
        model.status_quiet();
        configure_default();
      end else begin
        reconnect();
      end
    end else begin
      phase("configuration kept");
      if (u_engine.handshakes != handshakes) begin
        report_error("a register port reset started a link reset");
      end
      for (int k = 0; k < NUM_CPORTS; k++) begin
        check_register(config_address(k));
        check_register(credit_address(k));
      end
      drain(60000);
      check_all_idle();
      phase("disconnect and reconnect CPort 5");
      write_register(config_address(5), config_value(PEER_DEVICE, peer_cport_of(5), 1'b0, 1'b0));
      wait_disconnect(5);
      write_register(config_address(5), config_value(PEER_DEVICE, peer_cport_of(5), 1'b0, 1'b1));
      u_peer.activate(5);
    end

    phase("traffic after the reset");
    queue_traffic(0, NUM_CPORTS - 1, 120, 120, 40);
    drain(80000);
    phase("idle checks");
    check_all_idle();
  endtask

  task automatic test_bank_conflict();
    int credit[NUM_CPORTS];
    bit high_class[NUM_CPORTS];
    int segments_before;
    bring_up(1'b0);
    for (int k = 0; k < NUM_CPORTS; k++) begin
      credit[k] = BUFFER_WORDS;
      high_class[k] = 1'b0;
    end
    credit[6] = 0;
    configure(credit, high_class);
    u_engine.measure = 1'b1;

    phase("multi-segment messages into transmitting CPorts 0 and 7");
    for (int i = 0; i < 3; i++) begin
      u_engine.send(new_message(0, i == 2 ? 2048 : 600, 1'b1));
      u_engine.send(new_message(7, i == 2 ? 2048 : 600, 1'b1));
    end
    drain(40000);
    $display("ingress: %0d full segments, max %0d cycles", u_engine.ingress_segments,
             u_engine.ingress_max_cycles);

    phase("egress backlog on CPort 2 while the peer sends it more");
    u_engine.ready_percent = 0;
    u_peer.send(new_message(2, 5 * 256, 1'b0));
    wait_peer_idle(20);
    core_cycles(300);
    segments_before = u_engine.egress_segments;
    u_peer.send(new_message(2, 4 * 256, 1'b0));
    u_peer.send(new_message(2, 3 * 256 - 5, 1'b0));
    core_cycles(20);
    u_engine.ready_percent = 100;
    drain(40000);
    $display("egress: %0d full segments, max %0d cycles", u_engine.egress_segments - segments_before,
             u_engine.egress_max_cycles);
    if (u_engine.egress_segments - segments_before < 10) begin
      report_error("egress backlog measured too few segments");
    end

    phase("stall of 100 cycles inside an egress segment of CPort 4");
    u_engine.stall_cport = 4;
    u_engine.stall_after_words = 10;
    u_engine.stall_length = 100;
    u_peer.send(new_message(4, 3 * 256, 1'b0));
    drain(40000);
    if (u_engine.stall_cport >= 0) begin
      report_error("the egress stall never started");
    end

    phase("CPort 6 queue at 234 words when a 32-word segment starts");
    begin
      utp_message message;
      message = new_message(6, 1768, 1'b1);
      u_engine.send(message);
      start_wait();
      while (u_engine.waiting_words(6) != 0 && !wait_expired) begin
        poll(5000, "CPort 6 to take 221 words");
      end
      core_cycles(20);
      if (utp_tx_room[6] !== 1'b1) begin
        report_error("utp_tx_room[6] is low with 221 words queued and one message end");
      end
      message = new_message(6, 24, 1'b1);
      message.ignore_room = 1'b1;
      u_engine.send(message);
      start_wait();
      while (u_engine.waiting_words(6) != 0 && !wait_expired) begin
        poll(5000, "CPort 6 to take 224 words");
      end
      core_cycles(20);
      if (utp_tx_room[6] !== 1'b0) begin
        report_error("utp_tx_room[6] is high with 224 words queued");
      end
      message = new_message(6, 80, 1'b1);
      message.ignore_room = 1'b1;
      u_engine.send(message);
      start_wait();
      while (u_engine.waiting_words(6) != 0 && !wait_expired) begin
        poll(5000, "CPort 6 to take 234 words");
      end
      core_cycles(20);
      message = new_message(6, 256, 1'b1);
      message.ignore_room = 1'b1;
      u_engine.send(message);
    end
    u_peer.owed[6] = BUFFER_WORDS;
    drain(40000);

    phase("idle checks");
    check_all_idle();
  endtask

  task automatic test_registers();
    int credit[NUM_CPORTS];
    bit high_class[NUM_CPORTS];
    logic [31:0] data;
    int handshakes;
    bring_up(1'b0);
    for (int k = 0; k < NUM_CPORTS; k++) begin
      credit[k] = BUFFER_WORDS;
      high_class[k] = k % 5 == 0;
    end
    credit[9] = FULL_SEGMENT_COST;
    configure(credit, high_class);

    phase("writes to a connected CPort are refused");
    write_register(credit_address(1), 32'd100);
    check_register(credit_address(1));
    write_register(config_address(1), config_value(8'h33, 5'd3, 1'b1, 1'b1));
    check_register(config_address(1));
    write_register(ADDR_DEVICE, 32'h11);
    check_register(ADDR_DEVICE);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'd1 << STATUS_REFUSED);
    check_register(ADDR_STATUS);

    phase("unlisted addresses and CPorts above the count");
    write_register(10'h004, 32'hffff_ffff);
    check_register(10'h004);
    write_register(ADDR_INFO, 32'hffff_ffff);
    check_register(ADDR_INFO);
    write_register(credit_address(NUM_CPORTS + 1), 32'd55);
    check_register(credit_address(NUM_CPORTS + 1));
    check_register(config_address(NUM_CPORTS));
    check_register(10'h3ff);
    check_register(ADDR_STATUS);

    phase("grants, credit words and register accesses together on CPort 3");
    u_peer.credit_chunk = 5;
    u_engine.send(new_message(3, 2048, 1'b1));
    u_engine.send(new_message(3, 2048, 1'b1));
    u_peer.send(new_message(3, 1500, 1'b0));
    repeat (12) begin
      read_register(credits_address(3), data);
      write_register(credit_address(3), 32'd7);
    end
    drain(60000);
    u_peer.credit_chunk = BUFFER_WORDS;
    check_register(credit_address(3));
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    check_idle_cport(3);

    phase("disconnect of CPort 2 in mid-message, held by an egress stall");
    u_engine.stall_cport = 2;
    u_engine.stall_after_words = 5;
    u_engine.stall_length = 3000;
    u_engine.hold_last_chunk[2] = 1'b1;
    u_peer.send(new_message(2, 512, 1'b0));
    u_engine.send(new_message(2, 1000, 1'b1));
    start_wait();
    while ((u_engine.accepted[2] < 40 || u_engine.stall_left == 0) && !wait_expired) begin
      poll(20000, "the disconnect test to start on CPort 2");
    end
    write_register(config_address(2), config_value(PEER_DEVICE, peer_cport_of(2), 1'b0, 1'b0));
    read_register(config_address(2), data);
    if (!data[CONFIG_CONNECT] || !data[CONFIG_PENDING]) begin
      report_error($sformatf("CONFIG of CPort 2 reads %08h during a held disconnect", data));
    end
    write_register(config_address(2), config_value(PEER_DEVICE, peer_cport_of(2), 1'b0, 1'b1));
    write_register(credit_address(2), 32'd1);
    check_register(credit_address(2));
    if (u_engine.stall_left == 0) begin
      report_error("the egress stall ended before the refused writes");
    end
    wait_disconnect(2);
    u_engine.force_cport(2);
    u_engine.hold_last_chunk[2] = 1'b0;
    start_wait();
    while ((u_engine.waiting_words(2) != 0) && !wait_expired) begin
      poll(20000, "the rest of the CPort 2 message");
    end
    check_idle_cport(2);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    write_register(config_address(2), config_value(PEER_DEVICE, peer_cport_of(2), 1'b0, 1'b1));
    u_peer.activate(2);
    u_engine.send(new_message(2, 300, 1'b1));
    u_peer.send(new_message(2, 300, 1'b0));
    drain(40000);
    check_idle_cport(2);

    phase("disconnect of CPort 4 while it transmits");
    u_engine.send(new_message(4, 1800, 1'b1));
    start_wait();
    while (model.tx_words[4] < 40 && !wait_expired) begin
      poll(20000, "CPort 4 to start transmitting");
    end
    write_register(config_address(4), config_value(PEER_DEVICE, peer_cport_of(4), 1'b0, 1'b0));
    wait_disconnect(4);
    u_engine.force_cport(4);
    start_wait();
    while (u_engine.waiting_words(4) != 0 && !wait_expired) begin
      poll(20000, "the rest of the CPort 4 message");
    end
    check_idle_cport(4);
    write_register(config_address(4), config_value(PEER_DEVICE, peer_cport_of(4), 1'b0, 1'b1));
    u_peer.activate(4);
    u_engine.send(new_message(4, 700, 1'b1));
    drain(20000);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);

    // Minimum segments of CPorts 4 and 5 take turns, so a grant of CPort 4
    // comes every few cycles and a disconnect can land on it
    phase("CPort 4 disconnected 30 times among minimum segments");
    for (int i = 0; i < 30; i++) begin
      int target;
      for (int j = 0; j < 24; j++) begin
        u_engine.send(new_message(4, random.range(1, 8), 1'b1));
        u_engine.send(new_message(5, random.range(1, 8), 1'b1));
      end
      target = model.tx_segments + random.range(2, 30);
      start_wait();
      while (model.tx_segments < target && !wait_expired) begin
        poll(20000, "minimum segments to leave");
      end
      write_register(config_address(4), config_value(PEER_DEVICE, peer_cport_of(4), 1'b0, 1'b0));
      wait_disconnect(4);
      u_engine.force_cport(4);
      start_wait();
      while (u_engine.waiting_words(4) != 0 && !wait_expired) begin
        poll(20000, "the rest of the CPort 4 messages");
      end
      check_idle_cport(4);
      write_register(config_address(4), config_value(PEER_DEVICE, peer_cport_of(4), 1'b0, 1'b1));
      u_peer.activate(4);
    end
    drain(40000);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);

    phase("disconnect of CPort 9 in mid-message without credit");
    u_peer.credit_hold[9] = 1'b1;
    u_engine.hold_last_chunk[9] = 1'b1;
    u_engine.send(new_message(9, 2000, 1'b1));
    start_wait();
    while ((u_engine.waiting_words(9) > 26 || model.expected_tx[9].size() < 6) && !wait_expired) begin
      poll(20000, "CPort 9 to fill");
    end
    core_cycles(400);
    if (model.expected_tx[9].size() < 6) begin
      report_error("CPort 9 queue did not fill");
    end
    write_register(config_address(9), config_value(PEER_DEVICE, peer_cport_of(9), 1'b0, 1'b0));
    wait_disconnect(9);
    check_idle_cport(9);

    phase("CPort 9 to a new peer while the old message ends");
    write_register(config_address(9), config_value(8'h52, 5'd20, 1'b1, 1'b0));
    write_register(credit_address(9), 32'd256);
    write_register(config_address(9), config_value(8'h52, 5'd20, 1'b1, 1'b1));
    u_peer.activate(9);
    u_engine.force_cport(9);
    u_engine.hold_last_chunk[9] = 1'b0;
    start_wait();
    while ((u_engine.waiting_words(9) != 0) && !wait_expired) begin
      poll(20000, "the rest of the CPort 9 message");
    end
    u_engine.send(new_message(9, 200, 1'b1));
    u_peer.send(new_message(9, 200, 1'b0));
    drain(40000);
    check_register(config_address(9));

    phase("word with a tag above the CPort count");
    begin
      utp_message message;
      message = new_message(NUM_CPORTS + 4, 40, 1'b1);
      message.ignore_room = 1'b1;
      u_engine.send(message);
    end
    drain(20000);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();

    // Short segments of CPort 0 complete while the egress reads the full
    // segment ahead of them from the same buffer, so their last words wait
    // in the reassembly write buffer when the idle CPort disconnects
    phase($sformatf("CPort %0d disconnected and reconnected while CPort 0 receives",
                    NUM_CPORTS - 1));
    for (int i = 0; i < 150; i++) begin
      u_peer.send(new_message(0, 256, 1'b0));
      for (int j = 0; j < 3; j++) begin
        u_peer.send(new_message(0, random.range(1, 8), 1'b0));
      end
    end
    start_wait();
    while (model.rx_words[0] == 0 && !wait_expired) begin
      poll(20000, "the first segment of CPort 0 at the engine");
    end
    for (int i = 0; i < 40 && !u_peer.idle(); i++) begin
      reconnect_cport(NUM_CPORTS - 1);
    end
    drain(60000);

    phase("every CPort disconnected and reconnected");
    for (int k = 0; k < NUM_CPORTS; k++) begin
      reconnect_cport(k);
    end
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();

    phase("traffic on every CPort with interleaved words");
    engine_liberties();
    queue_traffic(0, NUM_CPORTS - 1, 64, 64, 30);
    drain(80000);
    phase("idle checks");
    check_all_idle();
    handshakes = u_engine.handshakes;
    if (handshakes != 1) begin
      report_error("a link reset happened during register tests");
    end
  endtask

  // Segment with valid fields for a CPort, to be spoiled by a test
  function automatic link_segment peer_segment_for(int cport, int bytes);
    link_segment segment;
    segment = new();
    segment.dst_device = OWN_DEVICE;
    segment.src_device = model.peer_device[cport];
    segment.dst_cport = 5'(cport);
    segment.src_cport = model.peer_cport[cport];
    segment.traffic_class = 1'b0;
    segment.bytes = bytes;
    segment.end_of_message = 1'b1;
    for (int i = 0; i < payload_words(bytes); i++) begin
      segment.payload.push_back(random.word());
    end
    segment.payload[payload_words(bytes) - 1] =
        keep_bytes(segment.payload[payload_words(bytes) - 1], bytes - 8 * (payload_words(bytes) - 1));
    segment.sent_words = segment.total_words();
    return segment;
  endfunction

  task automatic test_drops();
    link_segment segment;
    logic [31:0] data;
    bring_up(1'b1);

    phase("CPort 14 disconnected");
    write_register(config_address(14), config_value(PEER_DEVICE, peer_cport_of(14), 1'b0, 1'b0));
    wait_disconnect(14);

    phase("segment for a connected CPort with the wrong device");
    segment = peer_segment_for(1, 256);
    segment.dst_device = OWN_DEVICE ^ 8'h80;
    u_peer.inject(segment);
    u_peer.send(new_message(1, 300, 1'b0));
    drain(20000);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);

    phase("segments with a bad CPort, source or length");
    segment = peer_segment_for(1, 100);
    segment.dst_cport = 5'd20;
    u_peer.inject(segment);
    segment = peer_segment_for(1, 100);
    segment.dst_cport = 5'd14;
    segment.src_cport = peer_cport_of(14);
    u_peer.inject(segment);
    segment = peer_segment_for(5, 64);
    segment.src_cport = peer_cport_of(6);
    u_peer.inject(segment);
    segment = peer_segment_for(5, 64);
    segment.src_device = PEER_DEVICE + 1;
    u_peer.inject(segment);
    segment = peer_segment_for(6, 8);
    segment.bytes = 0;
    segment.payload.delete();
    segment.sent_words = 2;
    u_peer.inject(segment);
    segment = peer_segment_for(6, 300);
    u_peer.inject(segment);
    for (int k = 1; k <= 6; k++) begin
      u_peer.send(new_message(k, 200, 1'b0));
    end
    drain(30000);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);

    phase("segments cut short");
    segment = peer_segment_for(7, 256);
    segment.sent_words = 12;
    u_peer.inject(segment);
    segment = peer_segment_for(7, 256);
    segment.sent_words = 2;
    u_peer.inject(segment);
    segment = peer_segment_for(7, 256);
    segment.sent_words = 1;
    u_peer.inject(segment);
    u_peer.send(new_message(7, 600, 1'b0));
    drain(30000);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    check_idle_cport(7);

    phase("data word outside a segment");
    u_peer.send_raw(CODE_DATA, random.word());
    model.allow_status(STATUS_RX_DROPPED);
    u_peer.send(new_message(7, 100, 1'b0));
    drain(20000);
    check_idle_cport(7);

    phase("credit words that fail their checks");
    u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE ^ 8'h01, PEER_DEVICE, 5'd1, peer_cport_of(1), 9'd33));
    u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd1, peer_cport_of(2), 9'd33));
    u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd14, peer_cport_of(14), 9'd33));
    u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd22, peer_cport_of(1), 9'd33));
    model.peer_credit_rejected();
    wait_peer_idle(20);
    core_cycles(100);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    check_idle_cport(1);

    phase("credit word for CPort 14 just before its connect");
    write_register(credit_address(14), 32'd100);
    u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd14, peer_cport_of(14), 9'd40));
    model.peer_credit_rejected();
    wait_peer_idle(10);
    core_cycles(50);
    write_register(config_address(14), config_value(PEER_DEVICE, peer_cport_of(14), 1'b0, 1'b1));
    u_peer.activate(14);
    check_idle_cport(14);

    phase("credit word above the buffer on CPort 14");
    u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, PEER_DEVICE, 5'd14, peer_cport_of(14), 9'd200));
    model.peer_space[14] = BUFFER_WORDS;
    model.expect_status(STATUS_CREDIT_ERROR);
    wait_peer_idle(10);
    core_cycles(50);
    check_idle_cport(14);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);

    phase("segment that does not fit the buffer of CPort 8");
    u_engine.ready_percent = 0;
    u_peer.send(new_message(8, 7 * 256, 1'b0));
    wait_peer_idle(20);
    core_cycles(200);
    segment = peer_segment_for(8, 256);
    u_peer.inject(segment);
    wait_peer_idle(20);
    core_cycles(200);
    u_engine.ready_percent = 100;
    drain(30000);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();

    // Cut-short segments of varied length sit between whole ones, so that
    // the return of a dropped segment can meet the egress return of the
    // whole one before it
    phase("whole and cut-short segments of CPort 10 in turn");
    u_engine.ready_percent = 90;
    for (int batch = 0; batch < 40; batch++) begin
      for (int i = 0; i < 3; i++) begin
        u_peer.inject(peer_segment_for(10, 256));
        segment = peer_segment_for(10, 256);
        segment.sent_words = random.range(8, 20);
        u_peer.inject(segment);
      end
      u_peer.inject(peer_segment_for(10, 256));
      drain(20000);
    end
    u_engine.ready_percent = 100;
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();
    check_idle_cport(10);

    phase("traffic on every CPort with interleaved words");
    engine_liberties();
    queue_traffic(0, NUM_CPORTS - 1, 64, 64, 30);
    drain(80000);
    phase("idle checks");
    check_all_idle();
    read_register(ADDR_LINK, data);
    if (data[LINK_ALIGNED] !== 1'b1) begin
      report_error("LINK shows the receive lanes not aligned");
    end
  endtask

  task automatic test_lanes();
    int handshakes;
    int hold_cycles;
    int cport;
    link_segment segment;
    logic [31:0] data;
    bring_up(1'b1);

    phase("start symbols delayed on one lane");
    for (int i = 0; i < 30; i++) begin
      cport = random.range(0, NUM_CPORTS - 1);
      u_peer.lane_delay[random.range(0, 1)] = 1;
      u_peer.send(new_message(cport, random.range(1, 300), 1'b0));
      if (random.chance(50)) begin
        u_engine.send(new_message(cport, random.range(1, 300), 1'b1));
      end
      wait_peer_idle(random.range(2, 20));
    end
    drain(40000);

    phase("transmit starts from idle at random phase");
    for (int i = 0; i < 40; i++) begin
      core_cycles(random.range(20, 120));
      #(random.range(0, 1300) * 1ps);
      u_engine.send(new_message(random.range(0, NUM_CPORTS - 1), random.range(1, 64), 1'b1));
      start_wait();
      while ((!u_engine.idle() || model.pending_tx() != 0) && !wait_expired) begin
        poll(5000, "a message from idle to reach the peer");
      end
    end
    drain(20000);

    phase("credit owed on CPorts 0 to 3");
    for (int k = 0; k < 4; k++) begin
      u_peer.credit_hold[k] = 1'b1;
      u_engine.send(new_message(k, 768, 1'b1));
    end
    start_wait();
    while ((model.pending_tx() != 0) && !wait_expired) begin
      poll(20000, "owed segments to arrive");
    end
    u_peer.credit_chunk = 1;
    for (int k = 0; k < 4; k++) begin
      u_peer.credit_hold[k] = 1'b0;
    end
    core_cycles(200);

    phase("rst_rx0_n alone while credit words run back to back");
    handshakes = u_engine.handshakes;
    model.open_window();
    queue_credit_burst(60);
    rst_rx0_n = 1'b0;
    hold_cycles = random.range(20, 30);
    repeat (hold_cycles) @(posedge rx_fclk0);
    #(random.range(0, 1300) * 1ps);
    rst_rx0_n = 1'b1;
    u_peer.credit_chunk = BUFFER_WORDS;
    wait_link_reset(handshakes);
    wait_peer_idle(40);
    reconnect();

    phase("traffic after the lanes restart");
    queue_traffic(0, NUM_CPORTS - 1, 64, 64, 30);
    drain(80000);

    // Hold one receive lane 2 and then 4 symbols behind the other under
    // back-to-back segments, which must pass without a resynchronization
    for (int step = 0; step < 2; step++) begin
      int lane;
      int symbols;
      lane = step == 0 ? 1 : 0;
      symbols = step == 0 ? 2 : 4;
      phase($sformatf("receive lane %0d held %0d symbols behind at full rate", lane, symbols));
      wait_peer_idle(20);
      u_peer.skew_lane(lane, symbols);
      u_peer.longest_busy_run = 0;
      queue_traffic(0, NUM_CPORTS - 1, 32, 96, 90);
      drain(60000);
      $display("longest run of back-to-back symbols from the peer: %0d", u_peer.longest_busy_run);
      if (u_peer.longest_busy_run < 1000) begin
        report_error("the skew test did not keep the receive lanes busy");
      end
      check_register(ADDR_STATUS);
      read_register(ADDR_LINK, data);
      if (data[LINK_ALIGNED] !== 1'b1) begin
        report_error($sformatf("LINK shows the receive lanes not aligned after a skew of %0d symbols",
                               symbols));
      end
      wait_peer_idle(20);
      u_peer.skew_lane(lane, 0);
    end

    // The resynchronization drops the open segment and returns its credit
    phase("lanes disagree inside a segment of CPort 5");
    segment = peer_segment_for(5, 256);
    segment.sent_words = 10;
    u_peer.inject(segment);
    for (int i = 0; i < 1000 && u_peer.sending != segment; i++) begin
      @(posedge rx_fclk0);
    end
    u_peer.send_split(CODE_DATA, CODE_START, random.word());
    model.expect_status(STATUS_LANE_RESYNC);
    wait_peer_idle(40);
    u_peer.send(new_message(5, 600, 1'b0));
    drain(30000);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    check_idle_cport(5);

    // Every segment of this burst fails the device check, so the symbols
    // that the full capture buffer drops leave no credit behind
    phase("receive lane 1 held 24 symbols behind, past the capture buffers");
    u_peer.skew_lane(1, 24);
    for (int i = 0; i < 30; i++) begin
      segment = peer_segment_for(i % NUM_CPORTS, 256);
      segment.dst_device = OWN_DEVICE ^ 8'h40;
      u_peer.inject(segment);
    end
    model.expect_status(STATUS_LANE_RESYNC);
    wait_peer_idle(60);
    u_peer.skew_lane(1, 0);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();

    // Lane 1's capture buffer overflows under back-to-back credit words.
    // CPorts 0 to 9 start from no credit and each gets multiples of its own
    // prime, so a credit word joined from the halves of two words shows up
    // in the count. The 16 symbols that lane 1's buffer holds before its
    // first loss are the first 8 credit words, and those must be applied.
    phase("credit words with receive lane 0 held 24 symbols behind");
    for (int k = 0; k < 10; k++) begin
      set_credit_load(k, 0);
    end
    u_peer.skew_lane(0, 24);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 10; k++) begin
        u_peer.send_raw(CODE_CREDIT, credit_word(OWN_DEVICE, model.peer_device[k], 5'(k),
                                                 model.peer_cport[k], 9'(CREDIT_PRIMES[k])));
      end
    end
    model.expect_status(STATUS_LANE_RESYNC);
    model.allow_status(STATUS_RX_DROPPED);
    wait_peer_idle(60);
    u_peer.skew_lane(0, 0);
    begin
      int applied;
      applied = 0;
      for (int k = 0; k < 10; k++) begin
        read_register(credits_address(k), data);
        if (int'(data[8:0]) % CREDIT_PRIMES[k] != 0 || int'(data[8:0]) > 6 * CREDIT_PRIMES[k]) begin
          report_error($sformatf("CPort %0d holds %0d words of credit, not a multiple of %0d up to 6",
                                 k, data[8:0], CREDIT_PRIMES[k]));
        end
        applied += int'(data[8:0]) / CREDIT_PRIMES[k];
      end
      $display("credit words applied before the overflow: %0d of 60", applied);
      if (applied != 8) begin
        report_error($sformatf("%0d credit words applied, expected the 8 that fill lane 1's capture buffer",
                               applied));
      end
    end
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();
    for (int k = 0; k < 10; k++) begin
      set_credit_load(k, BUFFER_WORDS);
    end

    phase("traffic after the resynchronization");
    queue_traffic(0, NUM_CPORTS - 1, 32, 64, 30);
    drain(60000);

    phase("idle checks");
    check_all_idle();
    read_register(ADDR_LINK, data);
    if (data[LINK_ALIGNED] !== 1'b1) begin
      report_error("LINK shows the receive lanes not aligned at the end");
    end
  endtask

  // Send one segment at a time to each CPort in turn, with idle time
  // between, so that every credit word finds no other credit owed and the
  // transmit lanes idle
  task automatic measure_credit_return();
    int cport;
    int matched;
    int judged_before;
    int bytes;
    phase("credit return without contention");
    u_credit.forget();
    judged_before = u_credit.uncontended_returns;
    for (int i = 0; i < CREDIT_RETURN_SAMPLES; i++) begin
      cport = (seed + 7 * i) % NUM_CPORTS;
      bytes = i == 0 ? 1 : i == 1 ? 256 : random.range(1, 256);
      matched = u_credit.returns_matched;
      u_peer.send(new_message(cport, bytes, 1'b0));
      start_wait();
      while (u_credit.returns_matched == matched && !wait_expired) begin
        poll(5000, $sformatf("the credit word of CPort %0d", cport));
      end
      $display("credit return of CPort %0d after %0d bytes: entered the launch buffers %0d to %0d cycles after the freeing read",
               cport, bytes, u_credit.last_earliest, u_credit.last_cycles);
      core_cycles(random.range(30, 90));
    end

    $display("credit return: %0d uncontended returns on %0d CPorts, worst %0d cycles (lane 0 %0d, lane 1 %0d), limit %0d",
             u_credit.uncontended_returns - judged_before, u_credit.cports_judged(),
             u_credit.uncontended_worst, u_credit.uncontended_lane_worst[0],
             u_credit.uncontended_lane_worst[1], u_credit.limit);
    $display("FIGURE credit_return_cycles %0d", u_credit.uncontended_worst);
    if (u_credit.uncontended_returns - judged_before != CREDIT_RETURN_SAMPLES) begin
      report_error($sformatf("%0d of %0d credit returns were uncontended",
                             u_credit.uncontended_returns - judged_before, CREDIT_RETURN_SAMPLES));
    end
  endtask

  task automatic test_credit_return();
    bring_up(1'b1);
    measure_credit_return();
    drain(20000);
    phase("idle checks");
    check_all_idle();
  endtask

  task automatic test_min_segments();
    int credit[NUM_CPORTS];
    bit high_class[NUM_CPORTS];
    int busy_pct;
    int credit_index;
    bring_up(1'b0);
    for (int k = 0; k < NUM_CPORTS; k++) begin
      credit[k] = BUFFER_WORDS;
      high_class[k] = k < 4;
    end
    configure(credit, high_class);

    phase("back-to-back minimum segments from every CPort");
    for (int k = 0; k < NUM_CPORTS; k++) begin
      u_engine.enabled[k] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        u_engine.send(new_message(k, 1, 1'b1));
      end
    end
    for (int k = 0; k < NUM_CPORTS; k++) begin
      u_engine.enabled[k] = 1'b1;
    end
    start_wait();
    while ((model.pending_tx() < 60 && !u_engine.idle()) && !wait_expired) begin
      poll(20000, "minimum segments to queue");
    end
    u_peer.measure_mode = 2;
    start_wait();
    while ((model.pending_tx() > 4) && !wait_expired) begin
      poll(20000, "minimum segments to leave");
    end
    u_peer.measure_mode = 0;
    busy_pct = u_peer.window_slots == 0 ? 0 : 100 * u_peer.busy_slots / u_peer.window_slots;
    $display("minimum segments: lanes busy in %0d of %0d tx_clk cycles (%0d%%)", u_peer.busy_slots,
             u_peer.window_slots, busy_pct);
    if (busy_pct < 95) begin
      report_error($sformatf("minimum segments leave the lanes idle, busy %0d%%", busy_pct));
    end
    drain(20000);

    // TC1 CPorts 0 to 3 get their credit while every TC0 CPort is backlogged.
    // The first TC1 segment may follow up to 16 TC0 segments, which covers
    // the 24 words that the transmit and launch buffers hold. From then on
    // the TC1 segments must leave together, with two TC0 segments allowed
    // among them for the cycles in which only some TC1 CPorts have credit.
    phase("TC1 ahead of TC0");
    for (int k = 0; k < 4; k++) begin
      write_register(config_address(k), config_value(PEER_DEVICE, peer_cport_of(k), 1'b1, 1'b0));
      wait_disconnect(k);
      write_register(credit_address(k), 32'd0);
      write_register(config_address(k), config_value(PEER_DEVICE, peer_cport_of(k), 1'b1, 1'b1));
      u_peer.activate(k);
    end
    for (int k = 0; k < NUM_CPORTS; k++) begin
      u_engine.enabled[k] = 1'b0;
      for (int i = 0; i < (k < 4 ? 4 : 6); i++) begin
        u_engine.send(new_message(k, 1, 1'b1));
      end
    end
    u_peer.order.delete();
    u_peer.record_order = 1'b1;
    for (int k = 0; k < NUM_CPORTS; k++) begin
      u_engine.enabled[k] = 1'b1;
    end
    start_wait();
    while (!u_engine.idle() && !wait_expired) begin
      poll(5000, "the engine to queue every minimum segment");
    end
    for (int k = 0; k < 4; k++) begin
      u_peer.owed[k] = 64;
    end
    credit_index = u_peer.order.size();
    drain(20000);
    u_peer.record_order = 1'b0;
    begin
      int first_high;
      int last_high;
      int low_between;
      int low_after;
      first_high = -1;
      last_high = -1;
      low_between = 0;
      low_after = 0;
      for (int i = 0; i < u_peer.order.size(); i++) begin
        if (u_peer.order[i] < 4) begin
          first_high = first_high < 0 ? i : first_high;
          last_high = i;
        end
      end
      for (int i = first_high + 1; i < u_peer.order.size(); i++) begin
        if (u_peer.order[i] >= 4) begin
          if (i < last_high) begin
            low_between++;
          end else begin
            low_after++;
          end
        end
      end
      $display("class order: TC1 credit sent after segment %0d, TC1 segments at %0d to %0d of %0d, %0d TC0 segments among them, %0d after",
               credit_index, first_high, last_high, u_peer.order.size(), low_between, low_after);
      if (first_high < 0 || first_high > credit_index + 16) begin
        report_error($sformatf("TC1 segments waited behind %0d TC0 segments", first_high - credit_index));
      end
      if (low_after < 8) begin
        report_error("the class test did not keep TC0 backlogged behind TC1");
      end
      if (low_between > 2) begin
        report_error($sformatf("%0d TC0 segments left among the TC1 segments", low_between));
      end
    end

    measure_credit_return();
    drain(20000);

    // A one-word message is sent a core cycle later on each try after the
    // disconnect request rises, so that on some try the disconnect is asked
    // in the cycle of the segment's grant. The grant must stand, and the
    // queue must read empty once the disconnect has taken effect.
    phase("disconnects swept across the grant of a minimum segment");
    model.allow_status(STATUS_TX_DROPPED);
    for (int k = 0; k < NUM_CPORTS; k++) begin
      for (int offset = 0; offset < 24; offset++) begin
        logic [31:0] data;
        fork
          write_register(config_address(k), config_value(model.peer_device[k], model.peer_cport[k],
                                                         model.traffic_class[k], 1'b0));
          begin
            @(posedge reg_req);
            core_cycles(offset);
            u_engine.send(new_message(k, random.range(1, 8), 1'b1));
          end
        join
        wait_disconnect(k);
        u_engine.force_cport(k);
        start_wait();
        while (u_engine.waiting_words(k) != 0 && !wait_expired) begin
          poll(2000, "the one-word message");
        end
        read_register(queues_address(k), data);
        if (data[8:0] != 0) begin
          report_error($sformatf("CPort %0d queue holds %0d words after a disconnect", k, data[8:0]));
        end
        write_register(config_address(k), config_value(model.peer_device[k], model.peer_cport[k],
                                                       model.traffic_class[k], 1'b1));
        u_peer.activate(k);
      end
    end
    drain(20000);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, STATUS_ALL);
    model.status_quiet();

    phase("idle checks");
    check_all_idle();
  endtask

  task automatic test_link_reset();
    int handshakes;
    int hold_cycles;
    bring_up(1'b1);

    // Leave the ingress discarding the rest of a message when the link
    // reset comes, to see that the reset ends the discard
    phase("CPort 12 disconnected in mid-message");
    u_engine.hold_last_chunk[12] = 1'b1;
    u_engine.send(new_message(12, 600, 1'b1));
    start_wait();
    while (u_engine.waiting_words(12) > 11 && !wait_expired) begin
      poll(5000, "64 words of the CPort 12 message");
    end
    write_register(config_address(12), config_value(PEER_DEVICE, peer_cport_of(12), 1'b0, 1'b0));
    wait_disconnect(12);
    drain_transmit();

    phase("messages on CPort 3 both ways with traffic elsewhere");
    engine_liberties();
    u_engine.ready_percent = 100;
    queue_traffic(8, 11, 40, 40, 20);
    u_peer.send(new_message(3, 768, 1'b0));
    start_wait();
    while ((model.rx_words[3] == 0) && !wait_expired) begin
      poll(20000, "the first CPort 3 segment at the engine");
    end
    u_engine.send(new_message(3, 800, 1'b1));
    start_wait();
    while ((u_engine.accepted[3] < 40) && !wait_expired) begin
      poll(20000, "40 words of the CPort 3 message");
    end

    phase("rst_rx0_n alone 40 words into the message");
    handshakes = u_engine.handshakes;
    model.open_window();
    rst_rx0_n = 1'b0;
    queue_credit_burst(40);
    hold_cycles = random.range(25, 35);
    repeat (hold_cycles) @(posedge rx_fclk0);
    rst_rx0_n = 1'b1;
    wait_link_reset(handshakes);
    wait_peer_idle(40);
    phase("reconnect");
    reconnect();

    phase("new messages on CPorts 3 and 12 after the reconnect");
    u_engine.hold_last_chunk[12] = 1'b0;
    u_engine.send(new_message(12, 200, 1'b1));
    u_engine.send(new_message(3, 160, 1'b1));
    u_peer.send(new_message(3, 100, 1'b0));
    queue_traffic(8, 11, 40, 40, 20);
    drain(40000);
    phase("idle checks");
    check_all_idle();
  endtask

  // Run the test named by the plusargs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(seed);
    model = new(NUM_CPORTS);
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset("core");
      "reset_rx0": test_reset("rx0");
      "reset_rx1": test_reset("rx1");
      "reset_tx": test_reset("tx");
      "reset_hk": test_reset("hk");
      "bank_conflict": test_bank_conflict();
      "registers": test_registers();
      "drops": test_drops();
      "lanes": test_lanes();
      "min_segments": test_min_segments();
      "credit_return": test_credit_return();
      "link_reset": test_link_reset();
      default: report_error($sformatf("no test named %s", test_name));
    endcase
    $display("%0d segments out, %0d segments in, %0d credit words out, %0d in, %0d register accesses",
             model.tx_segments, model.rx_segments, model.credit_words_out, model.credit_words_in,
             u_regs.accesses);
    $display("credit returns: %0d uncontended (worst %0d cycles), %0d contended (worst %0d cycles), %0d merged, %0d credit words unmatched, %0d returns discarded",
             u_credit.uncontended_returns, u_credit.uncontended_worst, u_credit.contended_returns,
             u_credit.contended_worst, u_credit.merged_returns, u_credit.unmatched_words,
             u_credit.discarded_returns);
    $display("forwarded clocks: %0d and %0d lane pin changes, %0d tx_clk cycles checked",
             u_forward.changes_checked[0], u_forward.changes_checked[1], u_forward.cycles_checked);
    if (u_forward.cycles_checked < 1000) begin
      report_error("the forwarded clock checks saw too few tx_clk cycles");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $error("%0d bench errors", error_count);
    end
    $finish;
  end

endmodule
