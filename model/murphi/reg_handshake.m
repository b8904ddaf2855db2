-- Register port handshake between reg_clk and core_clk, at the message level.
--
-- Each two-flop synchronizer is a queue of level changes that the receiving
-- side takes one at a time. A synchronizer held in reset keeps nothing and
-- samples the live level when it is released. While its side waits out the
-- settle window after a reset, only the latest level matters, so the queue
-- keeps just that. A high level that a reset of its sender cuts short may be
-- lost, since it can be shorter than a receiving clock period. Every other
-- level lasts at least two receiving edges and is seen.
--
-- Left out:
--   clock periods and edge counts. The two settle windows after a reset are
--     abstracted as "everything in flight has arrived", and the specification
--     derives their cycle counts from the clock periods.
--   metastability and skew of the held payload and read data bits. The model
--     checks instead that the payload is never reloaded while the core can
--     still use it.
--   the table banks and the wait for an insert edge, which only delay the core
--     access by a bounded number of cycles.
--   more than two addresses and two data values.
--   functional reads and the status registers.
--
-- Setting any of the three switches below to false gives the counterexample
-- that its fix removes.

const
  ADDRESSES: 2;
  VALUES: 2;
  TAGS: 4;
  CORE_SETTLE: true;      -- core ignores the request until in-flight levels arrive
  REG_SETTLE: true;       -- reg side starts nothing until the core has gone idle
  DROP_ON_ACK: true;      -- reg side drops its request as soon as the ack arrives

type
  address_t: 0..ADDRESSES-1;
  value_t: 0..VALUES-1;
  tag_t: 0..TAGS-1;
  pending_t: 0..3;
  count_t: 0..3;

  request_t: record
    write: boolean;
    address: address_t;
    data: value_t;
    tag: tag_t;
  end;

  word_t: record
    value: value_t;
    tag: tag_t;
  end;

  master_state_t: enum { M_IDLE, M_REQUEST, M_DROP };
  reg_state_t: enum { R_RESET, R_SETTLE, R_IDLE, R_WAIT, R_HOLD, R_ACKED };
  core_state_t: enum { C_RESET, C_SETTLE, C_IDLE, C_ACCESS, C_ACKED };

var
  -- MASTER
  master: master_state_t;
  reg_req: boolean;
  master_request: request_t;
  latest_tag: tag_t;

  -- REG SIDE
  reg_state: reg_state_t;
  request_cross: boolean;     -- level into the core synchronizer
  reg_ack: boolean;
  reg_rdata: word_t;          -- no reset
  held: request_t;            -- payload registers, no reset

  -- CORE SIDE
  core_state: core_state_t;
  core_ack: boolean;
  core_rdata: word_t;         -- no reset

  -- SYNCHRONIZERS
  request_seen: boolean;
  request_pending: pending_t;
  ack_seen: boolean;
  ack_pending: pending_t;

  -- TABLES AND BOOKKEEPING
  memory: array [address_t] of value_t;
  applied: count_t;           -- applications of the latest write
  resets_in_request: count_t; -- resets since the latest request, 2 for two or more
  resets_done: boolean;

-- LEVEL CHANGES INTO THE CORE
procedure send_request(level: boolean);
begin
  request_cross := level;
  if core_state = C_SETTLE then
    request_pending := (level != request_seen ? 1 : 0);
  elsif core_state != C_RESET then
    assert request_pending < 3 "request synchronizer queue overflow";
    request_pending := request_pending + 1;
  end;
end;

-- LEVEL CHANGES INTO THE REG SIDE
procedure send_ack(level: boolean);
begin
  core_ack := level;
  if reg_state = R_SETTLE then
    ack_pending := (level != ack_seen ? 1 : 0);
  elsif reg_state != R_RESET then
    assert ack_pending < 3 "ack synchronizer queue overflow";
    ack_pending := ack_pending + 1;
  end;
end;

procedure count_reset();
begin
  if resets_in_request < 2 then
    resets_in_request := resets_in_request + 1;
  end;
end;

startstate
begin
  master := M_IDLE;
  reg_req := false;
  undefine master_request;
  latest_tag := 0;
  reg_state := R_IDLE;
  request_cross := false;
  reg_ack := false;
  undefine reg_rdata;
  undefine held;
  core_state := C_IDLE;
  core_ack := false;
  core_rdata.value := 0;
  core_rdata.tag := 0;
  request_seen := false;
  request_pending := 0;
  ack_seen := false;
  ack_pending := 0;
  for a: address_t do
    memory[a] := 0;
  end;
  applied := 0;
  resets_in_request := 0;
  resets_done := false;
end;

-- MASTER

ruleset write: boolean; address: address_t; data: value_t do
  rule "master raises a request"
    master = M_IDLE & !reg_ack
  ==>
  var fresh: tag_t;
  begin
    -- pick a tag that no register still holds, so that stale data is told apart
    fresh := latest_tag;
    for t: tag_t do
      if t != latest_tag & t != core_rdata.tag & (isundefined(held.tag) | t != held.tag) then
        fresh := t;
      end;
    end;
    assert fresh != latest_tag "no free tag";
    latest_tag := fresh;
    master_request.write := write;
    master_request.address := address;
    if write then
      master_request.data := data;
    else
      undefine master_request.data;
    end;
    master_request.tag := latest_tag;
    applied := 0;
    resets_in_request := 0;
    reg_req := true;
    master := M_REQUEST;
  end;
end;

rule "master takes the acknowledge"
  master = M_REQUEST & reg_ack
==>
begin
  if master_request.write then
    assert applied >= 1 "write acknowledged but never applied";
  else
    assert reg_rdata.tag = master_request.tag "read data belongs to another access";
    assert reg_rdata.value = memory[master_request.address] "read data differs from the word";
  end;
  reg_req := false;
  master := M_DROP;
end;

rule "master sees the acknowledge fall"
  master = M_DROP & !reg_ack
==>
begin
  undefine master_request;
  master := M_IDLE;
end;

invariant "no acknowledge without a request"
  !(master = M_IDLE & reg_ack);

-- REG SIDE

rule "reg side starts the crossing"
  reg_state = R_IDLE & reg_req & !ack_seen
==>
begin
  assert !(core_state = C_ACCESS
           | (core_state = C_IDLE & request_pending > 0)
           | (core_state = C_ACKED & request_pending > 1)) "payload reloaded while the core may use it";
  held := master_request;
  send_request(true);
  reg_state := R_WAIT;
end;

rule "reg side takes the ack level"
  ack_pending > 0 & reg_state != R_RESET
==>
var level: boolean;
begin
  level := !ack_seen;
  ack_seen := level;
  ack_pending := ack_pending - 1;
  switch reg_state
    case R_SETTLE:
    case R_WAIT:
      assert level "ack fell while waiting for it";
      reg_rdata := core_rdata;
      reg_ack := true;
      if DROP_ON_ACK then
        send_request(false);
        reg_state := R_ACKED;
      else
        reg_state := R_HOLD;
      end;
    case R_ACKED:
      assert !level "second ack rise for one request";
    else
      error "ack level changed in a state that does not expect it";
  end;
end;

rule "reg side drops a held request"
  reg_state = R_HOLD & !reg_req
==>
begin
  send_request(false);
  reg_state := R_ACKED;
end;

rule "reg side ends the handshake"
  reg_state = R_ACKED & !reg_req & !ack_seen
==>
begin
  reg_ack := false;
  undefine reg_rdata;
  if core_state = C_IDLE then
    undefine held;
  end;
  reg_state := R_IDLE;
end;

rule "reg side settles"
  reg_state = R_SETTLE
  & (!REG_SETTLE | (request_pending = 0 & ack_pending = 0 & core_state != C_ACCESS & core_state != C_ACKED))
==>
begin
  reg_state := R_IDLE;
end;

-- CORE SIDE

rule "core takes the request level"
  request_pending > 0 & (core_state = C_SETTLE | core_state = C_IDLE | core_state = C_ACKED)
==>
var level: boolean;
begin
  level := !request_seen;
  request_seen := level;
  request_pending := request_pending - 1;
  switch core_state
    case C_SETTLE:
    case C_IDLE:
      assert level "request fell while the core was idle";
      core_state := C_ACCESS;
    case C_ACKED:
      assert !level "request rose while the core held its ack";
      send_ack(false);
      core_state := C_IDLE;
  end;
end;

rule "core does the access"
  core_state = C_ACCESS
==>
begin
  if held.write then
    memory[held.address] := held.data;
    if held.tag = latest_tag & applied < 3 then
      applied := applied + 1;
    end;
    assert applied <= 1 + resets_in_request | resets_in_request = 2 "write applied more than once per reset";
  else
    core_rdata.value := memory[held.address];
    core_rdata.tag := held.tag;
  end;
  send_ack(true);
  core_state := C_ACKED;
end;

rule "core settles"
  core_state = C_SETTLE
  & (!CORE_SETTLE | (request_pending = 0 & ack_pending = 0))
==>
begin
  if request_seen then
    core_state := C_ACCESS;
  else
    core_state := C_IDLE;
  end;
end;

-- RESETS

ruleset lose_pulse: boolean; master_too: boolean do
  rule "reg side reset asserts"
    !resets_done & reg_state != R_RESET
  ==>
  begin
    count_reset();
    if request_cross then
      if lose_pulse & request_pending > 0 & core_state != C_RESET then
        request_pending := request_pending - 1;
        request_cross := false;
      else
        send_request(false);
      end;
    end;
    reg_ack := false;
    undefine reg_rdata;
    ack_seen := false;
    ack_pending := 0;
    reg_state := R_RESET;
    if master_too then
      reg_req := false;
      undefine master_request;
      master := M_IDLE;
    end;
  end;
end;

rule "reg side reset releases"
  reg_state = R_RESET
==>
begin
  ack_seen := false;
  ack_pending := (core_ack ? 1 : 0);
  reg_state := R_SETTLE;
end;

ruleset lose_pulse: boolean do
  rule "core reset asserts"
    !resets_done & core_state != C_RESET
  ==>
  begin
    count_reset();
    if core_ack then
      if lose_pulse & ack_pending > 0 & reg_state != R_RESET then
        ack_pending := ack_pending - 1;
        core_ack := false;
      else
        send_ack(false);
      end;
    end;
    request_seen := false;
    request_pending := 0;
    core_state := C_RESET;
  end;
end;

rule "core reset releases"
  core_state = C_RESET
==>
begin
  request_seen := false;
  request_pending := (request_cross ? 1 : 0);
  core_state := C_SETTLE;
end;

rule "no more resets"
  !resets_done
==>
begin
  resets_done := true;
end;

-- PROPERTIES

liveness "handshake returns to idle after the last reset"
  resets_done & master = M_IDLE & reg_state = R_IDLE & core_state = C_IDLE
  & !reg_ack & !core_ack & !request_cross & request_pending = 0 & ack_pending = 0;
