-- Kamet-NTL lane restart

const
  -- Time in units of 1/CORE_PERIOD clk_core cycle: 847 ps and 1371.7 ps are 8 and 13
  CORE_PERIOD : 8;
  LANE_PERIOD : 13;

  DEPTH : 16;
  MAX_SKEW : 4;
  IDLE_RUN : 8;
  SETTLE : 8;
  GAP : 16;
  PAUSE : 16;

  WORDS : 3;
  TYPES : 3;
  ENDLESS : false;
  SKEW_CHANGES : true;
  TRANSMIT_RESETS : 0;
  LANE_RESETS : 0;
  FILL_ALLOWED : false;
  QUIET_START : false;

  -- Lost symbols, each read as an idle symbol in its place. LOSE_FIRST and
  -- LOSE_SECOND lose a symbol of a start or credit word on lane 0, CUT_ONE
  -- the second symbol of a word on lane 1 or of a data word on lane 0, and
  -- CUT_BOTH the second symbol of any word on both lanes.
  LOSSES : 0;
  LOSE_FIRST : false;
  LOSE_SECOND : false;
  CUT_ONE : false;
  CUT_BOTH : false;

  -- Word phase check of the capture units, from release 1.1 on
  PHASE_CHECK : true;

  -- Parts of the merge's rule. Set one to false to see what it guards.
  WAIT_FOR_HOLD : true;
  RESYNC_ON_DISAGREE : true;
  RESYNC_ON_OVERFLOW : true;
  EXEMPT_RESTART_PAIR : true;

  -- Rule parameters that the run can use, so that unused ones cost no time
  LAST_MODE : SKEW_CHANGES ? 2 : 0;
  LAST_LOSS : LOSSES > 0 ? 3 : 0;

type
  lane_t : 0..1;
  code_t : enum { IDLE, DATA, CREDIT, START };
  seq_t : 0..WORDS-1;
  loss_t : enum { KEPT, LANE0, LANE1, BOTH };

  symbol_t : record
    code : code_t;
    seq : seq_t;
    second : boolean;
    paused : boolean;
    lost : loss_t;
  end;

  entry_t : record
    symbol : symbol_t;
    mark : boolean;
    overflow : boolean;
    overrun : boolean;
  end;

  pointer_t : 0..2*DEPTH-1;
  slot_t : 0..DEPTH-1;
  ahead_t : -(MAX_SKEW+2)..MAX_SKEW+2;
  queue_index_t : 0..MAX_SKEW+1;
  mode_t : enum { NORMAL, STRETCH, SHRINK };
  pick_t : 0..3;

  capture_t : record
    -- lane side
    in_reset : boolean;
    reset_edge : boolean;
    idle_count : 0..IDLE_RUN-1;
    idle_run : boolean;
    overflow : boolean;
    overrun : boolean;
    second_due : boolean;
    request1 : boolean;
    request2 : boolean;
    acknowledge : boolean;
    settle : 0..SETTLE-1;
    write_pointer : pointer_t;
    read1 : pointer_t;
    read2 : pointer_t;
    read_seen : pointer_t;
    entries : array [slot_t] of entry_t;
    last_idle : boolean;

    -- core side
    acknowledge1 : boolean;
    acknowledge2 : boolean;
    write1 : pointer_t;
    write2 : pointer_t;
    write_seen : pointer_t;
    read_pointer : pointer_t;
    flush_request : boolean;
    flushing : boolean;
    acknowledge_seen : boolean;
  end;

var
  lane : array [lane_t] of capture_t;

  start_pending : boolean;
  link_clear : boolean;
  link_hold : boolean;
  engine_request : boolean;
  engine_acknowledge : boolean;
  transmit_flushing : boolean;
  transmit_reset : boolean;

  aligned : boolean;
  gap_seen : boolean;
  gap_count : 0..GAP-1;
  second_pair : boolean;
  restart_pair : boolean;
  first : array [lane_t] of entry_t;

  queue : array [queue_index_t] of symbol_t;
  ahead : ahead_t;
  phase : 0..LANE_PERIOD-1;
  word_open : boolean;
  open_seq : seq_t;
  open_head : boolean;
  next_seq : 0..WORDS;
  quiet_idles : 0..PAUSE;
  settled : boolean;
  lost : boolean;
  last_delivered : seq_t;

  transmit_resets_left : 0..TRANSMIT_RESETS;
  lane_resets_left : 0..LANE_RESETS;
  losses_left : 0..LOSSES;

  core_wait : 0..CORE_PERIOD;
  lane_wait : array [lane_t] of 0..LANE_PERIOD;

function is_head (code : code_t) : boolean;
begin
  return code = START | code = CREDIT;
end;

-- Peer

-- The peer sends one stream on both lanes. Symbols that the leading lane
-- has sent and the other lane has not wait in the queue; ahead counts them,
-- positive while lane 0 leads.

function lags (l : lane_t) : boolean;
begin
  return (l = 0 & ahead < 0) | (l = 1 & ahead > 0);
end;

function queue_length () : 0..MAX_SKEW+2;
begin
  if ahead < 0 then
    return -ahead;
  end;
  return ahead;
end;

function queue_idle () : boolean;
begin
  for i : queue_index_t do
    if i < queue_length() then
      if queue[i].code != IDLE then
        return false;
      end;
    end;
  end;
  return true;
end;

function quiet () : boolean;
begin
  return !link_hold & !start_pending & !transmit_reset & settled &
         !lane[0].in_reset & !lane[1].in_reset;
end;

procedure count_idle ();
begin
  if !quiet() then
    quiet_idles := 0;
  elsif quiet_idles < PAUSE then
    quiet_idles := quiet_idles + 1;
  end;
end;

-- A word that a reset, a lost symbol or an overflow cuts need not arrive
procedure forget_pauses ();
begin
  for l : lane_t do
    for s : slot_t do
      if !isundefined(lane[l].entries[s].symbol.code) then
        lane[l].entries[s].symbol.paused := false;
      end;
    end;
    if !isundefined(first[l].symbol.code) then
      first[l].symbol.paused := false;
    end;
  end;
  for i : queue_index_t do
    if i < queue_length() then
      if queue[i].code != IDLE then
        queue[i].paused := false;
      end;
    end;
  end;
  quiet_idles := 0;
end;

function word_code (pick : pick_t) : code_t;
begin
  switch pick
  case 1: return DATA;
  case 2: return CREDIT;
  else return START;
  endswitch;
end;

-- TYPES 1 sends credit words only, 2 adds data words, 3 adds start words
function pick_ok (pick : pick_t) : boolean;
begin
  if word_open | pick = 0 then
    return pick = 0;
  end;
  if next_seq = WORDS then
    return false;
  end;
  if QUIET_START & next_seq = 0 & quiet_idles < PAUSE then
    return false;
  end;
  if pick = 1 & next_seq = 0 then
    return false;
  end;
  switch TYPES
  case 1: return pick = 2;
  case 2: return pick <= 2;
  else return true;
  endswitch;
end;

-- Every lost symbol is followed by a word, since without one the merge
-- waits for a second symbol, as it should.
function loss_ok (pick : pick_t; loss : loss_t) : boolean;
begin
  if loss = KEPT then
    return true;
  end;
  if losses_left = 0 then
    return false;
  end;
  if word_open then
    if !ENDLESS & open_seq = WORDS - 1 then
      return false;
    end;
    switch loss
    case LANE0: return (open_head & LOSE_SECOND) | (!open_head & CUT_ONE);
    case LANE1: return CUT_ONE;
    else return CUT_BOTH;
    endswitch;
  end;
  return LOSE_FIRST & loss = LANE0 & pick >= 2 & (ENDLESS | next_seq < WORDS - 1);
end;

-- Write the next symbol of the stream
procedure generate (pick : pick_t; loss : loss_t; var symbol : symbol_t);
begin
  undefine symbol;
  if word_open then
    symbol.code := DATA;
    symbol.seq := open_seq;
    symbol.second := true;
    symbol.paused := false;
    word_open := false;
    undefine open_seq;
    undefine open_head;
  elsif pick = 0 then
    symbol.code := IDLE;
    count_idle();
  else
    symbol.code := word_code(pick);
    if ENDLESS then
      symbol.seq := 0;
    else
      symbol.seq := next_seq;
      next_seq := next_seq + 1;
    end;
    symbol.second := false;
    symbol.paused := is_head(symbol.code) & quiet_idles = PAUSE;
    word_open := true;
    open_seq := symbol.seq;
    open_head := is_head(symbol.code);
    quiet_idles := 0;
  end;

  if symbol.code != IDLE then
    symbol.lost := loss;
  end;
  if loss != KEPT then
    losses_left := losses_left - 1;
    lost := true;
    settled := false;
    symbol.paused := false;
    forget_pauses();
  end;
end;

-- Take the lane's next symbol from the queue, or write a new one
procedure take (l : lane_t; pick : pick_t; loss : loss_t; var symbol : symbol_t);
var
  length : 0..MAX_SKEW+2;
begin
  length := queue_length();
  if lags(l) then
    symbol := queue[0];
    for i : 0..MAX_SKEW do
      queue[i] := queue[i+1];
    end;
    undefine queue[MAX_SKEW+1];
  else
    generate(pick, loss, symbol);
    queue[length] := symbol;
  end;
  if l = 0 then
    ahead := ahead + 1;
  else
    ahead := ahead - 1;
  end;
end;

-- Skew stays within MAX_SKEW symbol periods for every symbol
function skew_ok (l : lane_t; consumed : 0..2) : boolean;
var
  after : -10..10;
  skew : -200..200;
begin
  if l = 0 then
    after := ahead + consumed - 1;
  else
    after := ahead - consumed;
  end;
  skew := after * LANE_PERIOD + phase;
  return skew >= -MAX_SKEW * LANE_PERIOD & skew <= MAX_SKEW * LANE_PERIOD;
end;

-- The skew changes only while both lanes are inside one idle run
function change_ok (l : lane_t; consumed : 0..2) : boolean;
begin
  return SKEW_CHANGES & lane[0].last_idle & lane[1].last_idle & queue_idle() &
         skew_ok(l, consumed);
end;

function emit_ok (l : lane_t; mode : mode_t; pick : pick_t; loss : loss_t) : boolean;
begin
  switch mode
  case NORMAL:
    if lags(l) then
      return pick = 0 & loss = KEPT;
    end;
    return pick_ok(pick) & loss_ok(pick, loss);
  case STRETCH:
    return pick = 0 & loss = KEPT & change_ok(l, 0);
  case SHRINK:
    if !change_ok(l, 2) then
      return false;
    end;
    if lags(l) & queue_length() >= 2 then
      return pick = 0 & loss = KEPT;
    end;
    return !word_open & pick_ok(pick) & loss_ok(pick, loss);
  endswitch;
  return false;
end;

-- Shrinking skips one idle, stretching repeats one
procedure emit (l : lane_t; mode : mode_t; pick : pick_t; loss : loss_t; var symbol : symbol_t);
var
  skipped : symbol_t;
begin
  switch mode
  case NORMAL:
    take(l, pick, loss, symbol);
  case STRETCH:
    undefine symbol;
    symbol.code := IDLE;
  case SHRINK:
    take(l, 0, KEPT, skipped);
    take(l, pick, loss, symbol);
  endswitch;
  lane[l].last_idle := symbol.code = IDLE;
end;

-- The lane reads a lost symbol as an idle symbol
function lost_on (l : lane_t; symbol : symbol_t) : boolean;
begin
  if symbol.code = IDLE then
    return false;
  end;
  return symbol.lost = BOTH | (l = 0 & symbol.lost = LANE0) | (l = 1 & symbol.lost = LANE1);
end;

-- Checks

procedure check_kept (e : entry_t);
begin
  assert !e.symbol.paused "word after a pause of PAUSE idle symbols is discarded";
end;

-- After a lost symbol the pair can differ, but the merge must not restart on it
procedure check_restart (low : entry_t; high : entry_t);
begin
  if !lost | (is_head(low.symbol.code) & low.symbol.code = high.symbol.code) then
    assert low.symbol.seq = high.symbol.seq & low.symbol.second = high.symbol.second
      "restart pair holds two different symbols";
    if is_head(low.symbol.code) then
      assert low.mark & high.mark "restart symbol is not marked";
    end;
  end;
end;

procedure check_word (low_first : entry_t; high_first : entry_t; low : entry_t; high : entry_t);
var
  same : boolean;
begin
  same := low_first.symbol.seq = high_first.symbol.seq &
          low.symbol.seq = low_first.symbol.seq & high.symbol.seq = low_first.symbol.seq &
          !low_first.symbol.second & !high_first.symbol.second &
          low.symbol.second & high.symbol.second;
  assert same "merged word joins halves of different words or symbols";
  if !ENDLESS & !isundefined(last_delivered) then
    assert low_first.symbol.seq = last_delivered + 1 "word lost while the lanes stay aligned";
  end;
  last_delivered := low_first.symbol.seq;
end;

-- Core clock edge

procedure core_edge (engine_move : boolean; transmit_move : boolean);
var
  hold : array [lane_t] of boolean;
  valid : array [lane_t] of boolean;
  head : array [lane_t] of entry_t;
  pop : array [lane_t] of boolean;
  acknowledged : array [lane_t] of boolean;
  both : boolean;
  any : boolean;
  gap_done : boolean;
  match : boolean;
  disagree : boolean;
  overflow : boolean;
  take_first : boolean;
  deliver : boolean;
  start : boolean;
  flushes_done : boolean;
  old_request : boolean;
  resync : boolean;
begin
  -- Read both capture buffers
  for l : lane_t do
    hold[l] := lane[l].flush_request | lane[l].acknowledge2;
    valid[l] := !hold[l] & lane[l].write_seen != lane[l].read_pointer;
    undefine head[l];
    if valid[l] then
      head[l] := lane[l].entries[lane[l].read_pointer % DEPTH];
    end;
  end;
  both := valid[0] & valid[1];
  any := valid[0] | valid[1];

  -- Merge decisions, as in the lane merge
  gap_done := (!link_hold | !WAIT_FOR_HOLD) & !any & gap_count = GAP - 1;
  match := both & head[0].mark & head[1].mark & is_head(head[0].symbol.code) &
           head[0].symbol.code = head[1].symbol.code;
  disagree := false;
  if both & RESYNC_ON_DISAGREE then
    if second_pair then
      disagree := head[0].symbol.code != DATA | head[1].symbol.code != DATA;
    else
      disagree := head[0].symbol.code != head[1].symbol.code;
    end;
  end;
  overflow := false;
  if RESYNC_ON_OVERFLOW & !(restart_pair & EXEMPT_RESTART_PAIR) then
    for l : lane_t do
      if valid[l] then
        if head[l].overflow then
          overflow := true;
        end;
      end;
    end;
  end;
  for l : lane_t do
    if aligned then
      pop[l] := both;
    elsif !gap_seen then
      pop[l] := valid[l];
    else
      pop[l] := false;
    end;
  end;
  take_first := aligned & both & !second_pair;
  deliver := aligned & both & second_pair & !disagree & !overflow;

  -- Check what the merge takes and drops
  if !link_clear then
    if deliver then
      check_word(first[0], first[1], head[0], head[1]);
    end;
    if gap_seen & both then
      check_restart(head[0], head[1]);
    end;

    -- Show that a run with losses reaches both outcomes
    cover LOSSES = 0 | (lost & aligned & (overflow | (both & disagree)))
      "lanes resynchronize after a lost symbol";
    cover LOSSES = 0 | (lost & deliver) "word taken after a lost symbol";
    if !aligned & !gap_seen then
      for l : lane_t do
        if pop[l] then
          check_kept(head[l]);
        end;
      end;
    end;
    if aligned & (overflow | (both & disagree)) then
      for l : lane_t do
        if pop[l] then
          check_kept(head[l]);
        end;
        if second_pair then
          check_kept(first[l]);
        end;
      end;
    end;
  end;

  -- Update the merge
  if take_first then
    first[0] := head[0];
    first[1] := head[1];
  end;
  if link_clear then
    aligned := false;
    gap_seen := false;
    gap_count := 0;
    second_pair := false;
    restart_pair := false;
    undefine last_delivered;
  else
    resync := false;
    if aligned then
      if overflow then
        aligned := false;
        resync := true;
      elsif both then
        if disagree then
          aligned := false;
          resync := true;
        end;
        restart_pair := false;
        second_pair := !second_pair & !disagree;
      end;
    elsif gap_seen then
      gap_count := 0;
      if both then
        aligned := match;
        restart_pair := match;
        gap_seen := false;
        resync := !match;
        undefine last_delivered;
      end;
    else
      second_pair := false;
      gap_seen := gap_done;
      if gap_done then
        settled := true;
      end;
      if (link_hold & WAIT_FOR_HOLD) | any then
        gap_count := 0;
      else
        gap_count := (gap_count + 1) % GAP;
      end;
    end;
    if resync then
      settled := true;
    end;
  end;
  if !second_pair then
    undefine first;
  end;

  -- Capture buffers, core side
  for l : lane_t do
    acknowledged[l] := lane[l].acknowledge2;
    if hold[l] then
      lane[l].read_pointer := 0;
    elsif pop[l] then
      undefine lane[l].entries[lane[l].read_pointer % DEPTH];
      lane[l].read_pointer := (lane[l].read_pointer + 1) % (2 * DEPTH);
    end;
    lane[l].write_seen := lane[l].write2;
    lane[l].write2 := lane[l].write1;
    lane[l].write1 := lane[l].write_pointer;
    lane[l].acknowledge2 := lane[l].acknowledge1;
    lane[l].acknowledge1 := lane[l].acknowledge;
  end;

  -- Link reset controller
  start := start_pending | transmit_reset;
  for l : lane_t do
    if acknowledged[l] & !lane[l].acknowledge_seen & !lane[l].flush_request then
      start := true;
    end;
  end;
  flushes_done := !lane[0].flushing & !lane[1].flushing & !transmit_flushing;
  for l : lane_t do
    lane[l].acknowledge_seen := acknowledged[l];
    if start then
      lane[l].flush_request := true;
      lane[l].flushing := true;
    else
      lane[l].flushing := lane[l].flushing & (lane[l].flush_request | acknowledged[l]);
      lane[l].flush_request := lane[l].flush_request & !acknowledged[l];
    end;
  end;
  if start then
    transmit_flushing := true;
  elsif transmit_move then
    transmit_flushing := false;
  end;
  transmit_reset := false;
  old_request := engine_request;
  if start & (start_pending | !link_hold) then
    engine_request := true;
  elsif !start & engine_acknowledge & flushes_done then
    engine_request := false;
  end;
  if start then
    link_hold := true;
  elsif !old_request & !engine_acknowledge & flushes_done then
    link_hold := false;
  end;
  if engine_move then
    engine_acknowledge := old_request;
  end;
  link_clear := start;
  start_pending := false;
  if start then
    settled := true;
    forget_pauses();
  end;
end;

function core_moves_ok (engine_move : boolean; transmit_move : boolean) : boolean;
begin
  return (engine_move -> engine_request != engine_acknowledge) &
         (transmit_move -> transmit_flushing);
end;

-- Lane clock edge

procedure lane_edge (l : lane_t; mode : mode_t; pick : pick_t; loss : loss_t;
                     request_view : boolean; read_view : pointer_t);
var
  symbol : symbol_t;
  nonidle : boolean;
  hold : boolean;
  used : pointer_t;
  free : 0..DEPTH;
  store : boolean;
  settled_now : boolean;
  old_request : boolean;
  entry : entry_t;
begin
  emit(l, mode, pick, loss, symbol);
  if lost_on(l, symbol) then
    undefine symbol;
    symbol.code := IDLE;
  end;
  undefine symbol.lost;
  nonidle := symbol.code != IDLE;

  if lane[l].in_reset then
    lane[l].reset_edge := true;
    lane[l].idle_count := 0;
    lane[l].idle_run := false;
    lane[l].overflow := false;
    lane[l].overrun := false;
    lane[l].second_due := false;
    lane[l].request1 := true;
    lane[l].request2 := true;
    lane[l].acknowledge := true;
    lane[l].settle := 0;
    lane[l].write_pointer := 0;
    lane[l].read1 := 0;
    lane[l].read2 := 0;
    lane[l].read_seen := 0;
  else
    -- Store the symbol if there is room
    hold := lane[l].request2 | lane[l].acknowledge;
    used := (lane[l].write_pointer + 2 * DEPTH - lane[l].read_seen) % (2 * DEPTH);
    free := 0;
    if !hold then
      assert used <= DEPTH "capture buffer pointers more than DEPTH apart";
      free := DEPTH - used;
    end;
    store := nonidle & free > 0;

    if nonidle & !hold & free = 0 then
      assert FILL_ALLOWED "capture buffer overflows at a skew within the bound";
      lane[l].overrun := true;
      forget_pauses();
    end;

    if store then
      entry.symbol := symbol;
      entry.mark := lane[l].idle_run;
      entry.overflow := lane[l].overflow;
      entry.overrun := lane[l].overrun;
      if lane[l].overrun then
        entry.symbol.paused := false;
      end;
      lane[l].entries[lane[l].write_pointer % DEPTH] := entry;
    end;

    -- Flag the next stored symbol after a drop or a lost symbol
    if store then
      lane[l].overflow := false;
      lane[l].overrun := false;
    elsif nonidle | lane[l].second_due then
      lane[l].overflow := true;
    end;

    -- Follow the word phase
    if PHASE_CHECK then
      lane[l].second_due := nonidle & (is_head(symbol.code) | !lane[l].second_due);
    end;

    -- Count the idle run
    if !nonidle then
      if lane[l].idle_count = IDLE_RUN - 1 then
        lane[l].idle_run := true;
      else
        lane[l].idle_count := lane[l].idle_count + 1;
      end;
    else
      lane[l].idle_count := 0;
      lane[l].idle_run := false;
    end;

    if hold then
      lane[l].write_pointer := 0;
    elsif store then
      lane[l].write_pointer := (lane[l].write_pointer + 1) % (2 * DEPTH);
    end;

    -- Synchronizers and the flush acknowledge
    settled_now := lane[l].settle = SETTLE - 1;
    old_request := lane[l].request2;
    lane[l].request2 := lane[l].request1;
    lane[l].request1 := request_view;
    lane[l].read_seen := lane[l].read2;
    lane[l].read2 := lane[l].read1;
    lane[l].read1 := read_view;
    if !settled_now then
      lane[l].settle := lane[l].settle + 1;
    end;
    lane[l].acknowledge := old_request | !settled_now;
  end;
end;

-- Entries behind a held pointer on both sides are never read again
procedure forget_stale ();
begin
  for l : lane_t do
    if (lane[l].in_reset | lane[l].request2 | lane[l].acknowledge) &
       (lane[l].flush_request | lane[l].acknowledge2) then
      for s : slot_t do
        undefine lane[l].entries[s];
      end;
    end;
  end;
end;

-- Start after the core reset, with the lanes idle for long

-- The capture units and the merge treat both lanes alike, so only starts
-- with lane 0 leading or level are taken. Starts beyond the skew bound
-- fall back to level lanes.
ruleset start_phase : 0..LANE_PERIOD-1; core_phase : 0..CORE_PERIOD-1;
        start_ahead : 0..MAX_SKEW do
startstate "core reset released"
begin
  phase := start_phase;
  ahead := start_ahead;
  if !skew_ok(1, 0) then
    ahead := 0;
  end;
  for i : queue_index_t do
    undefine queue[i];
    if i < queue_length() then
      queue[i].code := IDLE;
    end;
  end;
  word_open := false;
  undefine open_seq;
  next_seq := 0;
  undefine open_head;
  quiet_idles := 0;
  settled := true;
  lost := false;
  undefine last_delivered;

  for l : lane_t do
    lane[l].in_reset := false;
    lane[l].reset_edge := false;
    lane[l].idle_count := IDLE_RUN - 1;
    lane[l].idle_run := true;
    lane[l].overflow := false;
    lane[l].overrun := false;
    lane[l].second_due := false;
    lane[l].request1 := true;
    lane[l].request2 := true;
    lane[l].acknowledge := true;
    lane[l].settle := SETTLE - 1;
    lane[l].write_pointer := 0;
    lane[l].read1 := 0;
    lane[l].read2 := 0;
    lane[l].read_seen := 0;
    for s : slot_t do
      undefine lane[l].entries[s];
    end;
    lane[l].last_idle := true;
    lane[l].acknowledge1 := false;
    lane[l].acknowledge2 := false;
    lane[l].write1 := 0;
    lane[l].write2 := 0;
    lane[l].write_seen := 0;
    lane[l].read_pointer := 0;
    lane[l].flush_request := true;
    lane[l].flushing := true;
    lane[l].acknowledge_seen := false;
    undefine first[l];
  end;

  start_pending := true;
  link_clear := false;
  link_hold := true;
  engine_request := false;
  engine_acknowledge := false;
  transmit_flushing := true;
  transmit_reset := false;

  aligned := false;
  gap_seen := false;
  gap_count := 0;
  second_pair := false;
  restart_pair := false;

  transmit_resets_left := TRANSMIT_RESETS;
  lane_resets_left := LANE_RESETS;
  losses_left := LOSSES;

  core_wait := core_phase;
  lane_wait[0] := 0;
  lane_wait[1] := phase;
end;
endruleset;

-- Time and clock edges

rule "time passes"
  core_wait > 0 & lane_wait[0] > 0 & lane_wait[1] > 0
==>
var
  step : 1..LANE_PERIOD;
begin
  step := core_wait;
  for l : lane_t do
    if lane_wait[l] < step then
      step := lane_wait[l];
    end;
  end;
  core_wait := core_wait - step;
  for l : lane_t do
    lane_wait[l] := lane_wait[l] - step;
  end;
end;

ruleset engine_move : boolean; transmit_move : boolean do
rule "core edge"
  core_wait = 0 & core_moves_ok(engine_move, transmit_move)
==>
begin
  core_edge(engine_move, transmit_move);
  core_wait := CORE_PERIOD;
  forget_stale();
end;
endruleset;

-- Lane 0 goes first when both lane edges fall together; no signal passes
-- between the lanes, so the order does not matter.
function mode_of (choice : 0..2) : mode_t;
begin
  switch choice
  case 0: return NORMAL;
  case 1: return STRETCH;
  else return SHRINK;
  endswitch;
end;

function loss_of (choice : 0..3) : loss_t;
begin
  switch choice
  case 0: return KEPT;
  case 1: return LANE0;
  case 2: return LANE1;
  else return BOTH;
  endswitch;
end;

ruleset l : lane_t; mode : 0..LAST_MODE; pick : pick_t; loss : 0..LAST_LOSS do
rule "lane edge"
  lane_wait[l] = 0 & (l = 1 -> lane_wait[0] != 0) & emit_ok(l, mode_of(mode), pick, loss_of(loss))
==>
begin
  lane_edge(l, mode_of(mode), pick, loss_of(loss), lane[l].flush_request, lane[l].read_pointer);
  lane_wait[l] := LANE_PERIOD;
  forget_stale();
end;
endruleset;

-- Edges that fall together can also both sample the other side's old values
ruleset l : lane_t; mode : 0..LAST_MODE; pick : pick_t; loss : 0..LAST_LOSS;
        engine_move : boolean; transmit_move : boolean do
rule "core and lane edge, both sampling old values"
  core_wait = 0 & lane_wait[l] = 0 & (l = 1 -> lane_wait[0] != 0) &
  emit_ok(l, mode_of(mode), pick, loss_of(loss)) & core_moves_ok(engine_move, transmit_move)
==>
var
  request_view : boolean;
  read_view : pointer_t;
begin
  request_view := lane[l].flush_request;
  read_view := lane[l].read_pointer;
  core_edge(engine_move, transmit_move);
  lane_edge(l, mode_of(mode), pick, loss_of(loss), request_view, read_view);
  core_wait := CORE_PERIOD;
  lane_wait[l] := LANE_PERIOD;
  forget_stale();
end;
endruleset;

-- Events

rule "transmit reset"
  transmit_resets_left > 0 & !transmit_reset
==>
begin
  transmit_resets_left := transmit_resets_left - 1;
  transmit_reset := true;
  forget_pauses();
end;

ruleset l : lane_t do
rule "lane reset"
  lane_resets_left > 0 & !lane[l].in_reset
==>
begin
  lane_resets_left := lane_resets_left - 1;
  lane[l].in_reset := true;
  lane[l].reset_edge := false;
  forget_pauses();
end;

rule "lane reset released"
  lane[l].in_reset & lane[l].reset_edge
==>
begin
  lane[l].in_reset := false;
  lane[l].reset_edge := false;
end;
endruleset;

-- Stalls

-- Check that the merge is never left holding part of a word once the peer
-- is done and every stored symbol is visible to it. Nothing can arrive
-- after that, so such a state never changes. This stands in for a liveness
-- property, whose phase took more than five times as long as the search.
function stalled () : boolean;
var
  valid : array [lane_t] of boolean;
  flagged : boolean;
begin
  if (!ENDLESS & next_seq < WORDS) | word_open | !queue_idle() | link_hold | start_pending then
    return false;
  end;
  flagged := false;
  for l : lane_t do
    if !lane[l].idle_run | lane[l].write_seen != lane[l].write_pointer |
       lane[l].flush_request | lane[l].acknowledge2 then
      return false;
    end;
    valid[l] := lane[l].write_seen != lane[l].read_pointer;
    if valid[l] then
      if lane[l].entries[lane[l].read_pointer % DEPTH].overflow then
        flagged := true;
      end;
    end;
  end;
  if aligned then
    if RESYNC_ON_OVERFLOW & !(restart_pair & EXEMPT_RESTART_PAIR) & flagged then
      return false;
    end;
    return !(valid[0] & valid[1]) & (valid[0] | valid[1] | second_pair);
  end;
  return gap_seen & valid[0] != valid[1];
end;

invariant "merge stalls with part of a word"
  !stalled();
