-- SIZES
-- Keys are scaled from 1024 to 16 with the window's proportions: offsets 0 to 3
-- are in the window, 4 to 7 too far ahead, 8 to 15 late (1 to 8 behind).
-- Ghost sequence numbers count modulo 32 so that a key one lap ahead can be
-- told from its alias.

const
  KEYS: 16;
  WINDOW: 4;
  TOO_FAR_END: 8;
  SEQS: 32;
  PIPES: 2;
  IN_FLIGHT: 2;      -- accesses issued by the core and not yet at C2
  REORDER: 4;        -- an access reaches C2 before the core is this many keys further
  RUN_AHEAD: 17;     -- core keys at most this far ahead of the head, enough to lap
  GAP: 3;            -- consecutive keys that the core never sends
  FLUSHES: 2;        -- flush requests in one run
  FOLLOW: true;      -- follow one record for the bounded-wait check
  QUARTER: 2;        -- cycles per quarter tick, so TIMEOUT is 8 cycles
  TIMEOUT: 8;        -- 0 turns release off, and then FOLLOW must be false
  WAIT_LIMIT: 12;    -- TIMEOUT plus WINDOW / 2 cycles to walk the window, plus 2
  OVERRUN_LIMIT: 4;  -- WINDOW held records at one a cycle
  FLUSH_LIMIT: 16;
  RESETS: 1;
  REQUESTS: 3;       -- register requests in one run

  -- DECISIONS
  -- Each is true for the rule the specification should state, false for the
  -- reading that the model showed to fail.
  COUNT_AT_ENABLE: true;       -- records held at an ENABLE rise are counted
  SEEN_LOW_AT_RESET: true;     -- rst_n leaves atb_afvalid counted as seen low
  RESET_BOTH_HALVES: true;     -- reg_rst_n also resets the clk half of the
                               -- handshake, which leaves reset on clk
  FORWARD_UNTIL_ACK: true;     -- the port stops forwarding a request once its
                               -- acknowledge is seen
  CLEAR_AT_RESYNC: true;       -- resynchronization empties every slot
  CLEAR_PASSED_CHECKPOINTS: true;  -- a checkpoint is dropped once the head passes it
  DROP_WHILE_OVERRUN: true;    -- an overrun window takes no access until it
                               -- resynchronizes
  SHARE_CYCLE: true;           -- a sync, late or overflow record leaves one
                               -- lane and its credit to the window

type
  seq_t: 0..SEQS-1;
  key_t: 0..KEYS-1;
  slot_t: 0..WINDOW-1;
  count_t: 0..8;
  age_t: 0..31;
  slot_state_t: enum {EMPTY, HELD, SKIP, LOST};
  slot_r: record
    state: slot_state_t;
    seq: seq_t;            -- ghost for skip and lost, record contents for held
    before_flush: boolean;
  end;
  pending_t: enum {NONE, TRACED, FILTERED};
  entry_r: record
    valid: boolean;
    seq: seq_t;
  end;
  late_r: record
    valid: boolean;
    before_flush: boolean;
  end;
  flush_t: enum {FLUSH_IDLE, FLUSH_ACTIVE, FLUSH_DONE};  -- DONE: atb_afready given
  request_t: enum {REQ_IDLE, REQ_HIGH, REQ_WAIT_LOW};

var
  -- CORE
  next_seq: seq_t;
  pending: array [0..REORDER-1] of pending_t;  -- key next_seq - 1 - index
  delivered: 0..PIPES;     -- accesses that reached C2 in this cycle
  gap: 0..GAP;

  -- WINDOW
  enabled: boolean;
  head_valid: boolean;
  head_seq: seq_t;
  slots: array [slot_t] of slot_r;
  late: late_r;
  overrun: boolean;
  full_key_next: boolean;
  drops_pending: boolean;
  last_seen: entry_r;      -- key to resynchronize past, kept only while overrun
  overrun_age: age_t;      -- full-credit cycles since the window overran
  checkpoints: array [0..3] of entry_r;
  phase: 0..QUARTER-1;
  sync_pending: boolean;

  -- FLUSH
  afvalid: boolean;
  flush: flush_t;
  flush_target: entry_r;
  flush_age: age_t;
  seen_low: boolean;
  af_moved: boolean;       -- atb_afvalid changes at most once a cycle
  flushes: 0..FLUSHES;

  -- REGISTER PORT
  request: request_t;
  request_value: boolean;
  raised: entry_r;         -- ghost: number of the last request raised
  carried: entry_r;        -- ghost: id carried out since the last clk reset
  answered: entry_r;       -- ghost: id last carried out, kept through resets
  reg_in_reset: boolean;
  ack_seen: boolean;       -- reg_clk side of the acknowledge synchronizer
  half_in_reset: boolean;  -- clk half of the handshake held by reg_rst_n
  got_ack: boolean;        -- acknowledge seen for the request now held
  clk_in_reset: boolean;
  req_seen: boolean;       -- clk side of the request synchronizer
  ack: boolean;
  reg_resets: 0..RESETS;
  requests: 0..REQUESTS;
  clk_resets: 0..RESETS;

  -- GHOST CHECKS
  balance: count_t;        -- records accepted and neither emitted nor counted
  watch: entry_r;          -- one record followed for its wait
  watch_age: age_t;

-- ARITHMETIC

function key_of(s: seq_t): key_t;
begin
  return s % KEYS;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function offset(s: seq_t): key_t;
begin
  return (key_of(s) + KEYS - key_of(head_seq)) % KEYS;
end;

function distance(origin: seq_t; point: seq_t): seq_t;
begin
  return (point + SEQS - origin) % SEQS;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

function request_level(): boolean;
begin
  return request = REQ_HIGH & !reg_in_reset & !(FORWARD_UNTIL_ACK & got_ack);
end;

function reg_ack(): boolean;
begin
  return ack_seen;
end;

function half_idle(): boolean;
begin
  return clk_in_reset | half_in_reset;
end;

function held_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if slots[i].state = HELD then n := n + 1; endif;
  endfor;
  if late.valid then n := n + 1; endif;
  return n;
end;

function window_holds(): boolean;
begin
  for i: slot_t do
    if slots[i].state = HELD then return true; endif;
  endfor;
  return false;
end;

-- newest written key: the held key furthest ahead of the head
function newest_written(): entry_r;
var best: entry_r;
begin
  best.valid := false;
  undefine best.seq;
  for i: slot_t do
    if slots[i].state = HELD then
      if !best.valid | offset(slots[i].seq) > offset(best.seq) then
        best.valid := true;
        best.seq := slots[i].seq;
      endif;
    endif;
  endfor;
  return best;
end;

-- a target is still ahead while its key lies in the window
function not_passed(target: entry_r): boolean;
begin
  return target.valid & head_valid & offset(target.seq) < WINDOW;
end;

-- NORMALIZATION
-- Every sequence number is shifted by the same multiple of the window size,
-- so slot and bank numbers do not change and equal states meet.

procedure shift(var s: seq_t; base: seq_t);
begin
  if !isundefined(s) then s := (s + SEQS - base) % SEQS; endif;
end;

procedure normalize();
var base: seq_t;
begin
  if head_valid then
    base := head_seq - head_seq % WINDOW;
  else
    base := next_seq - next_seq % WINDOW;
  endif;
  shift(next_seq, base);
  shift(head_seq, base);
  for i: slot_t do shift(slots[i].seq, base); endfor;
  shift(last_seen.seq, base);
  for i: 0..3 do shift(checkpoints[i].seq, base); endfor;
  shift(flush_target.seq, base);
  shift(watch.seq, base);
end;

-- WINDOW STATE

procedure clear_slot(i: slot_t);
begin
  slots[i].state := EMPTY;
  undefine slots[i].seq;
  slots[i].before_flush := false;
end;

procedure count_drop();
begin
  drops_pending := true;
end;

procedure stop_watch(s: seq_t);
begin
  if watch.valid & watch.seq = s then
    watch.valid := false;
    undefine watch.seq;
    watch_age := 0;
  endif;
end;

procedure clear_window();
begin
  for i: slot_t do
    if slots[i].state = HELD & COUNT_AT_ENABLE then
      count_drop();
      balance := balance - 1;
      stop_watch(slots[i].seq);
    endif;
    clear_slot(i);
  endfor;
  if late.valid & COUNT_AT_ENABLE then
    count_drop();
    balance := balance - 1;
  endif;
  late.valid := false;
  late.before_flush := false;
  head_valid := false;
  undefine head_seq;
  overrun := false;
  overrun_age := 0;
  full_key_next := false;
  last_seen.valid := false;
  undefine last_seen.seq;
  for i: 0..3 do
    checkpoints[i].valid := false;
    undefine checkpoints[i].seq;
  endfor;
  -- a flush in progress loses its target with the records it covered
  flush_target.valid := false;
  undefine flush_target.seq;
end;

procedure reset_clk_domain();
begin
  clear_window();
  drops_pending := false;
  balance := 0;
  enabled := false;
  sync_pending := false;
  phase := 0;
  flush := FLUSH_IDLE;
  flush_target.valid := false;
  undefine flush_target.seq;
  flush_age := 0;
  seen_low := SEEN_LOW_AT_RESET;
  ack := false;
  req_seen := false;
  carried.valid := false;
  undefine carried.seq;
  watch.valid := false;
  undefine watch.seq;
  watch_age := 0;
end;

-- C2 CLASSIFICATION

procedure accept(a_seq: seq_t; traced: boolean; conflict: boolean; follow: boolean);
var i: slot_t;
var o: key_t;
begin
  if !head_valid then
    head_valid := true;
    head_seq := a_seq;
  endif;
  o := offset(a_seq);
  i := slot_of(a_seq);
  if overrun | (o >= WINDOW & o < TOO_FAR_END) then
    last_seen.valid := true;
    last_seen.seq := a_seq;
  endif;

  if overrun & DROP_WHILE_OVERRUN then
    -- a key 1024 ahead cannot be told from one in the window
    count_drop();
  elsif o < WINDOW then
    if traced then
      if conflict then
        -- second same-bank record of the cycle with the bank buffer full
        count_drop();
        if slots[i].state = EMPTY then
          slots[i].state := LOST;
          slots[i].seq := a_seq;
        endif;
      elsif slots[i].state = EMPTY then
        slots[i].state := HELD;
        slots[i].seq := a_seq;
        slots[i].before_flush := false;
        balance := balance + 1;
        if follow & !watch.valid then
          watch.valid := true;
          watch.seq := a_seq;
          watch_age := 0;
        endif;
      else
        count_drop();
      endif;
    else
      switch slots[i].state
      case EMPTY:
        slots[i].state := SKIP;
        slots[i].seq := a_seq;
      case HELD, SKIP, LOST:
        -- a filtered repeat of a key in the window changes nothing
      endswitch;
    endif;
  elsif o < TOO_FAR_END | overrun then
    count_drop();
    overrun := true;
  else
    if traced then
      if late.valid then
        count_drop();
      else
        late.valid := true;
        late.before_flush := false;
        balance := balance + 1;
      endif;
    endif;
  endif;
end;

-- C3 EMISSION CHECKS

-- The head's ghost number only moves back at resynchronization or enable,
-- which mark the next record full-key, so a record equal to the head's
-- number leaves in program order.
procedure emit_window(s: seq_t; full_key: boolean);
begin
  assert s = head_seq "order: the record at the head is not the head's key in program order";
  balance := balance - 1;
  stop_watch(s);
end;

procedure pass_empty(target_seq: seq_t);
begin
  assert distance(head_seq, target_seq) < KEYS "release passes a key beyond any written key";
end;

-- STARTSTATE

startstate
begin
  next_seq := 0;
  for i: 0..REORDER-1 do pending[i] := NONE; endfor;
  delivered := 0;
  gap := 0;
  undefine slots;
  for i: slot_t do clear_slot(i); endfor;
  undefine late;
  undefine last_seen;
  undefine checkpoints;
  undefine flush_target;
  undefine watch;
  undefine carried;
  undefine raised;
  undefine answered;
  answered.valid := false;
  late.valid := false;
  late.before_flush := false;
  head_valid := false;
  balance := 0;
  watch.valid := false;
  reset_clk_domain();
  raised.valid := false;
  afvalid := false;
  af_moved := false;
  flushes := FLUSHES;
  request := REQ_IDLE;
  undefine request_value;
  reg_in_reset := false;
  ack_seen := false;
  half_in_reset := false;
  got_ack := false;
  clk_in_reset := false;
  reg_resets := RESETS;
  requests := REQUESTS;
  clk_resets := RESETS;
  normalize();
end;

-- CORE

function in_flight(): 0..REORDER;
var n: 0..REORDER;
begin
  n := 0;
  for i: 0..REORDER-1 do
    if pending[i] != NONE then n := n + 1; endif;
  endfor;
  return n;
end;

ruleset kind: pending_t do
  rule "core moves to its next key"
    pending[REORDER-1] = NONE
    & (!head_valid | distance(head_seq, next_seq) < RUN_AHEAD)
    & (kind = NONE | in_flight() < IN_FLIGHT)
    & (kind != NONE | gap < GAP)
  ==>
  begin
    gap := (kind = NONE ? gap + 1 : 0);
    -- a key left NONE is one that never arrives
    for i := 1 to REORDER-1 do
      pending[REORDER-i] := pending[REORDER-1-i];
    endfor;
    pending[0] := kind;
    next_seq := next(next_seq);
    normalize();
  end;
endruleset;

ruleset n: 0..REORDER-1; conflict: boolean; follow: boolean do
  rule "access reaches C2"
    pending[n] != NONE & delivered < PIPES
    & (!conflict | (delivered = 1 & pending[n] = TRACED))
    & (!follow | (pending[n] = TRACED & FOLLOW & !watch.valid))
  ==>
  begin
    if enabled & !clk_in_reset then
      accept((next_seq + SEQS - 1 - n) % SEQS, pending[n] = TRACED, conflict, follow);
    endif;
    pending[n] := NONE;
    delivered := delivered + 1;
    normalize();
  end;
endruleset;

-- HEAD CYCLE

ruleset allowance: 0..2 do
  rule "head cycle"
    !clk_in_reset
  ==>
  var credit: 0..2;
  var busy: boolean;
  var stop: boolean;
  var i: slot_t;
  var target: entry_r;
  var overrun_passing: boolean;
  var resync_possible: boolean;
  begin
    credit := allowance;
    busy := true;

    -- Both are taken from the slots as they stand at the start of the cycle,
    -- so the emission of the last held record still lets the second slot be
    -- passed, and a resynchronization starts only from the first slot.
    overrun_passing := overrun & window_holds();
    resync_possible := overrun & !window_holds();

    if !head_valid then
      busy := false;
    elsif sync_pending then
      if credit > 0 then
        sync_pending := false;
        credit := credit - 1;
      endif;
    elsif late.valid then
      if credit > 0 then
        balance := balance - 1;
        late.valid := false;
        late.before_flush := false;
        credit := credit - 1;
      endif;
    elsif drops_pending then
      if credit > 0 then
        drops_pending := false;
        credit := credit - 1;
      endif;
    else
      busy := false;
    endif;

    -- window records, two slots at most
    -- ENABLE stops C0 only, so the head drains the window while it is low
    stop := (busy & !SHARE_CYCLE) | !head_valid;
    for step: 0..1 do
      if !stop then
        i := slot_of(head_seq);
        target.valid := false;
        undefine target.seq;
        if TIMEOUT != 0 & not_passed(checkpoints[3]) then
          target := checkpoints[3];
        elsif flush = FLUSH_ACTIVE & not_passed(flush_target) then
          target := flush_target;
        endif;

        switch slots[i].state
        case HELD:
          if credit > 0 then
            emit_window(slots[i].seq, full_key_next);
            full_key_next := false;
            credit := credit - 1;
            clear_slot(i);
            head_seq := next(head_seq);
          else
            stop := true;
          endif;
        case SKIP:
          clear_slot(i);
          head_seq := next(head_seq);
        case LOST:
          clear_slot(i);
          head_seq := next(head_seq);
          full_key_next := true;
        case EMPTY:
          if target.valid then
            pass_empty(target.seq);
            head_seq := next(head_seq);
            full_key_next := true;
          elsif overrun_passing then
            -- no access is taken until the resynchronization, so the gap stays empty
            head_seq := next(head_seq);
            full_key_next := true;
          elsif resync_possible & step = 0 then
            assert last_seen.valid "resynchronization without a key seen";
            head_seq := next(last_seen.seq);
            if CLEAR_AT_RESYNC then
              for j: slot_t do clear_slot(j); endfor;
              for j: 0..3 do
                checkpoints[j].valid := false;
                undefine checkpoints[j].seq;
              endfor;
            endif;
            overrun := false;
            last_seen.valid := false;
            undefine last_seen.seq;
            flush_target.valid := false;
            undefine flush_target.seq;
            full_key_next := true;
            stop := true;
          else
            stop := true;
          endif;
        endswitch;
      endif;
    endfor;

    -- quarter tick and checkpoint queue
    if CLEAR_PASSED_CHECKPOINTS & head_valid then
      for j: 0..3 do
        if checkpoints[j].valid & !not_passed(checkpoints[j]) then
          checkpoints[j].valid := false;
          undefine checkpoints[j].seq;
        endif;
      endfor;
    endif;
    if TIMEOUT != 0 then
      if phase = QUARTER - 1 then
        phase := 0;
        checkpoints[3] := checkpoints[2];
        checkpoints[2] := checkpoints[1];
        checkpoints[1] := checkpoints[0];
        checkpoints[0] := newest_written();
      else
        phase := phase + 1;
      endif;
    endif;

    -- overrun ends within a bound
    if !overrun then
      overrun_age := 0;
    elsif allowance = 2 then
      overrun_age := overrun_age + 1;
      assert overrun_age <= OVERRUN_LIMIT "overrun: window not resynchronized in time with full credit";
    endif;

    -- flush start and completion
    if !afvalid then
      seen_low := true;
    elsif flush = FLUSH_IDLE & seen_low then
      seen_low := false;
      flush := FLUSH_ACTIVE;
      flush_age := 0;
      flush_target := newest_written();
      for j: slot_t do
        if slots[j].state = HELD then slots[j].before_flush := true; endif;
      endfor;
      if late.valid then late.before_flush := true; endif;
    elsif flush = FLUSH_IDLE & allowance = 2 then
      flush_age := flush_age + 1;
      assert flush_age <= FLUSH_LIMIT "flush: atb_afvalid high and no flush started";
    elsif flush = FLUSH_ACTIVE then
      if !not_passed(flush_target) & !late.valid then
        for j: slot_t do
          assert !(slots[j].state = HELD & slots[j].before_flush)
            "flush: afready with a record accepted before the request still held";
        endfor;
        flush := FLUSH_DONE;
        flush_age := 0;
      elsif allowance = 2 then
        flush_age := flush_age + 1;
        assert flush_age <= FLUSH_LIMIT "flush: afready not given in time";
      endif;
    endif;

    -- bounded wait
    if watch.valid & allowance = 2 then
      watch_age := watch_age + 1;
      assert watch_age <= WAIT_LIMIT "wait: a record stays past the timeout with full credit";
    endif;

    delivered := 0;
    af_moved := false;
    normalize();
  end;
endruleset;

-- FLUSH

rule "atb_afvalid rises"
  !afvalid & flush = FLUSH_IDLE & !af_moved & flushes > 0
==>
begin
  flushes := flushes - 1;
  afvalid := true;
  af_moved := true;
end;

rule "atb_afvalid falls after atb_afready"
  afvalid & flush = FLUSH_DONE & !af_moved
==>
begin
  afvalid := false;
  af_moved := true;
  flush := FLUSH_IDLE;
  flush_target.valid := false;
  undefine flush_target.seq;
  normalize();
end;

-- REGISTER PORT

ruleset value: boolean do
  rule "requester raises reg_req"
    request = REQ_IDLE & !reg_in_reset & !reg_ack() & requests > 0
  ==>
  begin
    requests := requests - 1;
    request := REQ_HIGH;
    request_value := value;
    raised.valid := true;
    raised.seq := REQUESTS - requests;
  end;
endruleset;

rule "requester sees reg_ack and lowers reg_req"
  request = REQ_HIGH & reg_ack() & !reg_in_reset
==>
begin
  assert answered.valid & answered.seq = raised.seq
    "handshake: acknowledge without the request carried out";
  request := REQ_WAIT_LOW;
  got_ack := false;
end;

rule "requester sees reg_ack low"
  request = REQ_WAIT_LOW & !reg_ack() & !reg_in_reset
==>
begin
  request := REQ_IDLE;
  undefine request_value;
end;

rule "request level crosses to clk"
  !half_idle() & req_seen != request_level()
==>
begin
  req_seen := request_level();
end;

rule "acknowledge level crosses to reg_clk"
  !reg_in_reset & ack_seen != ack
==>
begin
  ack_seen := ack;
  if ack & request = REQ_HIGH then got_ack := true; endif;
end;

rule "clk side carries out the request"
  !half_idle() & req_seen & !ack
==>
begin
  assert raised.valid "handshake: phantom transfer";
  assert !(carried.valid & carried.seq = raised.seq) "handshake: request carried out twice";
  carried := raised;
  answered := raised;
  ack := true;
  if request_value & !enabled then
    -- a rise of ENABLE clears the window and queues a synchronization record
    clear_window();
    sync_pending := true;
    enabled := true;
  elsif !request_value then
    enabled := false;
  endif;
  normalize();
end;

rule "clk side lowers the acknowledge"
  !half_idle() & !req_seen & ack
==>
begin
  ack := false;
end;

ruleset keep: boolean do
  rule "reg_rst_n asserted"
    !reg_in_reset & reg_resets > 0
  ==>
  begin
    reg_resets := reg_resets - 1;
    reg_in_reset := true;
    ack_seen := false;
    got_ack := false;
    if RESET_BOTH_HALVES then
      half_in_reset := true;
      ack := false;
      req_seen := false;
    endif;
    if keep & request = REQ_HIGH then
      -- a request held through the reset is asked again and carried out again
      carried.valid := false;
      undefine carried.seq;
    endif;
    if !keep then
      -- The requester is reset with the port. Address and data registers have
      -- no reset, so a request already crossing may still be carried out.
      request := REQ_IDLE;
    endif;
  end;
endruleset;

rule "reg_rst_n released"
  reg_in_reset
==>
begin
  reg_in_reset := false;
end;

rule "reg_rst_n released on clk"
  half_in_reset & !reg_in_reset
==>
begin
  half_in_reset := false;
end;

rule "rst_n asserted"
  !clk_in_reset & clk_resets > 0
==>
begin
  clk_resets := clk_resets - 1;
  clk_in_reset := true;
  reset_clk_domain();
  normalize();
end;

rule "rst_n released"
  clk_in_reset
==>
begin
  clk_in_reset := false;
end;

-- INVARIANTS

invariant "data: every accepted record is held, emitted or counted"
  balance = held_count();

invariant "ownership: every slot state belongs to a key in the window"
  forall j: slot_t do
    slots[j].state = EMPTY
    | (head_valid & distance(head_seq, slots[j].seq) < WINDOW & slot_of(slots[j].seq) = j)
  endforall;

invariant "head never passes a key the core has not issued"
  !head_valid | distance(head_seq, next_seq) <= RUN_AHEAD + TOO_FAR_END;
