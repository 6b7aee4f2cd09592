-- ============================================================================
-- fail_log.m
-- Fail-log FIFO writer, reader and clear, cycle by cycle
-- ============================================================================

const
  CAPACITY:  2;
  NUMBERS:   4;
  OVERFLOWS: 2;

type
  entry_t:    0..CAPACITY-1;
  held_t:     0..CAPACITY;
  number_t:   0..NUMBERS-1;
  overflow_t: 0..OVERFLOWS;
  asked_t:    1..CAPACITY+1;
  opcode_t:   enum { READ_LOG, CLEAR_LOG };

  request_t: record
    valid:  boolean;
    opcode: opcode_t;
    asked:  asked_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  entries:      array [entry_t] of number_t;
  write_ptr:    entry_t;
  read_ptr:     entry_t;
  held:         held_t;
  overflow:     overflow_t;
  vector:       number_t;

  request:      request_t;
  reading:      boolean;
  remaining:    held_t;

  -- reference queue and checker state
  queue:        array [entry_t] of number_t;
  queue_count:  held_t;
  dropped:      overflow_t;
  written:      array [entry_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function step(e: entry_t): entry_t;
begin
  if e = CAPACITY-1 then return 0; else return e + 1; endif;
end;

function least(a: held_t; b: asked_t): held_t;
begin
  if a < b then return a; else return b; endif;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine entries;
  write_ptr := 0;
  read_ptr  := 0;
  held      := 0;
  overflow  := 0;
  vector    := 0;

  undefine request;
  request.valid := false;
  reading := false;
  undefine remaining;

  undefine queue;
  queue_count := 0;
  dropped     := 0;
  for e: entry_t do written[e] := false; endfor;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset n: asked_t do
  rule "host READ_LOG"
    !request.valid
  ==>
  begin
    request.valid  := true;
    request.opcode := READ_LOG;
    request.asked  := n;
  end;
end;

rule "host CLEAR"
  !request.valid
==>
begin
  request.valid  := true;
  request.opcode := CLEAR_LOG;
end;

-- ============================================================================
-- One pattern clock cycle
-- ============================================================================

-- Every decision below uses the values registered at the start of the cycle.
-- A write while full is dropped even when the reader frees an entry in the
-- same cycle, because that entry is the one being read.
ruleset fail: boolean; ready: boolean do
  rule "cycle"
    true
  ==>
  var start:  held_t;
      emptying:  boolean;
      header: boolean;
      room:   boolean;
      read:   boolean;
      write:  boolean;
      lost:   boolean;
  begin
    start := held;

    -- engine decode
    emptying  := !reading & request.valid & request.opcode = CLEAR_LOG;
    header := !reading & request.valid & request.opcode = READ_LOG;

    -- port B read
    read := reading & remaining > 0 & ready;
    if read then
      assert held > 0 "read of an empty log";
      assert written[read_ptr] "read of an unwritten entry";
      assert queue_count > 0 & entries[read_ptr] = queue[0]
        "record out of order or lost";
    endif;

    -- port A write
    write := fail & (start < CAPACITY | emptying);
    lost  := fail & !write;
    if read & write & read_ptr = write_ptr then
      error "entry written and read in one cycle";
    endif;

    -- reference queue
    room := emptying | queue_count < CAPACITY;
    if emptying then
      undefine queue;
      queue_count := 0;
      dropped     := 0;
    endif;
    if read then
      for e: entry_t do
        if e + 1 < queue_count then queue[e] := queue[e+1]; endif;
      endfor;
      undefine queue[CAPACITY-1];
      queue_count := queue_count - 1;
    endif;
    if fail then
      if room then
        queue[queue_count] := vector;
        queue_count := queue_count + 1;
      elsif dropped < OVERFLOWS then
        dropped := dropped + 1;
      endif;
    endif;

    -- clear empties the log but keeps a record written in the same cycle
    if emptying then
      for e: entry_t do written[e] := false; endfor;
      read_ptr := write_ptr;
      held     := 0;
      overflow := 0;
    endif;

    if read then
      written[read_ptr] := false;
      read_ptr  := step(read_ptr);
      held      := held - 1;
      remaining := remaining - 1;
    endif;

    if write then
      entries[write_ptr] := vector;
      written[write_ptr] := true;
      write_ptr := step(write_ptr);
      held      := held + 1;
    endif;

    if lost & overflow < OVERFLOWS then
      overflow := overflow + 1;
    endif;

    if fail then
      vector := (vector + 1) % NUMBERS;
    endif;

    -- response framing
    if header then
      reading   := true;
      remaining := least(start, request.asked);
    elsif reading & remaining = 0 then
      reading := false;
      undefine remaining;
    endif;

    if emptying | header then
      undefine request;
      request.valid := false;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "log holds the reference queue"
  held = queue_count;

invariant "overflow counts every dropped record"
  overflow = dropped;

invariant "response never asks beyond the log"
  reading -> remaining <= held;

liveness "response completes"
  !reading;

liveness "log can be emptied"
  held = 0 & !reading;
