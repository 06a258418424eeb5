// Kamet-NTL mend case testbench

`timescale 1ns/1ps

`ifndef KAMET_NUM_CPORTS
`define KAMET_NUM_CPORTS 20
`endif

`ifndef KAMET_CORE_PERIOD_PS
`define KAMET_CORE_PERIOD_PS 847
`endif

module kamet_mend_cases_tb;

  import kamet_ntl_pkg::*;
  import kamet_ntl_model_pkg::*;
  import kamet_tb_pkg::*;

  localparam int NUM_CPORTS = `KAMET_NUM_CPORTS;
  localparam int DEFINE_PERIOD_PS = `KAMET_CORE_PERIOD_PS;
  localparam logic [7:0] OWN_DEVICE = 8'h2a;
  localparam logic [7:0] PEER_DEVICE = 8'h51;
  localparam int HK_PERIOD_PS = 10000;
  localparam real LANE_PERIOD_NS = 1.3717;
  localparam real WATCHDOG_NS = 400000.0;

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
  real core_period_ns = DEFINE_PERIOD_PS / 1000.0;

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

  // Core clock, at the build's period unless a plusarg overrides it
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = DEFINE_PERIOD_PS / 1000.0;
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
  // lane period of 1371.7 ps on a 1 ps grid. Clearing tx_clk_on stops the
  // clock low at the end of its period, and setting it again starts the
  // next period at once.
  bit tx_clk_on = 1'b1;
  bit tx_clk_held = 1'b0;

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
        if (!tx_clk_on) begin
          tx_clk_held = 1'b1;
          wait (tx_clk_on);
          tx_clk_held = 1'b0;
        end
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
  realtime request_time = 0.0;
  realtime reset_time = 0.0;
  string reset_name = "the power-up reset";

  always @(posedge clk_core) begin
    if (req_prev !== 1'b1 && utp_link_reset_req === 1'b1) begin
      u_peer.link_down();
      request_time = $realtime;
    end
    req_prev <= utp_link_reset_req;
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

  // Transmit lane words

  // Edges of tx_clk since rst_tx_n fell. The lanes may carry anything until
  // the third rising edge with rst_tx_n low and must be idle from that edge
  // on, so symbols launched at the first two edges are not judged.
  int tx_reset_edges = 0;
  bit tx_lanes_defined = 1'b0;
  realtime launch_time = 0.0;
  realtime previous_launch_time = 0.0;

  // Word phase of each lane, as the neighbour tracks it
  bit second_due[2] = '{default: 1'b0};
  logic [1:0] first_code[2];
  logic [15:0] first_data[2];
  realtime first_time[2];
  bit after_idle[2] = '{default: 1'b1};
  bit first_after_idle[2] = '{default: 1'b0};
  int tx_symbols_checked = 0;
  int tx_words_checked = 0;
  int cut_words = 0;
  int round_cuts = 0;

  always @(posedge tx_clk) begin
    tx_reset_edges = rst_tx_n === 1'b0 ? tx_reset_edges + 1 : 0;
    if (tx_reset_edges >= 3) begin
      tx_lanes_defined = 1'b1;
    end
    previous_launch_time = launch_time;
    launch_time = $realtime;
  end

  function automatic string symbol_text(logic [1:0] code, logic [15:0] data, realtime when);
    return $sformatf("code %02b data %04h at %0.1f ns", code, data, when);
  endfunction

  function automatic void judge_symbol(int lane, logic [1:0] code, logic [15:0] data);
    string lone;
    if (!tx_lanes_defined || tx_reset_edges == 1 || tx_reset_edges == 2) begin
      second_due[lane] = 1'b0;
      return;
    end
    tx_symbols_checked++;
    if ($isunknown({code, data})) begin
      report_error($sformatf("transmit lane %0d carries %02b %04h at %0.1f ns", lane, code, data,
                             launch_time));
      second_due[lane] = 1'b0;
      return;
    end
    if (tx_reset_edges >= 3 && code != CODE_IDLE) begin
      report_error($sformatf("transmit lane %0d carries %s while rst_tx_n is low", lane,
                             symbol_text(code, data, launch_time)));
    end

    // Check that a due second symbol carries 01
    if (second_due[lane]) begin
      second_due[lane] = 1'b0;
      if (code == CODE_DATA) begin
        tx_words_checked++;
        return;
      end
      cut_words++;
      round_cuts++;
      lone = "";
      if (first_after_idle[lane] && first_code[lane] == CODE_DATA) begin
        lone = ", or a second symbol after idle without its first";
      end
      report_error($sformatf("transmit lane %0d word cut: first symbol %s, then %s instead of a second symbol (01)%s; %s fell at %0.1f ns, utp_link_reset_req last rose at %0.1f ns",
                             lane, symbol_text(first_code[lane], first_data[lane], first_time[lane]),
                             symbol_text(code, data, launch_time), lone, reset_name, reset_time,
                             request_time));
    end

    // A data symbol after an idle or a second symbol opens a data word,
    // so a lone second symbol is caught at the symbol after it
    if (code == CODE_IDLE) begin
      after_idle[lane] = 1'b1;
      if (data != 0) begin
        report_error($sformatf("transmit lane %0d idle symbol carries data %04h at %0.1f ns", lane,
                               data, launch_time));
      end
      return;
    end
    second_due[lane] = 1'b1;
    first_after_idle[lane] = after_idle[lane];
    after_idle[lane] = 1'b0;
    first_code[lane] = code;
    first_data[lane] = data;
    first_time[lane] = launch_time;
  endfunction

  // Sample where the neighbour captures, half a period after the launch
  always @(negedge tx_clk) begin
    judge_symbol(0, tx0_ctrl, tx0_data);
    judge_symbol(1, tx1_ctrl, tx1_data);
  end

  // Receive egress segments

  // Payload words of each segment that the engine takes in the present step
  int watch_words = 1;
  int watch_open = 0;
  int core_cycle = 0;
  int ready_cycle = -1;
  int end_cycle[$];
  int end_cport[$];

  always @(posedge clk_core) begin
    core_cycle++;
    if (utp_rx_ready === 1'b1 && ready_cycle < 0) begin
      ready_cycle = core_cycle;
    end
    if (utp_rx_valid === 1'b1 && utp_rx_ready === 1'b1) begin
      watch_open++;
      if (watch_open == watch_words) begin
        end_cycle.push_back(core_cycle);
        end_cport.push_back(int'(utp_rx_cport));
        watch_open = 0;
      end
    end
  end

  function automatic void watch_segments(int words);
    watch_words = words;
    watch_open = 0;
    ready_cycle = -1;
    end_cycle.delete();
    end_cport.delete();
  endfunction

  // Helpers

  function automatic void phase(string text);
    $display("[%0.1f ns] %s: %s", $realtime, case_name, text);
  endfunction

  function automatic logic [4:0] peer_cport_of(int cport);
    return 5'((cport + 7) % MAX_CPORTS);
  endfunction

  // A link word is two symbol periods
  function automatic real link_word_cycles();
    return 2.0 * LANE_PERIOD_NS / core_period_ns;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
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

  task automatic connect_all();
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

  // Whole transmit words across link resets

  localparam int ENGINE_MESSAGE_WORDS = 96;
  localparam int PEER_MESSAGE_BYTES = 40;
  localparam int RESET_HOLD_PS = 30000;

  // Offer a 96-word message on every CPort, and let the peer send short
  // messages on a few, so that credit words go out between the segments
  function automatic void queue_round_traffic();
    for (int k = 0; k < NUM_CPORTS; k++) begin
      u_engine.send(new_message(k, 8 * ENGINE_MESSAGE_WORDS, 1'b1));
      if (k % 3 == 0) begin
        u_peer.send(new_message(k, PEER_MESSAGE_BYTES, 1'b0));
      end
    end
  endfunction

  // Time in ns that the transmit lanes need for one round of traffic
  function automatic int round_lane_ns();
    return $rtoi(NUM_CPORTS * (ENGINE_MESSAGE_WORDS + 6) * 2.0 * LANE_PERIOD_NS);
  endfunction

  // Stop tx_clk just after utp_link_reset_req rises, while the flush
  // request crosses into the transmit domain, then start it again
  task automatic stop_tx_clock();
    int stopped_ns;
    realtime rise_time;
    wait (utp_link_reset_req === 1'b1);
    rise_time = $realtime;
    #(random.range(0, 2000) * 1ps);
    tx_clk_on = 1'b0;
    wait (tx_clk_held);
    phase($sformatf("tx_clk stopped %0.1f ns after the request rose", $realtime - rise_time));
    stopped_ns = random.range(150, 500);
    #(stopped_ns * 1ns);
    if (utp_link_reset_req !== 1'b1) begin
      report_error("utp_link_reset_req is low while tx_clk is stopped in a link reset");
    end
    tx_clk_on = 1'b1;
    phase($sformatf("tx_clk started again after %0d ns", stopped_ns));
  endtask

  // Run one round of traffic that keeps both lanes busy, with a 30 ns reset
  // of one domain at a random point, the handshake and a new connect
  task automatic reset_round(int round, string domain, bit clock_stop);
    int handshakes;
    int lead_ns;
    queue_round_traffic();
    lead_ns = random.range(300, round_lane_ns() * 3 / 4);
    #(lead_ns * 1ns);
    #(random.range(0, 1400) * 1ps);
    handshakes = u_engine.handshakes;
    round_cuts = 0;
    reset_time = $realtime;
    reset_name = $sformatf("rst_%s_n", domain);
    phase($sformatf("round %0d: rst_%s_n low for 30 ns, %0d ns into the traffic", round, domain,
                    lead_ns));
    if (clock_stop) begin
      phase("tx_clk to be stopped in the link reset");
    end
    fork
      begin
        case (domain)
          "core": begin
            rst_core_n = 1'b0;
            model.core_reset();
            u_peer.link_down();
          end
          "rx0": begin
            model.open_window();
            rst_rx0_n = 1'b0;
          end
          "rx1": begin
            model.open_window();
            rst_rx1_n = 1'b0;
          end
          default: begin
            model.open_window();
            rst_tx_n = 1'b0;
          end
        endcase
        #(RESET_HOLD_PS * 1ps);
        rst_core_n = 1'b1;
        rst_rx0_n = 1'b1;
        rst_rx1_n = 1'b1;
        rst_tx_n = 1'b1;
      end
      begin
        if (clock_stop) begin
          stop_tx_clock();
        end
      end
    join
    wait_link_reset(handshakes);
    phase($sformatf("round %0d: link reset over, request rose at %0.1f ns, %0d cut words", round,
                    request_time, round_cuts));

    // Connect the CPorts again
    wait_peer_idle(40);
    if (domain == "core") begin
      check_register(ADDR_INFO);
      check_register(ADDR_STATUS);
      clear_status();
      wait_aligned();
      connect_all();
    end else begin
      check_register(ADDR_STATUS);
      clear_status();
      wait_aligned();
      reconnect_all();
    end
  endtask

  task automatic case_tx_word_whole();
    localparam int ROUNDS_PER_DOMAIN = 4;
    string domains[3] = '{"rx0", "rx1", "core"};
    int round;
    string cuts;

    // Leave room for every cut word to be listed
    error_limit = 200;
    bring_up();
    connect_all();
    round = 0;
    foreach (domains[d]) begin
      for (int i = 0; i < ROUNDS_PER_DOMAIN; i++) begin
        reset_round(round, domains[d], 1'b0);
        cuts = {cuts, $sformatf(" %0d", round_cuts)};
        round++;
      end
    end
    foreach (domains[d]) begin
      reset_round(round, domains[d], 1'b1);
      cuts = {cuts, $sformatf(" %0d", round_cuts)};
      round++;
    end

    // Reset the transmit domain itself, which may cut a word only inside
    // the window of undefined lane values
    for (int i = 0; i < 2; i++) begin
      reset_round(round, "tx", 1'b0);
      cuts = {cuts, $sformatf(" %0d", round_cuts)};
      round++;
    end

    // Check that traffic after the last recovery arrives whole
    phase("traffic after the last link reset");
    queue_round_traffic();
    drain(80000);
    check_cports(0, NUM_CPORTS - 1);
    phase($sformatf("cut words by round, both lanes counted:%s", cuts));
    phase($sformatf("%0d symbols judged on the two transmit lanes, %0d whole words and %0d cut words counted on each lane",
                    tx_symbols_checked, tx_words_checked, cut_words));
    if (tx_words_checked < 1000) begin
      report_error($sformatf("only %0d words judged on the transmit lanes", tx_words_checked));
    end
    $display("FIGURE cut_words %0d", cut_words);
  endtask

  // Receive segment rate

  localparam int RATE_CPORTS = 4;
  localparam int BACKLOG_SEGMENTS = 12;
  localparam int BACKLOG_WAIT_NS = 3000;
  localparam int STREAM_WARMUP_NS = 1500;
  localparam int STREAM_WINDOW_NS = 6000;

  // Shortfall of the delivered stream allowed against the link rate
  localparam real STREAM_TOLERANCE = 0.02;

  function automatic string cport_text(int first, int cports);
    if (cports == 1) begin
      return $sformatf("CPort %0d", first);
    end
    return $sformatf("CPorts %0d to %0d", first, first + cports - 1);
  endfunction

  // A backlog of committed segments, then utp_rx_ready held high. Each
  // segment must follow the one before within its own time on the link.
  task automatic backlog_step(int first, int cports, int bytes, int count);
    int words;
    int cycles;
    int slow;
    int worst;
    int worst_index;
    real bound;
    real mean;
    string trace;
    words = payload_words(bytes);
    bound = (words + 2) * link_word_cycles();
    phase($sformatf("%0d segments of %0d bytes to %s, utp_rx_ready low", count, bytes,
                    cport_text(first, cports)));
    u_engine.ready_percent = 0;
    core_cycles(4);
    for (int i = 0; i < count; i++) begin
      u_peer.send(new_message(first + i % cports, bytes, 1'b0));
    end
    #(BACKLOG_WAIT_NS * 1ns);
    if (!u_peer.idle()) begin
      report_error($sformatf("the peer still sends after %0d ns", BACKLOG_WAIT_NS));
    end

    // Take every segment with ready held high
    watch_segments(words);
    @(negedge clk_core);
    u_engine.ready_percent = 100;
    cycles = 0;
    while (end_cycle.size() < count && cycles < 8000) begin
      core_cycles(1);
      cycles++;
    end
    if (end_cycle.size() < count) begin
      report_error($sformatf("%0d of %0d segments delivered in %0d cycles", end_cycle.size(), count,
                             cycles));
      return;
    end

    // Judge each segment from the last word of the one before, the first
    // from the first cycle with ready high
    trace = "";
    slow = 0;
    worst = 0;
    for (int i = 0; i < count; i++) begin
      cycles = i == 0 ? end_cycle[0] - ready_cycle + 1 : end_cycle[i] - end_cycle[i - 1];
      if (i < BACKLOG_SEGMENTS) begin
        trace = {trace, $sformatf(" %0d", cycles)};
      end
      if (cycles > bound) begin
        slow++;
      end
      if (cycles > worst) begin
        worst = cycles;
        worst_index = i;
      end
    end
    mean = real'(end_cycle[count - 1] - end_cycle[0]) / (count - 1);
    if (count > BACKLOG_SEGMENTS) begin
      trace = {trace, " ..."};
    end
    phase($sformatf("cycles per segment:%s, at most %0d", trace, worst));
    phase($sformatf("%0d-byte segments: %0.1f cycles each after the first, %0.1f segments/us; the link: %0.2f cycles, %0.1f segments/us",
                    bytes, mean, 1000.0 / (mean * core_period_ns), bound, 1000.0 / (bound * core_period_ns)));
    $display("FIGURE segment_cycles_b%0d_cports%0d_n%0d %0.1f", bytes, cports, count, mean);
    if (slow != 0) begin
      report_error($sformatf("%0d of %0d %0d-byte segments took longer than the link's %0.2f cycles (%0d link words of %0.2f cycles), the longest %0d cycles (segment %0d, CPort %0d)",
                             slow, count, bytes, bound, words + 2, link_word_cycles(), worst,
                             worst_index, end_cport[worst_index]));
    end
    drain(20000);
  endtask

  // One-word segments from the peer as fast as its credit allows, with the
  // engine always ready
  task automatic stream_step(int first, int cports);
    int ends_before;
    int sent_before;
    int credit_before[MAX_CPORTS];
    int delivered;
    int sent;
    int segments;
    real link_rate;
    real rate;
    real sent_rate;
    link_rate = 1000.0 / (3 * 2.0 * LANE_PERIOD_NS);
    phase($sformatf("one-word segments back to back to %s, utp_rx_ready high",
                    cport_text(first, cports)));
    u_engine.ready_percent = 100;
    watch_segments(1);

    // Queue more than the warm-up and the window can carry
    segments = $rtoi(link_rate * (STREAM_WARMUP_NS + STREAM_WINDOW_NS) / 1000.0) + 100;
    for (int i = 0; i < segments; i++) begin
      u_peer.send(new_message(first + i % cports, 8, 1'b0));
    end
    #(STREAM_WARMUP_NS * 1ns);

    // Count segments and credit words over the window
    ends_before = end_cycle.size();
    sent_before = u_peer.segments_sent;
    for (int k = first; k < first + cports; k++) begin
      credit_before[k] = u_peer.credit_seen[k];
    end
    #(STREAM_WINDOW_NS * 1ns);
    delivered = end_cycle.size() - ends_before;
    sent = u_peer.segments_sent - sent_before;
    rate = 1000.0 * delivered / STREAM_WINDOW_NS;
    sent_rate = 1000.0 * sent / STREAM_WINDOW_NS;
    phase($sformatf("over %0d ns: %0d segments delivered, %0.1f segments/us (%0.1f cycles each); the peer sent %0.1f segments/us; the link carries %0.1f",
                    STREAM_WINDOW_NS, delivered, rate, 1000.0 / (rate * core_period_ns), sent_rate,
                    link_rate));
    $display("FIGURE stream_segments_per_us_cports%0d %0.1f", cports, rate);
    if (u_peer.outbox[first].size() == 0) begin
      report_error("the peer ran out of segments inside the window");
    end
    if (rate < link_rate * (1.0 - STREAM_TOLERANCE)) begin
      report_error($sformatf("one-word segments to %s delivered at %0.1f segments/us, below the link rate of %0.1f less %0.0f%% (%0.1f)",
                             cport_text(first, cports), rate, link_rate, 100.0 * STREAM_TOLERANCE,
                             link_rate * (1.0 - STREAM_TOLERANCE)));
    end
    for (int k = first; k < first + cports; k++) begin
      if (u_peer.credit_seen[k] == credit_before[k]) begin
        report_error($sformatf("no credit word from CPort %0d inside the window", k));
      end
    end
    drain(60000);
    check_cports(first, first + cports - 1);
  endtask

  task automatic case_rx_segment_rate();
    int sizes[3] = '{24, 64, 256};
    bring_up();
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    for (int k = 0; k < RATE_CPORTS; k++) begin
      connect(k, BUFFER_WORDS);
    end
    phase($sformatf("clk_core %0.3f ns, a link word is %0.2f cycles", core_period_ns, link_word_cycles()));
    backlog_step(0, RATE_CPORTS, 8, BACKLOG_SEGMENTS);
    backlog_step(2, 1, 8, BACKLOG_SEGMENTS);
    foreach (sizes[i]) begin
      backlog_step(0, RATE_CPORTS, sizes[i], BACKLOG_SEGMENTS);
    end

    // Fill one CPort's whole buffer, 128 one-word segments of 2 words each
    backlog_step(1, 1, 8, BUFFER_WORDS / segment_cost(8));
    stream_step(0, RATE_CPORTS);
    stream_step(3, 1);
  endtask

  // Receive valid gaps

  localparam int GAP_FULL_SEGMENTS = 48;
  localparam int GAP_SHORT_SEGMENTS = 200;

  // Segment boundaries left out while the stream starts
  localparam int GAP_WARMUP_SEGMENTS = 2;

  // Runs of utp_rx_valid low between segments, and inside them
  bit gap_watch = 1'b0;
  int gap_words = 1;
  int gap_open_words = 0;
  bit gap_between = 1'b0;
  int gap_run = 0;
  int gap_segments = 0;
  int gap_inner_cycles = 0;
  int gap_inner_runs = 0;
  int gap_lengths[$];

  always @(posedge clk_core) begin
    if (gap_watch) begin
      if (utp_rx_valid === 1'b1 && utp_rx_ready === 1'b1) begin

        // Close the run before this word
        if (gap_between && gap_segments > GAP_WARMUP_SEGMENTS) begin
          gap_lengths.push_back(gap_run);
        end else if (gap_open_words > 0 && gap_run > 0) begin
          gap_inner_cycles += gap_run;
          gap_inner_runs++;
        end
        gap_between = 1'b0;
        gap_run = 0;

        // Count the word into its segment
        gap_open_words++;
        if (gap_open_words == gap_words) begin
          gap_open_words = 0;
          gap_segments++;
          gap_between = 1'b1;
        end
      end else if (utp_rx_valid !== 1'b1 && (gap_between || gap_open_words > 0)) begin
        gap_run++;
      end
    end
  end

  function automatic void watch_gaps(int words);
    gap_watch = 1'b1;
    gap_words = words;
    gap_open_words = 0;
    gap_between = 1'b0;
    gap_run = 0;
    gap_segments = 0;
    gap_inner_cycles = 0;
    gap_inner_runs = 0;
    gap_lengths.delete();
  endfunction

  // Send segments back to back with utp_rx_ready high and report the gaps
  // in utp_rx_valid between them
  task automatic gap_step(string label, int first, int cports, int bytes, int count);
    int words;
    int cycles;
    int gaps;
    int longest;
    int total;
    real link_gap;
    real mean;
    real share;
    words = payload_words(bytes);
    link_gap = (words + 2) * link_word_cycles() - words;
    phase($sformatf("%0d segments of %0d bytes back to back to %s, utp_rx_ready high", count,
                    bytes, cport_text(first, cports)));
    watch_gaps(words);
    for (int i = 0; i < count; i++) begin
      u_peer.send(new_message(first + i % cports, bytes, 1'b0));
    end

    // Wait for every segment
    cycles = 0;
    while (gap_segments < count && cycles < 200 * count) begin
      core_cycles(1);
      cycles++;
    end
    gap_watch = 1'b0;
    if (gap_segments < count) begin
      report_error($sformatf("%0d of %0d segments delivered in %0d cycles", gap_segments, count,
                             cycles));
    end

    // Summarize the runs, zero-length ones counted as no gap
    gaps = 0;
    longest = 0;
    total = 0;
    foreach (gap_lengths[i]) begin
      if (gap_lengths[i] > 0) begin
        gaps++;
        total += gap_lengths[i];
      end
      if (gap_lengths[i] > longest) begin
        longest = gap_lengths[i];
      end
    end
    mean = gaps == 0 ? 0.0 : real'(total) / gaps;
    share = gap_lengths.size() == 0 ? 0.0 : 100.0 * gaps / gap_lengths.size();
    phase($sformatf("%0d boundaries measured: %0d gaps, at most %0d cycles, %0.1f on average; the link leaves %0.1f cycles between segments",
                    gap_lengths.size(), gaps, longest, mean, link_gap));
    phase($sformatf("utp_rx_valid low inside segments for %0d cycles in %0d runs", gap_inner_cycles,
                    gap_inner_runs));
    $display("FIGURE rx_gap_max_%s %0d", label, longest);
    $display("FIGURE rx_gap_mean_%s %0.1f", label, mean);
    $display("FIGURE rx_gap_percent_%s %0.1f", label, share);
    $display("FIGURE rx_gap_link_%s %0.1f", label, link_gap);
    $display("FIGURE rx_inner_low_cycles_%s %0d", label, gap_inner_cycles);
    drain(60000);
    check_cports(first, first + cports - 1);
  endtask

  task automatic case_rx_valid_gaps();
    bring_up();
    u_engine.ready_percent = 100;
    write_register(ADDR_DEVICE, 32'(OWN_DEVICE));
    for (int k = 0; k < RATE_CPORTS; k++) begin
      connect(k, BUFFER_WORDS);
    end
    phase($sformatf("clk_core %0.3f ns, a link word is %0.2f cycles", core_period_ns, link_word_cycles()));
    gap_step("b256_cports1", 0, 1, 256, GAP_FULL_SEGMENTS);
    gap_step("b256_cports4", 0, RATE_CPORTS, 256, GAP_FULL_SEGMENTS);
    gap_step("b8_cports1", 2, 1, 8, GAP_SHORT_SEGMENTS);
  endtask

  // Run the case named by the plusargs
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tx_word_whole";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = DEFINE_PERIOD_PS / 1000.0;
    end
    random = new(seed * 3 + 17);
    model = new(NUM_CPORTS);
    $display("case %s seed %0d, clk_core %0.3f ns, %0d CPorts", case_name, seed, core_period_ns,
             NUM_CPORTS);
    case (case_name)
      "tx_word_whole": case_tx_word_whole();
      "rx_segment_rate": case_rx_segment_rate();
      "rx_valid_gaps": case_rx_valid_gaps();
      default: report_error($sformatf("no case named %s", case_name));
    endcase
    $display("%0d segments out, %0d segments in, %0d register accesses", model.tx_segments,
             model.rx_segments, u_regs.accesses);
    $display("finish at %0.1f ns", $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in case %s", error_count, case_name);
      $error("%0d bench errors", error_count);
    end
    $finish;
  end

endmodule
