-- SIZES
-- One core, two pipes, keys scaled from 1024 to 16 as in the message model:
-- offsets 0 to 3 in the window, 4 to 7 too far ahead, 8 to 15 late.

const
  KEYS: 16;
  WINDOW: 4;
  TOO_FAR_END: 8;
  SEQS: 32;
  IN_FLIGHT: 2;
  REORDER: 2;
  RUN_AHEAD: 3;        -- within the window: overrun is left to the message model
  GAP: 1;
  QUARTER: 2;
  WAIT_LIMIT: 12;

  -- DECISIONS
  BYPASS_ALL_MARKS: true;      -- skip and lost marks in C2 also stop the head
  MARK_LOST: true;             -- an in-window drop marks its slot lost
  CLEAR_PASSED_CHECKPOINTS: true;
  CLEAR_AT_RESYNC: true;
  DROP_WHILE_OVERRUN: true;
  SHARE_CYCLE: true;           -- a late or overflow record leaves one lane to
                               -- the window

type
  seq_t: 0..SEQS-1;
  key_t: 0..KEYS-1;
  slot_t: 0..WINDOW-1;
  bank_t: 0..1;
  pipe_t: 0..1;
  count_t: 0..10;
  age_t: 0..31;
  slot_state_t: enum {EMPTY, HELD, SKIP, LOST};
  pending_t: enum {NONE, TRACED, FILTERED};
  slot_r: record
    state: slot_state_t;
    seq: seq_t;
  end;
  word_r: record              -- SRAM word, ghost number of the record written
    written: boolean;
    seq: seq_t;
  end;
  access_r: record
    valid: boolean;
    traced: boolean;
    seq: seq_t;
  end;
  entry_r: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- CORE
  next_seq: seq_t;
  pending: array [0..REORDER-1] of pending_t;
  gap: 0..GAP;

  -- C1 REGISTERS
  c1: array [pipe_t] of access_r;

  -- WINDOW
  head_valid: boolean;
  head_seq: seq_t;
  slots: array [slot_t] of slot_r;
  sram: array [slot_t] of word_r;
  buffers: array [bank_t] of entry_r;
  late: entry_r;
  overrun: boolean;
  full_key_next: boolean;
  drops_pending: boolean;
  last_seen: entry_r;
  checkpoints: array [0..3] of entry_r;
  phase: 0..QUARTER-1;

  -- C4 LANES
  lane_wrong: array [pipe_t] of boolean;   -- read data not the record of the issued key

  -- GHOST CHECKS
  balance: count_t;
  watch: entry_r;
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

function bank_of(s: seq_t): bank_t;
begin
  return s % 2;
end;

function distance(origin: seq_t; point: seq_t): seq_t;
begin
  return (point + SEQS - origin) % SEQS;
end;

function offset_from(head: seq_t; s: seq_t): key_t;
begin
  return (key_of(s) + KEYS - key_of(head)) % KEYS;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

function not_passed(target: entry_r): boolean;
begin
  return target.valid & head_valid & offset_from(head_seq, target.seq) < WINDOW;
end;

function inside_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if slots[i].state = HELD then n := n + 1; endif;
  endfor;
  for b: bank_t do
    if buffers[b].valid then n := n + 1; endif;
  endfor;
  if late.valid then n := n + 1; endif;
  return n;
end;

function in_flight(): 0..REORDER;
var n: 0..REORDER;
begin
  n := 0;
  for i: 0..REORDER-1 do
    if pending[i] != NONE then n := n + 1; endif;
  endfor;
  return n;
end;

-- NORMALIZATION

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
  for p: pipe_t do shift(c1[p].seq, base); endfor;
  for i: slot_t do shift(slots[i].seq, base); shift(sram[i].seq, base); endfor;
  for b: bank_t do shift(buffers[b].seq, base); endfor;
  shift(late.seq, base);
  shift(last_seen.seq, base);
  for i: 0..3 do shift(checkpoints[i].seq, base); endfor;
  shift(watch.seq, base);
end;

procedure forget(var e: entry_r);
begin
  e.valid := false;
  undefine e.seq;
end;

procedure stop_watch(s: seq_t);
begin
  if watch.valid & watch.seq = s then
    forget(watch);
    watch_age := 0;
  endif;
end;

-- STARTSTATE
-- ENABLE has just risen: the head is undefined and the window empty.

startstate
begin
  next_seq := 0;
  for i: 0..REORDER-1 do pending[i] := NONE; endfor;
  gap := 0;
  for p: pipe_t do
    c1[p].valid := false;
    c1[p].traced := false;
    undefine c1[p].seq;
    lane_wrong[p] := false;
  endfor;
  head_valid := false;
  undefine head_seq;
  for i: slot_t do
    slots[i].state := EMPTY;
    undefine slots[i].seq;
    sram[i].written := false;
    undefine sram[i].seq;
  endfor;
  for b: bank_t do forget(buffers[b]); endfor;
  forget(late);
  overrun := false;
  full_key_next := false;
  drops_pending := false;
  forget(last_seen);
  for i: 0..3 do forget(checkpoints[i]); endfor;
  phase := 0;
  balance := 0;
  forget(watch);
  watch_age := 0;
end;

-- CORE

ruleset kind: pending_t do
  rule "core moves to its next key"
    pending[REORDER-1] = NONE
    & (!head_valid | distance(head_seq, next_seq) < RUN_AHEAD)
    & (kind = NONE | in_flight() < IN_FLIGHT)
    & (kind != NONE | gap < GAP)
  ==>
  begin
    gap := (kind = NONE ? gap + 1 : 0);
    for i := 1 to REORDER-1 do
      pending[REORDER-i] := pending[REORDER-1-i];
    endfor;
    pending[0] := kind;
    next_seq := next(next_seq);
    normalize();
  end;
endruleset;

-- CLOCK CYCLE
-- pick0 and pick1 choose the pending keys presented on pipes 0 and 1
-- (REORDER for none), allowance is the credit given to the core.

ruleset pick0: 0..REORDER; pick1: 0..REORDER; allowance: 0..2; follow: boolean do
  rule "clock edge"
    (pick0 = REORDER | pending[pick0] != NONE)
    & (pick1 = REORDER | (pending[pick1] != NONE & pick1 != pick0))
    & (!follow | (!watch.valid & (c1[0].valid | c1[1].valid)))
  ==>
  var head: seq_t;                        -- head as it stands in C2
  var live: boolean;
  var o: key_t;
  var i: slot_t;
  var b: bank_t;
  var a: access_r;
  var port_free: array [bank_t] of boolean;
  var next_buffers: array [bank_t] of entry_r;
  var next_slots: array [slot_t] of slot_r;
  var next_sram: array [slot_t] of word_r;
  var touched: array [slot_t] of boolean;  -- slot changed by C2 this cycle
  var written: array [slot_t] of boolean;  -- SRAM write this cycle
  var next_late: entry_r;
  var next_wrong: array [pipe_t] of boolean;
  var credit: 0..2;
  var stop: boolean;
  var lane: 0..2;
  var target: entry_r;
  var holds: boolean;
  var newest: entry_r;
  var new_drop: boolean;
  var overflow_issued: boolean;
  begin
    new_drop := false;
    overflow_issued := false;
    -- C4 CHECKS
    for p: pipe_t do
      assert !lane_wrong[p] "data: the lane does not carry the record of its key";
    endfor;

    -- C2 WINDOW WRITE
    next_slots := slots;
    next_sram := sram;
    next_late := late;
    for j: slot_t do touched[j] := false; written[j] := false; endfor;
    live := head_valid;
    undefine head;
    if head_valid then head := head_seq; endif;
    if !live then
      if c1[0].valid then
        head := c1[0].seq; live := true;
      elsif c1[1].valid then
        head := c1[1].seq; live := true;
      endif;
    endif;

    -- bank buffers write first, reclassified against the live head
    for k: bank_t do
      port_free[k] := true;
      next_buffers[k] := buffers[k];
      if buffers[k].valid then
        port_free[k] := false;
        forget(next_buffers[k]);
        i := slot_of(buffers[k].seq);
        o := offset_from(head, buffers[k].seq);
        if o < WINDOW then
          if slots[i].state = EMPTY then
            next_slots[i].state := HELD;
            next_slots[i].seq := buffers[k].seq;
            next_sram[i].written := true;
            next_sram[i].seq := buffers[k].seq;
            touched[i] := true;
            written[i] := true;
          else
            new_drop := true;
            balance := balance - 1;
            stop_watch(buffers[k].seq);
          endif;
        else
          -- passed while it waited: treated as late
          assert o >= TOO_FAR_END "a buffered record found too far ahead";
          if !next_late.valid then
            next_late := buffers[k];
          else
            new_drop := true;
            balance := balance - 1;
            stop_watch(buffers[k].seq);
          endif;
        endif;
      endif;
    endfor;

    -- incoming accesses in port order
    for p: pipe_t do
      a := c1[p];
      if a.valid then
        i := slot_of(a.seq);
        b := bank_of(a.seq);
        o := offset_from(head, a.seq);
        if overrun | (o >= WINDOW & o < TOO_FAR_END) then
          last_seen.valid := true;
          last_seen.seq := a.seq;
        endif;
        if overrun & DROP_WHILE_OVERRUN then
          new_drop := true;
        elsif o < WINDOW then
          if !a.traced then
            if next_slots[i].state = EMPTY & !touched[i] then
              next_slots[i].state := SKIP;
              next_slots[i].seq := a.seq;
              touched[i] := true;
            endif;
          elsif port_free[b] then
            port_free[b] := false;
            if slots[i].state = EMPTY & !touched[i] then
              next_slots[i].state := HELD;
              next_slots[i].seq := a.seq;
              next_sram[i].written := true;
              next_sram[i].seq := a.seq;
              touched[i] := true;
              written[i] := true;
              balance := balance + 1;
              if follow then watch.valid := true; watch.seq := a.seq; watch_age := 0; endif;
            else
              new_drop := true;
            endif;
          elsif !next_buffers[b].valid then
            next_buffers[b].valid := true;
            next_buffers[b].seq := a.seq;
            balance := balance + 1;
            if follow then watch.valid := true; watch.seq := a.seq; watch_age := 0; endif;
          else
            new_drop := true;
            if MARK_LOST & next_slots[i].state = EMPTY & !touched[i] then
              next_slots[i].state := LOST;
              next_slots[i].seq := a.seq;
              touched[i] := true;
            endif;
          endif;
        elsif o < TOO_FAR_END | overrun then
          new_drop := true;
          overrun := true;
        elsif a.traced then
          if !next_late.valid then
            next_late.valid := true;
            next_late.seq := a.seq;
            balance := balance + 1;
          else
            new_drop := true;
          endif;
        endif;
      endif;
    endfor;

    -- C3 HEAD
    -- The head works on the registered state. The late register and the
    -- drop count it sees are the values before this cycle's C2.
    for p: pipe_t do next_wrong[p] := false; endfor;
    credit := allowance;
    lane := 0;
    stop := !head_valid;
    if head_valid & late.valid then
      stop := !SHARE_CYCLE;
      if credit > 0 then
        credit := credit - 1;
        lane := 1;
        if next_late.valid & next_late.seq = late.seq then forget(next_late); endif;
        balance := balance - 1;
      endif;
    elsif head_valid & drops_pending then
      stop := !SHARE_CYCLE;
      if credit > 0 then
        credit := credit - 1;
        lane := 1;
        overflow_issued := true;
      endif;
    endif;

    for step: 0..1 do
      if !stop then
        i := slot_of(head_seq);
        forget(target);
        if not_passed(checkpoints[3]) then target := checkpoints[3]; endif;
        if written[i] | buffers[bank_of(head_seq)].valid & slot_of(buffers[bank_of(head_seq)].seq) = i
           | (BYPASS_ALL_MARKS & touched[i]) then
          -- held-to-be: never passed as empty
          stop := true;
        else
          switch slots[i].state
          case HELD:
            if credit > 0 then
              assert slots[i].seq = head_seq "order: the record at the head is not the head's key";
              -- the SRAM returns its contents before this cycle's write
              next_wrong[lane] := !(sram[i].written & sram[i].seq = slots[i].seq);
              lane := lane + 1;
              credit := credit - 1;
              full_key_next := false;
              balance := balance - 1;
              stop_watch(slots[i].seq);
              assert !touched[i] "ownership: a slot emitted and written in one cycle";
              next_slots[i].state := EMPTY;
              undefine next_slots[i].seq;
              head_seq := next(head_seq);
            else
              stop := true;
            endif;
          case SKIP, LOST:
            assert !touched[i] "ownership: a slot passed and marked in one cycle";
            if slots[i].state = LOST then full_key_next := true; endif;
            next_slots[i].state := EMPTY;
            undefine next_slots[i].seq;
            head_seq := next(head_seq);
          case EMPTY:
            holds := false;
            for j: slot_t do
              if slots[j].state = HELD | written[j] then holds := true; endif;
            endfor;
            for k: bank_t do
              if buffers[k].valid | next_buffers[k].valid then holds := true; endif;
            endfor;
            if target.valid then
              assert distance(head_seq, target.seq) < KEYS "release passes a key beyond any written key";
              if touched[i] then
                error "ownership: a slot passed as lost while C2 marks it";
              endif;
              head_seq := next(head_seq);
              full_key_next := true;
            elsif overrun & !holds then
              head_seq := next(last_seen.seq);
              overrun := false;
              forget(last_seen);
              full_key_next := true;
              if CLEAR_AT_RESYNC then
                for j: slot_t do
                  next_slots[j].state := EMPTY;
                  undefine next_slots[j].seq;
                endfor;
                for j: 0..3 do forget(checkpoints[j]); endfor;
              endif;
              stop := true;
            else
              stop := true;
            endif;
          endswitch;
        endif;
      endif;
    endfor;

    if !head_valid & live then
      head_valid := true;
      head_seq := head;
    endif;

    -- quarter tick and checkpoint queue
    if CLEAR_PASSED_CHECKPOINTS then
      for j: 0..3 do
        if checkpoints[j].valid & !not_passed(checkpoints[j]) then forget(checkpoints[j]); endif;
      endfor;
    endif;
    if phase = QUARTER - 1 then
      phase := 0;
      forget(newest);
      for j: slot_t do
        if slots[j].state = HELD then
          if !newest.valid | offset_from(head_seq, slots[j].seq) > offset_from(head_seq, newest.seq) then
            newest.valid := true;
            newest.seq := slots[j].seq;
          endif;
        endif;
      endfor;
      checkpoints[3] := checkpoints[2];
      checkpoints[2] := checkpoints[1];
      checkpoints[1] := checkpoints[0];
      checkpoints[0] := newest;
    else
      phase := phase + 1;
    endif;

    -- bounded wait
    if watch.valid & allowance = 2 then
      watch_age := watch_age + 1;
      assert watch_age <= WAIT_LIMIT "wait: a record stays past the timeout with full credit";
    endif;

    -- CLOCK EDGE
    drops_pending := (drops_pending & !overflow_issued) | new_drop;
    slots := next_slots;
    sram := next_sram;
    buffers := next_buffers;
    late := next_late;
    lane_wrong := next_wrong;
    for j: slot_t do
      if slots[j].state = EMPTY then undefine slots[j].seq; endif;
      if slots[j].state != HELD then sram[j].written := false; undefine sram[j].seq; endif;
    endfor;

    -- C1 loads the accesses the core presents
    for p: pipe_t do
      c1[p].valid := false;
      c1[p].traced := false;
      undefine c1[p].seq;
    endfor;
    if pick0 != REORDER then
      c1[0].valid := true;
      c1[0].traced := (pending[pick0] = TRACED);
      c1[0].seq := (next_seq + SEQS - 1 - pick0) % SEQS;
      pending[pick0] := NONE;
    endif;
    if pick1 != REORDER then
      c1[1].valid := true;
      c1[1].traced := (pending[pick1] = TRACED);
      c1[1].seq := (next_seq + SEQS - 1 - pick1) % SEQS;
      pending[pick1] := NONE;
    endif;
    normalize();
  end;
endruleset;

-- INVARIANTS

invariant "data: every accepted record is held, buffered, late or counted"
  balance = inside_count();

invariant "ownership: every slot state belongs to a key in the window"
  forall j: slot_t do
    slots[j].state = EMPTY
    | (head_valid & distance(head_seq, slots[j].seq) < WINDOW & slot_of(slots[j].seq) = j)
  endforall;

invariant "ownership: a buffered record belongs to its bank"
  forall k: bank_t do
    !buffers[k].valid | bank_of(buffers[k].seq) = k
  endforall;
