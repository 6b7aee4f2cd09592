-- ============================================================================
-- bank_ownership.m
-- Vector bank ownership between host and player
-- ============================================================================

const
  BANKS:  2;
  ROWS:   2;
  DEPTH:  2;

type
  bank_t:   0..BANKS-1;
  row_t:    0..ROWS-1;
  slot_t:   0..DEPTH-1;
  count_t:  0..DEPTH;
  kind_t:   enum { VECTOR, ENDREC };
  opcode_t: enum { LOAD, ARM, DISARM, START, STOP };
  status_t: enum { OK, REJECTED };

  address_t: record
    bank: bank_t;
    row:  row_t;
  end;

  fetched_t: record
    address: address_t;
    kind:    kind_t;
    pattern: boolean;
    squash:  boolean;
  end;

  request_t: record
    valid:   boolean;
    opcode:  opcode_t;
    address: address_t;
    kind:    kind_t;
  end;

  write_t: record
    valid:   boolean;
    address: address_t;
    kind:    kind_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  memory:       array [bank_t] of array [row_t] of kind_t;
  version:      array [bank_t] of boolean;
  loaded:       array [bank_t] of boolean;
  armed:        array [bank_t] of boolean;
  taken:        array [bank_t] of boolean;

  request:      request_t;
  write:        write_t;

  running:      boolean;
  pattern:      boolean;
  fetch:        address_t;
  expect:       address_t;
  made:         boolean;
  flight:       array [slot_t] of fetched_t;
  flight_count: count_t;
  fifo:         array [slot_t] of fetched_t;
  fifo_count:   count_t;

  ended:        boolean;
  stopped:      boolean;
  underrun:     boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function next_address(a: address_t): address_t;
var n: address_t;
begin
  n := a;
  if a.row = ROWS-1 then
    n.row := 0;
    if a.bank = BANKS-1 then n.bank := 0; else n.bank := a.bank + 1; endif;
  else
    n.row := a.row + 1;
  endif;
  return n;
end;

function live_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < flight_count & !flight[i].squash then n := n + 1; endif;
  endfor;
  return n;
end;

function player_waiting(): boolean;
begin
  return running & !armed[fetch.bank];
end;

procedure halt();
begin
  running := false;

  -- disarm every bank
  for b: bank_t do armed[b] := false; endfor;

  -- discard prefetch, kill reads in flight
  for i: slot_t do
    if i < flight_count then flight[i].squash := true; endif;
    undefine fifo[i];
  endfor;
  fifo_count := 0;

  undefine fetch;
  undefine expect;
  made := false;
end;

procedure reply(opcode: opcode_t; result: status_t);
begin
  if !request.valid then error "response without a request"; endif;
  if request.opcode != opcode then error "response to another request"; endif;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for b: bank_t do
    armed[b]   := false;
    taken[b]   := false;
    version[b] := false;
    loaded[b]  := false;
    for r: row_t do
      memory[b][r] := VECTOR;
    endfor;
  endfor;

  undefine request;
  request.valid := false;
  undefine write;
  write.valid := false;

  running := false;
  pattern := false;
  undefine fetch;
  undefine expect;
  made := false;
  undefine flight;
  flight_count := 0;
  undefine fifo;
  fifo_count := 0;

  ended    := false;
  stopped  := false;
  underrun := false;
end;

-- ============================================================================
-- Host
-- ============================================================================

-- End records are loaded into bank 0 only, which keeps the end in mid-bank
-- and in the last row while halving the memory states.
ruleset b: bank_t; r: row_t; k: kind_t do
  rule "host LOAD"
    !request.valid & (k = VECTOR | b = 0)
  ==>
  begin
    request.valid          := true;
    request.opcode         := LOAD;
    request.address.bank   := b;
    request.address.row    := r;
    request.kind           := k;
  end;
end;

ruleset b: bank_t do
  rule "host ARM"
    !request.valid
  ==>
  begin
    request.valid        := true;
    request.opcode       := ARM;
    request.address.bank := b;
  end;

  rule "host DISARM"
    !request.valid
  ==>
  begin
    request.valid        := true;
    request.opcode       := DISARM;
    request.address.bank := b;
  end;
end;

ruleset b: bank_t; r: row_t do
  rule "host START"
    !request.valid
  ==>
  begin
    request.valid        := true;
    request.opcode       := START;
    request.address.bank := b;
    request.address.row  := r;
  end;
end;

rule "host STOP"
  !request.valid
==>
begin
  request.valid  := true;
  request.opcode := STOP;
end;

-- ============================================================================
-- Engine
-- ============================================================================

-- A request waits until the previous load word is in its bank, so an ARM can
-- never overtake the write that it is meant to cover.
rule "engine decodes request"
  request.valid & !write.valid
==>
var b: bank_t;
begin
  if request.opcode != STOP then
    b := request.address.bank;
  endif;

  switch request.opcode
  case LOAD:
    if armed[b] then
      reply(LOAD, REJECTED);
    else
      write.valid   := true;
      write.address := request.address;
      write.kind    := request.kind;
      loaded[b]     := !loaded[b];
      reply(LOAD, OK);
    endif;

  case ARM:
    armed[b] := true;
    taken[b] := false;
    reply(ARM, OK);

  case DISARM:
    if running then
      reply(DISARM, REJECTED);
    else
      armed[b] := false;
      reply(DISARM, OK);
    endif;

  case START:
    if running | !armed[b] then
      reply(START, REJECTED);
    else
      running  := true;
      pattern  := !pattern;
      fetch    := request.address;
      expect   := request.address;
      made     := false;
      ended    := false;
      stopped  := false;
      underrun := false;
      reply(START, OK);
    endif;

  case STOP:
    if running then
      halt();
      stopped := true;
    endif;
    reply(STOP, OK);
  endswitch;

  undefine request;
  request.valid := false;
end;

rule "bank write"
  write.valid
==>
begin
  assert !armed[write.address.bank] "host write into an armed bank";
  memory[write.address.bank][write.address.row] := write.kind;
  version[write.address.bank] := !version[write.address.bank];
  undefine write;
  write.valid := false;
end;

-- ============================================================================
-- Player
-- ============================================================================

rule "player issues read"
  running & armed[fetch.bank]
  & flight_count < DEPTH
  & fifo_count + live_flight() < DEPTH
==>
begin
  assert armed[fetch.bank] "player read of an unarmed bank";
  assert !(write.valid & write.address.bank = fetch.bank)
    "player read of a bank that the host is writing";
  assert version[fetch.bank] = loaded[fetch.bank]
    "player read a bank older than the last load";

  flight[flight_count].address := fetch;
  flight[flight_count].kind    := memory[fetch.bank][fetch.row];
  flight[flight_count].pattern := pattern;
  flight[flight_count].squash  := false;
  flight_count := flight_count + 1;
  taken[fetch.bank] := true;

  -- last row releases the bank
  if fetch.row = ROWS-1 then
    armed[fetch.bank] := false;
  endif;

  fetch := next_address(fetch);
end;

rule "read data reaches prefetch"
  flight_count > 0
==>
var head: fetched_t;
begin
  head := flight[0];

  -- shift the read pipeline
  for i: slot_t do
    if i < DEPTH-1 then flight[i] := flight[i+1]; endif;
  endfor;
  undefine flight[DEPTH-1];
  flight_count := flight_count - 1;

  if !head.squash then
    if !running then error "read data while idle"; endif;
    assert head.pattern = pattern "read data of an earlier pattern";
    assert fifo_count < DEPTH "prefetch overflow";
    fifo[fifo_count] := head;
    fifo_count := fifo_count + 1;
  endif;
end;

rule "parser consumes word"
  running & fifo_count > 0
==>
var head: fetched_t;
begin
  head := fifo[0];
  assert head.pattern = pattern "word of an earlier pattern consumed";
  assert head.address = expect "word consumed out of address order";

  for i: slot_t do
    if i < DEPTH-1 then fifo[i] := fifo[i+1]; endif;
  endfor;
  undefine fifo[DEPTH-1];
  fifo_count := fifo_count - 1;

  if head.kind = ENDREC then
    halt();
    ended := true;
  else
    made   := true;
    expect := next_address(expect);
  endif;
end;

-- Underrun needs an empty read pipeline as well as an empty prefetch, because
-- a word still in flight may be the end record.
rule "player underrun"
  player_waiting() & made & fifo_count = 0 & live_flight() = 0
==>
begin
  halt();
  underrun := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "armed bank never has a write queued"
  write.valid -> !armed[write.address.bank];

invariant "bank matches the host image outside a write"
  forall b: bank_t do
    (write.valid & write.address.bank = b) | version[b] = loaded[b]
  end;

invariant "idle player holds nothing"
  !running -> (fifo_count = 0 & live_flight() = 0);

invariant "idle player returns every bank it read"
  !running -> forall b: bank_t do !(armed[b] & taken[b]) end;

invariant "one sticky cause at a time"
  !(ended & stopped) & !(ended & underrun) & !(stopped & underrun);

liveness "player can leave every wait"
  !player_waiting();

liveness "host can reach a free memory"
  !running & !request.valid & !write.valid & flight_count = 0
  & forall b: bank_t do !armed[b] end;
