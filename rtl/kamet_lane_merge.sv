// Receive lane merge

module kamet_lane_merge #(
  parameter int CORE_PERIOD_PS = 847
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_clear,
  input  logic        link_hold,

  input  logic        capture0_valid,
  input  logic [15:0] capture0_data,
  input  logic [1:0]  capture0_ctrl,
  input  logic        capture0_mark,
  input  logic        capture0_overflow,
  output logic        capture0_pop,
  input  logic        capture1_valid,
  input  logic [15:0] capture1_data,
  input  logic [1:0]  capture1_ctrl,
  input  logic        capture1_mark,
  input  logic        capture1_overflow,
  output logic        capture1_pop,

  output logic        word_valid,
  output logic [1:0]  word_type,
  output logic [63:0] word_data,
  output logic        resync,
  output logic        lanes_aligned
);

  localparam logic [1:0] CODE_DATA = 2'b01;

  // Derive the restart gap from the core period, in tenths of a ps
  function automatic int restart_gap(int period_ps);
    int period;
    int skew_cycles;
    int idle_cycles;
    period      = 10 * period_ps;
    skew_cycles = (4 * 13717 + period - 1) / period + 2;
    idle_cycles = 9 * 13717 / period + 1;
    return (skew_cycles > idle_cycles + 1) ? skew_cycles : idle_cycles + 1;
  endfunction

  // Both buffers must read empty this long before the lanes restart. The
  // gap must cover the lane skew of 4 symbols and the spread of the two
  // buffers' read latencies (2 cycles), and all but its first cycle must
  // outlast 9 lane symbol periods of 1371.7 ps, so that each lane saw at
  // least 8 idles and both restart symbols are marked. The second bound is
  // the larger one: 16 cycles at 847 ps and 18 at 769 ps.
  localparam int GAP_CYCLES = restart_gap(CORE_PERIOD_PS);
  localparam int GAP_BITS   = $clog2(GAP_CYCLES);

  logic                aligned;
  logic                gap_seen;
  logic [GAP_BITS-1:0] gap_count;
  logic                second_pair;
  logic                restart_pair;
  logic [1:0]          first_type;
  logic [15:0]         first_lane0;
  logic [15:0]         first_lane1;

  logic both_valid;
  logic any_valid;
  logic gap_done;
  logic restart_match;
  logic disagree;
  logic overflow;

  assign both_valid = capture0_valid & capture1_valid;
  assign any_valid  = capture0_valid | capture1_valid;

  // Count the idle gap
  // The count waits for the end of a link reset, because a buffer also
  // reads empty while its flush holds it, and a lane released early can
  // already have stored a word that the other lane missed.
  assign gap_done = ~link_hold & ~any_valid & (gap_count == GAP_BITS'(GAP_CYCLES - 1));

  // Check the restart pair
  assign restart_match = capture0_mark & capture1_mark & capture0_ctrl[1] & (capture0_ctrl == capture1_ctrl);

  // Check the pair against the word in progress
  // Marks are compared only at the restart. The skew may change by a few
  // symbols at an idle run, so aligned lanes can see runs of 7 and 8 idles.
  always_comb begin
    if (second_pair) begin
      disagree = (capture0_ctrl != CODE_DATA) | (capture1_ctrl != CODE_DATA);
    end else begin
      disagree = capture0_ctrl != capture1_ctrl;
    end
  end

  // Catch symbols lost ahead of either oldest symbol
  // The restart pair is exempt, because symbols dropped during a flush
  // flag the first symbol stored after it.
  assign overflow = ~restart_pair & ((capture0_valid & capture0_overflow) | (capture1_valid & capture1_overflow));

  // Pop pairs, discard, or hold for the restart
  always_comb begin
    if (aligned) begin
      capture0_pop = both_valid;
      capture1_pop = both_valid;
    end else if (!gap_seen) begin
      capture0_pop = capture0_valid;
      capture1_pop = capture1_valid;
    end else begin
      capture0_pop = 1'b0;
      capture1_pop = 1'b0;
    end
  end

  // Track alignment and word halves
  always_ff @(posedge clk) begin
    if (reset | link_clear) begin
      aligned      <= 1'b0;
      gap_seen     <= 1'b0;
      gap_count    <= '0;
      second_pair  <= 1'b0;
      restart_pair <= 1'b0;
      resync       <= 1'b0;
    end else begin
      resync <= 1'b0;
      if (aligned) begin
        if (overflow) begin
          aligned <= 1'b0;
          resync  <= 1'b1;
        end else if (both_valid) begin
          if (disagree) begin
            aligned <= 1'b0;
            resync  <= 1'b1;
          end
          restart_pair <= 1'b0;
          second_pair  <= ~second_pair & ~disagree;
        end
      end else if (gap_seen) begin
        gap_count <= '0;
        if (both_valid) begin
          aligned      <= restart_match;
          restart_pair <= restart_match;
          gap_seen     <= 1'b0;
          resync       <= ~restart_match;
        end
      end else begin
        second_pair <= 1'b0;
        gap_seen    <= gap_done;
        if (link_hold || any_valid) begin
          gap_count <= '0;
        end else begin
          gap_count <= gap_count + 1'b1;
        end
      end
    end
  end

  // Report lanes ready for a connect
  // Waiting for the restart pair counts as ready, because the symbols after
  // the gap are marked and start a word, so the first credit word is kept.
  assign lanes_aligned = aligned | gap_seen;

  // Hold the first pair
  always_ff @(posedge clk) begin
    if (aligned & both_valid & ~second_pair) begin
      first_type  <= capture0_ctrl;
      first_lane0 <= capture0_data;
      first_lane1 <= capture1_data;
    end
  end

  // Emit the word on its second pair
  always_ff @(posedge clk) begin
    if (reset | link_clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= aligned & both_valid & second_pair & ~disagree & ~overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (aligned & both_valid & second_pair) begin
      word_type <= first_type;
      word_data <= {capture1_data, first_lane1, capture0_data, first_lane0};
    end
  end

endmodule
