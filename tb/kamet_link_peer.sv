// Link peer model

`timescale 1ns/1ps

module kamet_link_peer #(
  parameter int NUM_CPORTS = 20
) (
  output logic        rx_fclk0,
  output logic        rx_fclk1,
  output logic [15:0] rx0_data,
  output logic [1:0]  rx0_ctrl,
  output logic [15:0] rx1_data,
  output logic [1:0]  rx1_ctrl,
  input  logic        tx_fclk0,
  input  logic        tx_fclk1,
  input  logic [15:0] tx0_data,
  input  logic [1:0]  tx0_ctrl,
  input  logic [15:0] tx1_data,
  input  logic [1:0]  tx1_ctrl
);

  import kamet_ntl_pkg::*;
  import kamet_tb_pkg::*;

  localparam int HALF_PERIOD_PS = 686;

  // Leave the transmit lanes unjudged until the reset held from time zero
  // has acted
  localparam real SETTLE_NS = 10.0;

  // Lane clock phases, drawn from the seed
  int start_ps = 0;
  int skew_ps = 0;
  kamet_random phase_random;

  // Send side
  bit active[MAX_CPORTS] = '{default: 1'b0};
  utp_message outbox[MAX_CPORTS][$];
  link_segment injections[$];
  logic [67:0] raw_words[$];
  int owed[MAX_CPORTS] = '{default: 0};
  bit credit_hold[MAX_CPORTS] = '{default: 1'b0};
  int credit_chunk = BUFFER_WORDS;
  link_segment sending;
  int sending_index = 0;
  int next_cport = 0;
  int next_credit_cport = 0;
  logic [63:0] word_out = '0;
  logic [1:0] code_out = '0;
  bit second_half = 1'b0;

  // Lane that loses the second symbol of the next credit word (idle in its
  // place, so the capture unit sees no overflow), or -1 for none
  int slip_lane = -1;
  int slips = 0;

  // Symbol that a lane loses on the next word of a chosen type. Bit 0 of
  // loss_lanes picks lane 0 and bit 1 lane 1, and 0 means none. For data
  // words, loss_index gives the word's place in its segment (1 is the
  // transport header). The idle symbol put in its place sets no overflow
  // flag, and the knob clears once the loss is made.
  int loss_lanes = 0;
  bit loss_second = 1'b0;
  logic [1:0] loss_code = CODE_CREDIT;
  int loss_index = 0;
  int losses = 0;
  bit losing = 1'b0;
  int word_index = -1;
  logic [1:0] lost_code = '0;
  logic [63:0] lost_word = '0;
  bit follow_loss = 1'b0;
  logic [1:0] after_loss_code = '0;
  logic [63:0] after_loss_word = '0;
  logic [17:0] lane_queue[2][$];
  int lane_delay[2] = '{default: 0};
  int lane_lag[2] = '{default: 0};
  int lane_skew[2] = '{default: 0};
  bit lane_garbage[2] = '{default: 1'b0};
  bit lane_stopped[2] = '{default: 1'b0};
  bit lane_idle_before[2] = '{default: 1'b0};
  int segments_sent = 0;
  int credit_words_sent = 0;
  int busy_run = 0;
  int longest_busy_run = 0;

  // Receive side
  logic [17:0] lane_in[2][$];
  realtime lane_time[2][$];
  bit word_open = 1'b0;
  logic [1:0] word_type = '0;
  logic [15:0] first_symbol[2] = '{default: '0};
  realtime word_time = 0.0;
  link_segment receiving;
  int receiving_words = 0;
  int receiving_epoch = 0;
  bit receiving_in_window = 1'b0;
  int segments_received = 0;
  int credit_words_received = 0;
  int framing_errors = 0;
  bit record_order = 1'b0;
  int order[$];
  realtime credit_time[MAX_CPORTS] = '{default: 0.0};
  int credit_seen[MAX_CPORTS] = '{default: 0};

  // Lane occupancy. Mode 1 counts while every CPort is backlogged and mode 2
  // counts every cycle.
  int measure_mode = 0;
  int window_slots = 0;
  int busy_slots = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase_random = new(seed * 7 + 3);
    start_ps = phase_random.range(100, 1300);
    skew_ps = phase_random.range(20, 160);
    if (phase_random.chance(50)) begin
      skew_ps = -skew_ps;
    end
  end

  // Connection control

  function automatic void activate(int cport);
    active[cport] = 1'b1;
    owed[cport] = 0;
    credit_hold[cport] = 1'b0;
  endfunction

  // Stop at a link reset. The peer drops what it had planned and cuts its
  // segment at the next word boundary.
  function automatic void link_down();
    for (int k = 0; k < MAX_CPORTS; k++) begin
      active[k] = 1'b0;
      outbox[k].delete();
      owed[k] = 0;
    end
    injections.delete();
    sending = null;
  endfunction

  function automatic void send(utp_message message);
    outbox[message.cport].push_back(message);
  endfunction

  function automatic void inject(link_segment segment);
    injections.push_back(segment);
  endfunction

  function automatic void send_raw(logic [1:0] code, logic [63:0] word);
    raw_words.push_back({code, code, word});
  endfunction

  // A raw word whose first symbols carry different codes on the two lanes
  function automatic void send_split(logic [1:0] code0, logic [1:0] code1, logic [63:0] word);
    raw_words.push_back({code1, code0, word});
  endfunction

  function automatic bit idle();
    if (sending != null || injections.size() != 0 || raw_words.size() != 0 || second_half) begin
      return 1'b0;
    end
    for (int k = 0; k < MAX_CPORTS; k++) begin
      if (outbox[k].size() != 0 || (owed[k] != 0 && active[k] && !credit_hold[k])) begin
        return 1'b0;
      end
    end
    return lane_queue[0].size() <= 1 + lane_skew[0] && lane_queue[1].size() <= 1 + lane_skew[1];
  endfunction

  // Hold one lane a fixed number of symbols behind the other. Call it while
  // the peer is idle, so that only idle symbols are added or taken away.
  function automatic void skew_lane(int lane, int symbols);
    while (lane_skew[lane] < symbols) begin
      lane_queue[lane].push_front({CODE_IDLE, 16'h0});
      lane_skew[lane]++;
    end
    while (lane_skew[lane] > symbols) begin
      if (lane_queue[lane].size() == 0 || lane_queue[lane][0][17:16] != CODE_IDLE) begin
        report_error($sformatf("peer: lane %0d skew taken away while it carries a word", lane));
        break;
      end
      void'(lane_queue[lane].pop_front());
      lane_skew[lane]--;
    end
  endfunction

  function automatic int owed_total();
    int total;
    total = 0;
    for (int k = 0; k < NUM_CPORTS; k++) begin
      total += owed[k];
    end
    return total;
  endfunction

  // Build the next segment of a message
  function automatic link_segment message_segment(int cport);
    utp_message message;
    link_segment segment;
    int words;
    message = outbox[cport][0];
    words = message.word_count() - message.next;
    if (words > SEGMENT_WORDS) begin
      words = SEGMENT_WORDS;
    end
    segment = new();
    segment.dst_device = model.device;
    segment.src_device = model.peer_device[cport];
    segment.dst_cport = 5'(cport);
    segment.src_cport = model.peer_cport[cport];
    segment.traffic_class = model.traffic_class[cport];
    segment.end_of_message = message.next + words == message.word_count();
    segment.bytes = segment.end_of_message ? message.bytes - 8 * message.next : 8 * words;
    for (int i = 0; i < words; i++) begin
      segment.payload.push_back(message.words[message.next + i]);
    end
    segment.sent_words = segment.total_words();
    return segment;
  endfunction

  function automatic bit start_segment();
    link_segment segment;
    bit charged;
    int cport;
    if (injections.size() != 0) begin
      sending = injections.pop_front();
      void'(model.peer_segment(sending, charged));
      sending.charged = charged;
      sending_index = 0;
      return 1'b1;
    end
    for (int i = 0; i < NUM_CPORTS; i++) begin
      cport = (next_cport + i) % NUM_CPORTS;
      if (!active[cport] || outbox[cport].size() == 0) begin
        continue;
      end
      segment = message_segment(cport);
      if (model.peer_tx_credit[cport] < segment.cost()) begin
        continue;
      end
      if (!model.peer_segment(segment, charged)) begin
        report_error($sformatf("peer: the block would drop %s", segment.describe()));
      end
      segment.charged = charged;
      outbox[cport][0].next += segment.payload.size();
      if (outbox[cport][0].finished()) begin
        void'(outbox[cport].pop_front());
      end
      next_cport = (cport + 1) % NUM_CPORTS;
      sending = segment;
      sending_index = 0;
      segments_sent++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit credit_ready(output logic [63:0] word);
    int cport;
    int words;
    for (int i = 0; i < NUM_CPORTS; i++) begin
      cport = (next_credit_cport + i) % NUM_CPORTS;
      if (!active[cport] || owed[cport] == 0 || credit_hold[cport]) begin
        continue;
      end
      words = owed[cport] < credit_chunk ? owed[cport] : credit_chunk;
      owed[cport] -= words;
      model.peer_credit_sent(cport, words);
      word = credit_word(model.device, model.peer_device[cport], 5'(cport),
                         model.peer_cport[cport], 9'(words));
      next_credit_cport = (cport + 1) % NUM_CPORTS;
      credit_words_sent++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Choose the next word. Raw words go between segments and ahead of credit
  // words, and credit words ahead of segment words.
  function automatic bit next_word(output logic [1:0] code[2], output logic [63:0] word);
    logic [67:0] raw;
    word_index = -1;
    if (sending != null && sending_index >= sending.sent_words) begin
      sending = null;
    end
    if (sending == null && raw_words.size() != 0) begin
      raw = raw_words.pop_front();
      code[0] = raw[65:64];
      code[1] = raw[67:66];
      word = raw[63:0];
      return 1'b1;
    end
    if (credit_ready(word)) begin
      code = '{CODE_CREDIT, CODE_CREDIT};
      return 1'b1;
    end
    if (sending == null && !start_segment()) begin
      return 1'b0;
    end
    code[0] = sending_index == 0 ? CODE_START : CODE_DATA;
    code[1] = code[0];
    word = sending.link_word(sending_index);
    word_index = sending_index;
    sending_index++;
    return 1'b1;
  endfunction

  // Put idle symbols in place of the symbols just queued on the chosen lanes
  function automatic void lose_symbols();
    for (int lane = 0; lane < 2; lane++) begin
      if (loss_lanes[lane]) begin
        lane_queue[lane][$] = {CODE_IDLE, 16'h0};
      end
    end
    loss_lanes = 0;
    losing = 1'b0;
    losses++;
  endfunction

  // One symbol slot for both lanes
  function automatic void make_slot();
    logic [1:0] code[2];
    logic [63:0] word;
    if (second_half) begin
      lane_queue[0].push_back({CODE_DATA, word_out[31:16]});
      lane_queue[1].push_back({CODE_DATA, word_out[63:48]});
      second_half = 1'b0;
      if (slip_lane >= 0 && code_out == CODE_CREDIT) begin
        lane_queue[slip_lane][$] = {CODE_IDLE, 16'h0};
        slip_lane = -1;
        slips++;
      end
      if (losing) begin
        lose_symbols();
      end
    end else if (next_word(code, word)) begin
      word_out = word;
      code_out = code[1];
      second_half = 1'b1;
      lane_queue[0].push_back({code[0], word[15:0]});
      lane_queue[1].push_back({code[1], word[47:32]});

      // Note the word after a loss, which a lost second symbol can borrow from
      if (follow_loss) begin
        after_loss_code = code[1];
        after_loss_word = word;
        follow_loss = 1'b0;
      end

      // Pick the word that loses a symbol
      if (loss_lanes != 0 && code[1] == loss_code &&
          (loss_code != CODE_DATA || word_index == loss_index)) begin
        lost_code = code[1];
        lost_word = word;
        follow_loss = 1'b1;
        losing = 1'b1;
        if (!loss_second) begin
          lose_symbols();
        end
      end
    end else begin
      lane_queue[0].push_back({CODE_IDLE, 16'h0});
      lane_queue[1].push_back({CODE_IDLE, 16'h0});
      if (follow_loss) begin
        after_loss_code = CODE_IDLE;
        after_loss_word = '0;
        follow_loss = 1'b0;
      end
      busy_run = 0;
      return;
    end
    busy_run++;
    if (busy_run > longest_busy_run) begin
      longest_busy_run = busy_run;
    end
  endfunction

  // Take the lane's next symbol. A requested delay holds a start symbol that
  // follows idle back by idle symbols, and later idle symbols are skipped to
  // catch up, so the two lanes stay in step word by word.
  function automatic logic [17:0] lane_symbol(int lane);
    logic [17:0] symbol;
    if (lane_queue[lane].size() == 0) begin
      return {CODE_IDLE, 16'h0};
    end
    symbol = lane_queue[lane][0];
    if (lane_delay[lane] > 0 && symbol[17:16] == CODE_START && lane_idle_before[lane]) begin
      lane_delay[lane]--;
      lane_lag[lane]++;
      return {CODE_IDLE, 16'h0};
    end
    void'(lane_queue[lane].pop_front());
    if (lane_lag[lane] > 0 && symbol[17:16] == CODE_IDLE && lane_queue[lane].size() != 0) begin
      lane_lag[lane]--;
      symbol = lane_queue[lane].pop_front();
    end
    lane_idle_before[lane] = symbol[17:16] == CODE_IDLE;
    if (lane_garbage[lane]) begin
      symbol = 18'(phase_random.next());
    end
    return symbol;
  endfunction

  function automatic void drive_lane(int lane);
    logic [17:0] symbol;
    symbol = lane_symbol(lane);
    if (lane == 0) begin
      rx0_ctrl = symbol[17:16];
      rx0_data = symbol[15:0];
    end else begin
      rx1_ctrl = symbol[17:16];
      rx1_data = symbol[15:0];
    end
  endfunction

  function automatic void lane_clock(int lane, logic level);
    if (lane == 0) begin
      rx_fclk0 = level;
    end else begin
      rx_fclk1 = level;
    end
  endfunction

  // Move a lane's clock, and its data on the falling edge. A stopped lane
  // keeps its clock and pins, and its symbols are thrown away so that it
  // restarts in step with the other lane.
  function automatic void lane_edge(int lane, logic level);
    if (lane_stopped[lane]) begin
      if (!level) begin
        void'(lane_symbol(lane));
      end
      return;
    end
    lane_clock(lane, level);
    if (!level) begin
      drive_lane(lane);
    end
  endfunction

  // Lane clocks and data. Data changes on the falling edge, half a period
  // away from the rising edge that samples it.
  initial begin
    int early;
    int late;
    int offset;
    rx_fclk0 = 1'b0;
    rx_fclk1 = 1'b0;
    rx0_ctrl = CODE_IDLE;
    rx0_data = '0;
    rx1_ctrl = CODE_IDLE;
    rx1_data = '0;
    #1ps;
    early = skew_ps >= 0 ? 0 : 1;
    late = 1 - early;
    offset = skew_ps >= 0 ? skew_ps : -skew_ps;
    #(start_ps * 1ps);
    forever begin
      lane_edge(early, 1'b1);
      #(offset * 1ps);
      lane_edge(late, 1'b1);
      #((HALF_PERIOD_PS - offset) * 1ps);
      make_slot();
      lane_edge(early, 1'b0);
      #(offset * 1ps);
      lane_edge(late, 1'b0);
      #((HALF_PERIOD_PS - offset) * 1ps);
    end
  end

  // Receive side

  function automatic void receive_word(logic [1:0] code, logic [63:0] word);
    int cport;
    if (code == CODE_CREDIT) begin
      cport = int'(word[28:24]);
      credit_words_received++;
      if (cport < MAX_CPORTS) begin
        credit_time[cport] = word_time;
        credit_seen[cport]++;
      end
      model.block_credit(word);
      return;
    end
    if (code == CODE_START) begin
      if (receiving != null && !model.link_window && !receiving_in_window &&
          receiving_epoch == model.link_resets) begin
        report_error($sformatf("link: %s cut short after %0d words", receiving.describe(),
                               receiving_words));
      end
      receiving = new();
      receiving.dst_device = word[7:0];
      receiving.src_device = word[15:8];
      receiving.dst_cport = word[20:16];
      receiving.src_cport = word[28:24];
      receiving.traffic_class = word[32];
      receiving_words = 1;
      receiving_epoch = model.link_resets;
      receiving_in_window = model.link_window;
      if (word[23:21] != 0 || word[31:29] != 0 || word[63:33] != 0) begin
        report_error($sformatf("link: network header %016h has bits set outside its fields",
                               word));
      end
      return;
    end
    if (receiving == null) begin
      if (!model.link_window) begin
        report_error($sformatf("link: data word %016h outside a segment", word));
      end
      return;
    end
    if (receiving_words == 1) begin
      receiving.bytes = int'(word[8:0]);
      receiving.end_of_message = word[16];
      receiving_words = 2;
      if (word[15:9] != 0 || word[63:17] != 0 || receiving.bytes < 1 ||
          receiving.bytes > BUFFER_WORDS) begin
        report_error($sformatf("link: bad transport header %016h", word));
        receiving = null;
        return;
      end
      model.peer_charge(int'(receiving.src_cport), receiving.cost());
      return;
    end
    receiving.payload.push_back(word);
    receiving_words++;
    if (receiving.payload.size() == payload_words(receiving.bytes)) begin
      cport = int'(receiving.src_cport);
      model.peer_received(receiving);
      segments_received++;
      if (record_order) begin
        order.push_back(cport);
      end
      if (cport < MAX_CPORTS && active[cport] && !model.link_window) begin
        owed[cport] += receiving.cost();
      end
      receiving = null;
    end
  endfunction

  // Join the two lanes' symbols of one cycle and build words
  function automatic void receive_pair(logic [17:0] symbol0, logic [17:0] symbol1, realtime when);
    logic [1:0] code;
    code = symbol0[17:16];
    if ($isunknown({symbol0, symbol1})) begin
      if (!model.link_window) begin
        report_error("transmit lanes carry unknown values");
      end
      word_open = 1'b0;
      return;
    end
    if (measure_mode == 2 || (measure_mode == 1 && model.all_backlogged())) begin
      window_slots++;
      if (code != CODE_IDLE) begin
        busy_slots++;
      end
    end
    if (symbol1[17:16] != code) begin
      framing_errors++;
      report_error($sformatf("transmit lanes carry codes %0d and %0d in one cycle", code,
                             symbol1[17:16]));
      word_open = 1'b0;
      return;
    end
    if (word_open) begin
      if (code == CODE_DATA) begin
        word_open = 1'b0;
        receive_word(word_type, {symbol1[15:0], first_symbol[1], symbol0[15:0], first_symbol[0]});
        return;
      end
      if (!model.link_window) begin
        framing_errors++;
        report_error($sformatf("transmit lanes carry code %0d inside a word", code));
      end
      word_open = 1'b0;
    end
    if (code == CODE_IDLE) begin
      if (symbol0[15:0] != 0 || symbol1[15:0] != 0) begin
        report_error("transmit lanes carry data in an idle symbol");
      end
      return;
    end
    word_open = 1'b1;
    word_type = code;
    word_time = when;
    first_symbol[0] = symbol0[15:0];
    first_symbol[1] = symbol1[15:0];
  endfunction

  function automatic void match_lanes();
    realtime time0;
    realtime time1;
    while (lane_in[0].size() != 0 && lane_in[1].size() != 0) begin
      time0 = lane_time[0].pop_front();
      time1 = lane_time[1].pop_front();
      if (time0 - time1 > 0.3 || time1 - time0 > 0.3) begin
        report_error("forwarded clocks of the two transmit lanes fall apart");
      end
      receive_pair(lane_in[0].pop_front(), lane_in[1].pop_front(), time0);
    end
  endfunction

  // Sample on the falling edge of each forwarded clock
  always @(negedge tx_fclk0) begin
    if (model != null && $realtime > SETTLE_NS) begin
      lane_in[0].push_back({tx0_ctrl, tx0_data});
      lane_time[0].push_back($realtime);
      match_lanes();
    end
  end

  always @(negedge tx_fclk1) begin
    if (model != null && $realtime > SETTLE_NS) begin
      lane_in[1].push_back({tx1_ctrl, tx1_data});
      lane_time[1].push_back($realtime);
      match_lanes();
    end
  end

endmodule
