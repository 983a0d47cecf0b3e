-- CONSTANTS

const
  RECORDS: 2;
  VALUES: 3;                      -- record values 0 to VALUES-1
  FORWARD_D2: true;
  FORWARD_D3: true;
  WRITE_AT_RESET: true;           -- the result register writes the SRAM at the reset edge
  SWEEP_AFTER_DRAIN: true;        -- the clear sweep waits for an empty pipeline

-- TYPES

type
  address_t: 0..RECORDS-1;
  value_t: 0..VALUES-1;

  -- NEW books one unit if within the limit, RELEASE takes one back (cancel or fill),
  -- READ and WRITE are position-record accesses over the config path, LIMIT writes the limit
  op_t: enum { OP_NONE, OP_NEW, OP_RELEASE, OP_READ, OP_WRITE, OP_LIMIT };

  issue_t: record
    op: op_t;
    address: address_t;
    data: value_t;                -- write data of WRITE and LIMIT
    limit: value_t;               -- limit SRAM read, NEW only
  end;

  read_t: record
    op: op_t;
    address: address_t;
    stored: value_t;              -- read data register, the write data for WRITE
    limit: value_t;
    match1: boolean;
    match2: boolean;
    match3: boolean;
  end;

  copy_t: record
    valid: boolean;
    address: address_t;
    value: value_t;
  end;

  phase_t: enum { CLEAR_IDLE, CLEAR_DRAIN, CLEAR_SWEEP };
  zeroing_t: record
    phase: phase_t;
    address: address_t;
  end;

var
  position: array [address_t] of value_t;     -- position SRAM, 1R1W
  limit: value_t;                             -- limit SRAM, 1RW
  read_out: value_t;                          -- position SRAM read port output
  issue: issue_t;
  read: read_t;
  d1: copy_t;                                 -- result register
  d1_write: boolean;                          -- accepted event or record write
  d2: copy_t;
  d3: copy_t;
  zeroing: zeroing_t;
  reference: array [address_t] of value_t;    -- record after every result registered so far, in issue order

-- COMMON PROCEDURES

procedure ClearIssue(var slot: issue_t);
begin
  slot.op := OP_NONE;
  undefine slot.address;
  undefine slot.data;
  undefine slot.limit;
end;

procedure ClearRead(var slot: read_t);
begin
  slot.op := OP_NONE;
  undefine slot.address;
  undefine slot.stored;
  undefine slot.limit;
  slot.match1 := false;
  slot.match2 := false;
  slot.match3 := false;
end;

procedure ClearCopy(var copy: copy_t);
begin
  copy.valid := false;
  undefine copy.address;
  undefine copy.value;
end;

procedure ClearZeroing();
begin
  zeroing.phase := CLEAR_IDLE;
  undefine zeroing.address;
end;

function RecordOp(op: op_t): boolean;
begin
  return op = OP_NEW | op = OP_RELEASE | op = OP_READ | op = OP_WRITE;
end;

function Hit(address: address_t; copy: copy_t): boolean;
begin
  if copy.valid then
    return copy.address = address;
  end;
  return false;
end;

function Empty(): boolean;
begin
  return issue.op = OP_NONE & read.op = OP_NONE & !d1.valid;
end;

-- check and compare, a rejected event books the record unchanged
function Accepted(op: op_t; old: value_t; bound: value_t): boolean;
begin
  switch op
  case OP_NEW:
    return old < VALUES - 1 & old + 1 <= bound;
  case OP_RELEASE:
    return old > 0;
  end;
  return false;
end;

function Book(op: op_t; old: value_t; bound: value_t): value_t;
begin
  if Accepted(op, old, bound) then
    if op = OP_NEW then
      return old + 1;
    end;
    return old - 1;
  end;
  return old;
end;

-- ONE CLOCK EDGE

procedure Clock(op: op_t; address: address_t; data: value_t; start_clear: boolean);
var
  next_issue: issue_t;
  next_read: read_t;
  next_d1: copy_t;
  next_d1_write: boolean;
  forwarded: value_t;
  sweep: boolean;
begin

  -- issue slot
  ClearIssue(next_issue);
  if op != OP_NONE then
    next_issue.op := op;
    if op != OP_LIMIT then
      next_issue.address := address;
    end;
    if op = OP_WRITE | op = OP_LIMIT then
      next_issue.data := data;
    end;
    if op = OP_NEW then
      next_issue.limit := limit;
    end;
  end;

  -- result stage, forwarding d1, d2, d3 in that order over the read data register
  ClearCopy(next_d1);
  next_d1_write := false;
  if RecordOp(read.op) then
    if read.match1 then
      forwarded := d1.value;
    elsif read.match2 & FORWARD_D2 then
      forwarded := d2.value;
    elsif read.match3 & FORWARD_D3 then
      forwarded := d3.value;
    else
      forwarded := read.stored;
    end;
    next_d1.valid := true;
    next_d1.address := read.address;
    if read.op = OP_WRITE then
      next_d1.value := forwarded;
      next_d1_write := true;
    else
      assert forwarded = reference[read.address] "stale record";
      next_d1.value := Book(read.op, forwarded, read.limit);
      next_d1_write := Accepted(read.op, forwarded, read.limit);
    end;
    reference[read.address] := next_d1.value;
  end;

  -- read data register and address matches for the next cycle, a record write forwards nothing
  ClearRead(next_read);
  next_read.op := issue.op;
  if RecordOp(issue.op) then
    next_read.address := issue.address;
  end;
  if issue.op = OP_WRITE then
    next_read.stored := issue.data;
  elsif RecordOp(issue.op) then
    next_read.stored := read_out;
    next_read.match1 := RecordOp(read.op) & read.address = issue.address;
    next_read.match2 := Hit(issue.address, d1);
    next_read.match3 := Hit(issue.address, d2);
  end;
  if issue.op = OP_NEW then
    next_read.limit := issue.limit;
  end;

  -- position SRAM, the read latched at this edge sees the old contents
  if next_issue.op = OP_NEW | next_issue.op = OP_RELEASE | next_issue.op = OP_READ then
    read_out := position[next_issue.address];
  else
    undefine read_out;
  end;
  sweep := zeroing.phase = CLEAR_SWEEP;
  if sweep then
    position[zeroing.address] := 0;
    reference[zeroing.address] := 0;
  elsif d1_write then
    position[d1.address] := d1.value;
  end;

  -- limit SRAM, written in its own issue slot
  if next_issue.op = OP_LIMIT then
    limit := next_issue.data;
  end;

  -- older copies
  d3 := d2;
  d2 := d1;
  d1 := next_d1;
  d1_write := next_d1_write;
  read := next_read;
  issue := next_issue;

  -- position clear, drain then sweep
  switch zeroing.phase
  case CLEAR_IDLE:
    if start_clear then
      zeroing.phase := CLEAR_DRAIN;
    end;
  case CLEAR_DRAIN:
    if op = OP_NONE & (Empty() | !SWEEP_AFTER_DRAIN) then
      zeroing.phase := CLEAR_SWEEP;
      zeroing.address := 0;
    end;
  case CLEAR_SWEEP:
    if zeroing.address = RECORDS - 1 then
      ClearZeroing();
    else
      zeroing.address := zeroing.address + 1;
    end;
  end;
end;

-- RESET STATE

startstate "power up"
begin
  for a: address_t do
    position[a] := 0;
    reference[a] := 0;
  end;
  limit := 0;
  undefine read_out;
  ClearIssue(issue);
  ClearRead(read);
  ClearCopy(d1);
  d1_write := false;
  ClearCopy(d2);
  ClearCopy(d3);
  ClearZeroing();
end;

-- CLOCK

rule "idle"
  true
==>
begin
  Clock(OP_NONE, 0, 0, false);
end;

-- events keep issuing while a clear drains the queues
ruleset a: address_t do
  rule "new order"
    zeroing.phase != CLEAR_SWEEP
  ==>
  begin
    Clock(OP_NEW, a, 0, false);
  end;

  rule "cancel or fill"
    zeroing.phase != CLEAR_SWEEP
  ==>
  begin
    Clock(OP_RELEASE, a, 0, false);
  end;

  rule "position read"
    zeroing.phase = CLEAR_IDLE
  ==>
  begin
    Clock(OP_READ, a, 0, false);
  end;
end;

ruleset a: address_t; v: value_t do
  rule "position write"
    zeroing.phase = CLEAR_IDLE
  ==>
  begin
    Clock(OP_WRITE, a, v, false);
  end;
end;

ruleset v: value_t do
  rule "limit write"
    zeroing.phase = CLEAR_IDLE
  ==>
  begin
    Clock(OP_LIMIT, 0, v, false);
  end;
end;

rule "clear start"
  zeroing.phase = CLEAR_IDLE
==>
begin
  Clock(OP_NONE, 0, 0, true);
end;

-- a core reset taken at this edge drops everything in flight
rule "core reset"
  true
==>
begin
  if zeroing.phase = CLEAR_SWEEP then
    position[zeroing.address] := 0;
    reference[zeroing.address] := 0;
  elsif d1_write & WRITE_AT_RESET then
    position[d1.address] := d1.value;
  end;
  undefine read_out;
  ClearIssue(issue);
  ClearRead(read);
  ClearCopy(d1);
  d1_write := false;
  ClearCopy(d2);
  ClearCopy(d3);
  ClearZeroing();

  for a: address_t do
    assert position[a] = reference[a] "record not fully booked at reset";
  end;
end;
