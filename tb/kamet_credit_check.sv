// Credit return checker

`timescale 1ns/1ps

module kamet_credit_check #(
  parameter int NUM_CPORTS = 20
) (
  input logic        clk_core,
  input logic        utp_rx_valid,
  input logic        utp_rx_ready,
  input logic [4:0]  utp_rx_cport,
  input logic        utp_link_reset_req,
  input int          segments_delivered,
  input logic        tx_fclk0,
  input logic [15:0] tx0_data,
  input logic [1:0]  tx0_ctrl,
  input logic        tx_fclk1,
  input logic [15:0] tx1_data,
  input logic [1:0]  tx1_ctrl
);

  import kamet_ntl_pkg::*;
  import kamet_tb_pkg::*;

  // Place a credit word's entry into the launch buffers from the pins. The
  // write pointer passes two synchronizer stages and one register on tx_clk,
  // and the launch flops take the word at the next edge. A word that finds
  // the lanes idle therefore entered at a core edge from the fourth up to
  // the third tx_clk rising edge before its first symbol, and counting to
  // the last core edge in that span gives the exact count or one more.
  localparam int LAUNCH_EDGES = 3;
  localparam int HISTORY = 32;

  typedef struct {
    int     cport;
    int     cost;
    longint read_edge;
    bit     contended;
  } credit_return_t;

  typedef struct {
    logic [1:0]  code;
    logic [31:0] half;
    longint      rise;
  } lane_half_t;

  int limit = 8;

  // Results of the run
  int returns_matched = 0;
  int uncontended_returns = 0;
  int uncontended_worst = 0;
  int uncontended_lane_worst[2] = '{default: 0};
  int contended_returns = 0;
  int contended_worst = 0;
  int merged_returns = 0;
  int unmatched_words = 0;
  int discarded_returns = 0;
  int last_cycles = 0;
  int last_earliest = 0;
  bit cport_judged[MAX_CPORTS] = '{default: 1'b0};

  initial begin
    if ($value$plusargs("credit_return_limit=%d", limit)) begin
      $display("credit return limit set to %0d clk_core cycles", limit);
    end
  end

  // Take the time through a real variable. Verilator rounds $realtime to
  // whole ns when the cast to an integer is in the same expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Core edges
  longint core_time[HISTORY];
  longint core_last = -1;

  function automatic longint core_edge_at_or_before(longint time_ps);
    for (longint index = core_last; index >= 0 && index > core_last - HISTORY; index--) begin
      if (core_time[index % HISTORY] <= time_ps) begin
        return index;
      end
    end
    return core_last - HISTORY + 1;
  endfunction

  function automatic longint core_edge_at_or_after(longint time_ps);
    longint first;
    first = core_last - HISTORY + 1 < 0 ? 0 : core_last - HISTORY + 1;
    for (longint index = first; index <= core_last; index++) begin
      if (core_time[index % HISTORY] >= time_ps) begin
        return index;
      end
    end
    return core_last;
  endfunction

  // Lane state
  longint rise_time[2][HISTORY];
  longint rise_last[2] = '{default: -1};
  bit second_due[2] = '{default: 1'b0};
  logic [1:0] first_code[2];
  logic [15:0] first_data[2];
  longint first_rise[2];
  lane_half_t lane_halves[2][$];

  // Returns whose credit word has not left yet, oldest first
  credit_return_t pending[$];
  longint segment_ends[$];
  int segment_words = 0;
  int segment_cport = 0;
  int delivered_seen = 0;

  function automatic void forget();
    discarded_returns += pending.size();
    pending.delete();
  endfunction

  // Record a freeing read. Credit owed to another CPort at the same time
  // makes both returns contended.
  function automatic void add_return(longint end_ps);
    credit_return_t entry;
    entry.cport = segment_cport;
    entry.cost = segment_words + 1;
    entry.read_edge = core_edge_at_or_before(end_ps);
    entry.contended = 1'b0;
    segment_words = 0;
    foreach (pending[i]) begin
      if (pending[i].cport != entry.cport) begin
        pending[i].contended = 1'b1;
        entry.contended = 1'b1;
      end
    end
    pending.push_back(entry);
  endfunction

  // The engine counts a segment once it has taken the segment's last word
  always @(segments_delivered) begin
    if (segments_delivered > delivered_seen) begin
      segment_ends.push_back(now_ps());
    end
    delivered_seen = segments_delivered;
  end

  // A segment end is taken up at the next edge, once the word count of
  // its edge is complete whatever order the processes of that edge ran in.
  always @(posedge clk_core) begin
    longint now;
    now = now_ps();
    core_last++;
    core_time[core_last % HISTORY] = now;

    // Drop what a link reset or a disconnect discards
    if (utp_link_reset_req === 1'b1) begin
      forget();
      segment_ends.delete();
      segment_words = 0;
      lane_halves[0].delete();
      lane_halves[1].delete();
    end
    if (model != null) begin
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (!model.connected[pending[i].cport] || model.closing[pending[i].cport]) begin
          discarded_returns++;
          pending.delete(i);
        end
      end
    end

    // Turn segment ends of earlier edges into returns
    while (segment_ends.size() != 0 && segment_ends[0] < now) begin
      add_return(segment_ends.pop_front());
    end

    // Count the words of the segment on the interface
    if (utp_rx_valid === 1'b1 && utp_rx_ready === 1'b1) begin
      segment_words++;
      segment_cport = int'(utp_rx_cport);
    end
  end

  function automatic void lane_rise(int lane);
    rise_last[lane]++;
    rise_time[lane][rise_last[lane] % HISTORY] = now_ps();
  endfunction

  // Take a symbol where the neighbour samples it. A flush in mid-word
  // leaves idle, which abandons the open word.
  function automatic void lane_sample(int lane, logic [1:0] ctrl, logic [15:0] data);
    lane_half_t half;
    if (second_due[lane] && ctrl === CODE_DATA) begin
      second_due[lane] = 1'b0;
      half.code = first_code[lane];
      half.half = {data, first_data[lane]};
      half.rise = first_rise[lane];
      lane_halves[lane].push_back(half);
      pair_halves();
      return;
    end
    second_due[lane] = 1'b0;
    if (ctrl === CODE_DATA || ctrl === CODE_START || ctrl === CODE_CREDIT) begin
      second_due[lane] = 1'b1;
      first_code[lane] = ctrl;
      first_data[lane] = data;
      first_rise[lane] = rise_last[lane];
    end
  endfunction

  // Join the halves of each word, which leave on both lanes together
  function automatic void pair_halves();
    lane_half_t low;
    lane_half_t high;
    while (lane_halves[0].size() != 0 && lane_halves[1].size() != 0) begin
      low = lane_halves[0].pop_front();
      high = lane_halves[1].pop_front();
      if (low.code == high.code) begin
        word_left({high.half, low.half}, low.code, low.rise, high.rise);
      end
    end
  endfunction

  // Match a credit word to the oldest returns of its CPort that its count
  // covers. Every other word on the lanes contends with every return that
  // is still owed.
  function automatic void word_left(logic [63:0] word, logic [1:0] code, longint rise0, longint rise1);
    credit_return_t kept[$];
    credit_return_t oldest;
    int cport;
    int count;
    int covered;
    int carried;
    bit contended;
    bit full;
    int cycles;
    int earliest;
    int lane_cycles[2];
    if (code != CODE_CREDIT || rise0 <= LAUNCH_EDGES || rise1 <= LAUNCH_EDGES) begin
      foreach (pending[i]) begin
        pending[i].contended = 1'b1;
      end
      return;
    end
    cport = int'(word[28:24]);
    count = int'(word[40:32]);
    covered = 0;
    carried = 0;
    contended = 1'b0;
    full = 1'b0;
    foreach (pending[i]) begin
      if (pending[i].cport == cport && !full && covered + pending[i].cost <= count) begin
        covered += pending[i].cost;
        if (carried == 0) begin
          oldest = pending[i];
        end
        carried++;
        contended |= pending[i].contended;
      end else begin
        full |= pending[i].cport == cport;
        pending[i].contended = 1'b1;
        kept.push_back(pending[i]);
      end
    end
    pending = kept;
    if (carried == 0) begin
      unmatched_words++;
      return;
    end

    // Count to the last core edge that can have written the word, per lane
    cycles = 0;
    earliest = 1 << 30;
    for (int lane = 0; lane < 2; lane++) begin
      longint rise;
      longint latest_edge;
      longint earliest_edge;
      rise = lane == 0 ? rise0 : rise1;
      latest_edge = core_edge_at_or_before(rise_time[lane][(rise - LAUNCH_EDGES) % HISTORY]);
      earliest_edge = core_edge_at_or_after(rise_time[lane][(rise - LAUNCH_EDGES - 1) % HISTORY]);
      lane_cycles[lane] = int'(latest_edge - oldest.read_edge);
      if (lane_cycles[lane] > cycles) begin
        cycles = lane_cycles[lane];
      end
      if (int'(earliest_edge - oldest.read_edge) < earliest) begin
        earliest = int'(earliest_edge - oldest.read_edge);
      end
    end
    returns_matched++;
    merged_returns += carried - 1;
    last_cycles = cycles;
    last_earliest = earliest;

    // Judge the uncontended returns
    if (contended) begin
      contended_returns++;
      contended_worst = cycles > contended_worst ? cycles : contended_worst;
      return;
    end
    uncontended_returns++;
    uncontended_worst = cycles > uncontended_worst ? cycles : uncontended_worst;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_cycles[lane] > uncontended_lane_worst[lane]) begin
        uncontended_lane_worst[lane] = lane_cycles[lane];
      end
    end
    cport_judged[cport] = 1'b1;
    if (cycles > limit) begin
      report_error($sformatf("credit return of CPort %0d took %0d clk_core cycles without contention, limit %0d",
                             cport, cycles, limit));
    end
  endfunction

  always @(posedge tx_fclk0) begin
    lane_rise(0);
  end

  always @(posedge tx_fclk1) begin
    lane_rise(1);
  end

  always @(negedge tx_fclk0) begin
    lane_sample(0, tx0_ctrl, tx0_data);
  end

  always @(negedge tx_fclk1) begin
    lane_sample(1, tx1_ctrl, tx1_data);
  end

  function automatic int cports_judged();
    int total;
    total = 0;
    foreach (cport_judged[k]) begin
      total += cport_judged[k];
    end
    return total;
  endfunction

endmodule
