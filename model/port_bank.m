-- CONSTANTS

const
  PORTS: 2;
  BANKS: 1;
  QUEUE_DEPTH: 2;
  REQUEST_CREDITS: QUEUE_DEPTH + 1;
  RESPONSE_DEPTH: 3;
  RESPONSE_CREDITS: RESPONSE_DEPTH;
  OUTPUT_DEPTH: 4;
  OUTPUT_RESERVE: true;           -- issue only while the output queue can take every event in flight
  MAX_OUTSTANDING: 15;
  OFFERS: 9;                      -- (BANKS + 2) ^ PORTS
  CONFIGS: 1;                     -- 1 for none, 2 ^ BANKS for every bank, 2 for bank 0 alone
  LOCAL_REJECTS: false;           -- port 0 sends port rejects
  OTHER_SOURCES: 4;               -- merge sources of port 0 that stand for the rest of a real port
  OTHERS: 2;                      -- 2 when they request together, 1 for none
  LOCAL_SOURCE: BANKS + OTHER_SOURCES;

-- TYPES

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  offer_t: 0..BANKS+1;            -- 0 none, 1..BANKS to bank offer-1, BANKS+1 local reject
  source_t: 0..LOCAL_SOURCE;      -- bank FIFOs, other banks, then the local reject
  select_t: 0..LOCAL_SOURCE+1;    -- LOCAL_SOURCE+1 selects nothing
  count_t: 0..MAX_OUTSTANDING;

  route_kind_t: enum { ROUTE_EMPTY, ROUTE_BANK, ROUTE_LOCAL };
  route_t: record
    kind: route_kind_t;
    bank: bank_t;
    marked: boolean;
  end;

  boundary_t: record
    valid: boolean;
    marked: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    marked: array [0..QUEUE_DEPTH-1] of boolean;
  end;

  response_t: record
    count: 0..RESPONSE_DEPTH;
    marked: array [0..RESPONSE_DEPTH-1] of boolean;
  end;

  slot_kind_t: enum { SLOT_EMPTY, SLOT_EVENT, SLOT_CONFIG };
  slot_t: record
    kind: slot_kind_t;
    port: port_t;
    marked: boolean;
  end;

  token_t: record
    port: port_t;
    marked: boolean;
  end;

  output_t: record
    count: 0..OUTPUT_DEPTH;
    entry: array [0..OUTPUT_DEPTH-1] of token_t;
  end;

  config_t: enum { CONFIG_IDLE, CONFIG_PENDING, CONFIG_BUSY };

  port_state_t: record
    route: route_t;
    credit: array [bank_t] of 0..REQUEST_CREDITS;
    response: array [bank_t] of response_t;
    merge_next: source_t;
    rs_credit: array [bank_t] of boolean;
    outstanding: array [bank_t] of count_t;
  end;

  bank_state_t: record
    boundary: array [port_t] of boundary_t;
    queue: array [port_t] of queue_t;
    cr_pop: array [port_t] of boolean;
    arbiter_next: port_t;
    issue: slot_t;
    read: slot_t;
    result: slot_t;
    output: output_t;
    rs_count: array [port_t] of 0..RESPONSE_CREDITS;
    verdict: slot_t;
    config: config_t;
  end;

  -- one marked event, and the number of its port's events on its bank still ahead of it
  watch_t: record
    active: boolean;
    port: port_t;
    bank: bank_t;
    ahead: count_t;
  end;

  state_t: record
    port: array [port_t] of port_state_t;
    bank: array [bank_t] of bank_state_t;
    watch: watch_t;
  end;

var
  s: state_t;

-- COMMON PROCEDURES

procedure ClearSlot(var slot: slot_t);
begin
  slot.kind := SLOT_EMPTY;
  undefine slot.port;
  undefine slot.marked;
end;

procedure ClearRoute(var route: route_t);
begin
  route.kind := ROUTE_EMPTY;
  undefine route.bank;
  undefine route.marked;
end;

procedure ClearWatch(var watch: watch_t);
begin
  watch.active := false;
  undefine watch.port;
  undefine watch.bank;
  undefine watch.ahead;
end;

procedure PopQueue(var queue: queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue.count then
      queue.marked[i] := queue.marked[i+1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.marked[queue.count];
end;

procedure PopResponse(var response: response_t);
begin
  for i: 0..RESPONSE_DEPTH-2 do
    if i + 1 < response.count then
      response.marked[i] := response.marked[i+1];
    end;
  end;
  response.count := response.count - 1;
  undefine response.marked[response.count];
end;

procedure PopOutput(var output: output_t);
begin
  for i: 0..OUTPUT_DEPTH-2 do
    if i + 1 < output.count then
      output.entry[i] := output.entry[i+1];
    end;
  end;
  output.count := output.count - 1;
  undefine output.entry[output.count];
end;

function Digit(value: 0..63; base: 2..4; position: 0..3): 0..3;
var
  rest: 0..63;
begin
  rest := value;
  for i: 0..3 do
    if i = position then
      return rest % base;
    end;
    rest := rest / base;
  end;
  return 0;
end;

function Offer(offers: 0..OFFERS-1; p: port_t): offer_t;
begin
  return Digit(offers, BANKS + 2, p);
end;

function ConfigBit(config: 0..CONFIGS-1; b: bank_t): boolean;
begin
  return Digit(config, 2, b) = 1;
end;

function EventOf(slot: slot_t; p: port_t): 0..1;
begin
  if slot.kind = SLOT_EVENT then
    if slot.port = p then
      return 1;
    end;
  end;
  return 0;
end;

function EventCount(slot: slot_t): 0..1;
begin
  if slot.kind = SLOT_EVENT then
    return 1;
  end;
  return 0;
end;

function RouteTo(p: port_t; b: bank_t): 0..1;
begin
  if s.port[p].route.kind = ROUTE_BANK then
    if s.port[p].route.bank = b then
      return 1;
    end;
  end;
  return 0;
end;

function Pulse(bit: boolean): 0..1;
begin
  if bit then
    return 1;
  end;
  return 0;
end;

-- ARBITRATION

-- merge at the port, round robin over the bank FIFOs, the other banks and the local reject
function MergeSelect(p: port_t; others: 0..OTHERS-1): select_t;
var
  j: source_t;
begin
  j := s.port[p].merge_next;
  for k: source_t do
    if j < BANKS then
      if s.port[p].response[j].count > 0 then
        return j;
      end;
    elsif j < LOCAL_SOURCE then
      if p = 0 & others = 1 then
        return j;
      end;
    else
      if s.port[p].route.kind = ROUTE_LOCAL then
        return j;
      end;
    end;
    if j = LOCAL_SOURCE then
      j := 0;
    else
      j := j + 1;
    end;
  end;
  return LOCAL_SOURCE + 1;
end;

function RouteFrees(p: port_t; others: 0..OTHERS-1): boolean;
begin
  if s.port[p].route.kind = ROUTE_LOCAL then
    return MergeSelect(p, others) = LOCAL_SOURCE;
  end;
  return true;
end;

function Requesting(b: bank_t; p: port_t): boolean;
begin
  return s.bank[b].queue[p].count > 0 | s.bank[b].boundary[p].valid;
end;

function IssueAllowed(b: bank_t): boolean;
var
  pending: 0..OUTPUT_DEPTH+3;
begin
  if OUTPUT_RESERVE then
    pending := s.bank[b].output.count + EventCount(s.bank[b].issue) + EventCount(s.bank[b].read) + EventCount(s.bank[b].result);
    return pending < OUTPUT_DEPTH;
  end;
  return s.bank[b].output.count < OUTPUT_DEPTH;
end;

-- eight ports in the RTL
function ArbiterSelect(b: bank_t): 0..PORTS;
var
  p: port_t;
begin
  if !IssueAllowed(b) then
    return PORTS;
  end;
  p := s.bank[b].arbiter_next;
  for k: port_t do
    if Requesting(b, p) then
      return p;
    end;
    if p = PORTS - 1 then
      p := 0;
    else
      p := p + 1;
    end;
  end;
  return PORTS;
end;

-- ENVIRONMENT

function InputsLegal(offers: 0..OFFERS-1; marked: 0..PORTS; config: 0..CONFIGS-1; others: 0..OTHERS-1): boolean;
var
  offer: offer_t;
  b: bank_t;
begin
  if marked < PORTS then
    if marked != 0 | s.watch.active then
      return false;
    end;
    offer := Offer(offers, marked);
    if offer = 0 | offer = BANKS + 1 then
      return false;
    end;
  end;
  for p: port_t do
    offer := Offer(offers, p);
    if offer = BANKS + 1 & (p != 0 | !LOCAL_REJECTS) then
      return false;
    end;
    if offer > 0 then
      if !RouteFrees(p, others) then
        return false;
      end;
      if offer <= BANKS then
        b := offer - 1;
        if s.port[p].credit[b] + Pulse(s.bank[b].cr_pop[p]) = 0 then
          return false;
        end;
      end;
    end;
  end;
  for b: bank_t do
    if ConfigBit(config, b) & s.bank[b].config != CONFIG_IDLE then
      return false;
    end;
  end;
  return true;
end;

-- PROGRESS MEASURE

-- weighted distance of every event and credit pulse from the point where it leaves
function Potential(): 0..500;
var
  total: 0..500;
begin
  total := 0;
  for p: port_t do
    if s.port[p].route.kind = ROUTE_BANK then
      total := total + 10;
    end;
    if s.port[p].route.kind = ROUTE_LOCAL then
      total := total + 1;
    end;
    for b: bank_t do
      total := total + 2 * s.port[p].response[b].count + Pulse(s.port[p].rs_credit[b]);
    end;
  end;
  for b: bank_t do
    for p: port_t do
      total := total + 9 * (Pulse(s.bank[b].boundary[p].valid) + s.bank[b].queue[p].count) + Pulse(s.bank[b].cr_pop[p]);
    end;
    if s.bank[b].config = CONFIG_PENDING then
      total := total + 9;
    end;
    if s.bank[b].issue.kind != SLOT_EMPTY then
      total := total + 7;
    end;
    if s.bank[b].read.kind != SLOT_EMPTY then
      total := total + 6;
    end;
    if s.bank[b].result.kind != SLOT_EMPTY then
      total := total + 5;
    end;
    total := total + 4 * s.bank[b].output.count + 3 * EventCount(s.bank[b].verdict);
  end;
  return total;
end;

function Idle(): boolean;
begin
  if s.watch.active then
    return false;
  end;
  for p: port_t do
    for b: bank_t do
      if s.port[p].credit[b] != REQUEST_CREDITS | s.bank[b].rs_count[p] != RESPONSE_CREDITS | s.port[p].outstanding[b] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- VERDICT DELIVERY

-- one verdict leaves a response FIFO into the port verdict register
procedure Deliver(var n: state_t; p: port_t; b: bank_t; marked: boolean);
begin
  assert n.port[p].outstanding[b] > 0 "verdict without an accepted event";
  n.port[p].outstanding[b] := n.port[p].outstanding[b] - 1;

  if n.watch.active then
    if n.watch.port = p & n.watch.bank = b then
      if marked then
        assert n.watch.ahead = 0 "verdict overtook an older event of its port on its bank";
        ClearWatch(n.watch);
      else
        assert n.watch.ahead > 0 "younger event answered before the marked one";
        n.watch.ahead := n.watch.ahead - 1;
      end;
    else
      assert !marked "marked verdict on the wrong port or bank";
    end;
  else
    assert !marked "marked event answered twice";
  end;
end;

-- ONE CLOCK EDGE

procedure Clock(offers: 0..OFFERS-1; marked: 0..PORTS; config: 0..CONFIGS-1; others: 0..OTHERS-1);
var
  n: state_t;
  offer: offer_t;
  sel: select_t;
  grant: 0..PORTS;
  target: bank_t;
  from_queue: boolean;
  sent: boolean;
  head: token_t;
  count: 0..OUTPUT_DEPTH;
  before: 0..500;
begin
  before := Potential();
  n := s;

  -- PORT SIDE
  for p: port_t do

    -- merge into the verdict register
    sel := MergeSelect(p, others);
    for b: bank_t do
      n.port[p].rs_credit[b] := false;
    end;
    if sel < BANKS then
      Deliver(n, p, sel, s.port[p].response[sel].marked[0]);
      PopResponse(n.port[p].response[sel]);
      n.port[p].rs_credit[sel] := true;
    end;
    if sel = LOCAL_SOURCE then
      ClearRoute(n.port[p].route);
    end;
    if sel < LOCAL_SOURCE then
      n.port[p].merge_next := sel + 1;
    end;
    if sel = LOCAL_SOURCE then
      n.port[p].merge_next := 0;
    end;

    -- verdicts arriving from the banks
    for b: bank_t do
      if EventOf(s.bank[b].verdict, p) = 1 then
        assert s.port[p].response[b].count < RESPONSE_DEPTH "verdict into a full response FIFO";
        count := n.port[p].response[b].count;
        n.port[p].response[b].marked[count] := s.bank[b].verdict.marked;
        n.port[p].response[b].count := count + 1;
      end;
    end;

    -- credit return, usable in the cycle it arrives
    for b: bank_t do
      if s.bank[b].cr_pop[p] then
        assert s.port[p].credit[b] < REQUEST_CREDITS "request credit returned to a full counter";
        n.port[p].credit[b] := s.port[p].credit[b] + 1;
      end;
    end;

    -- route register
    if s.port[p].route.kind = ROUTE_BANK then
      ClearRoute(n.port[p].route);
    end;
    offer := Offer(offers, p);
    if offer = BANKS + 1 then
      n.port[p].route.kind := ROUTE_LOCAL;
    elsif offer > 0 then
      target := offer - 1;
      assert n.port[p].credit[target] > 0 "request sent without a credit";
      n.port[p].credit[target] := n.port[p].credit[target] - 1;
      n.port[p].route.kind := ROUTE_BANK;
      n.port[p].route.bank := target;
      n.port[p].route.marked := marked = p;
      if marked = p then
        n.watch.active := true;
        n.watch.port := p;
        n.watch.bank := target;
        n.watch.ahead := n.port[p].outstanding[target];
      end;
      assert n.port[p].outstanding[target] < MAX_OUTSTANDING "outstanding bound";
      n.port[p].outstanding[target] := n.port[p].outstanding[target] + 1;
    end;
  end;

  -- BANK SIDE
  for b: bank_t do

    -- response credits, usable in the cycle they arrive
    for p: port_t do
      if s.port[p].rs_credit[b] then
        assert s.bank[b].rs_count[p] < RESPONSE_CREDITS "response credit returned to a full counter";
        n.bank[b].rs_count[p] := s.bank[b].rs_count[p] + 1;
      end;
    end;

    -- verdict register from the output queue head, or from the result register when the queue is empty
    ClearSlot(n.bank[b].verdict);
    from_queue := s.bank[b].output.count > 0;
    sent := false;
    if from_queue then
      head := s.bank[b].output.entry[0];
    elsif s.bank[b].result.kind = SLOT_EVENT then
      head.port := s.bank[b].result.port;
      head.marked := s.bank[b].result.marked;
    end;
    if from_queue | s.bank[b].result.kind = SLOT_EVENT then
      if n.bank[b].rs_count[head.port] > 0 then
        n.bank[b].rs_count[head.port] := n.bank[b].rs_count[head.port] - 1;
        n.bank[b].verdict.kind := SLOT_EVENT;
        n.bank[b].verdict.port := head.port;
        n.bank[b].verdict.marked := head.marked;
        sent := true;
        if from_queue then
          PopOutput(n.bank[b].output);
        end;
      end;
    end;
    if s.bank[b].result.kind = SLOT_EVENT & (from_queue | !sent) then
      count := n.bank[b].output.count;
      assert count < OUTPUT_DEPTH "verdict output queue overflow";
      n.bank[b].output.entry[count].port := s.bank[b].result.port;
      n.bank[b].output.entry[count].marked := s.bank[b].result.marked;
      n.bank[b].output.count := count + 1;
    end;

    -- pipeline advance and config acknowledge
    n.bank[b].read := s.bank[b].issue;
    n.bank[b].result := s.bank[b].read;
    if s.bank[b].result.kind = SLOT_CONFIG then
      assert s.bank[b].config = CONFIG_BUSY "config acknowledge without a request";
      n.bank[b].config := CONFIG_IDLE;
    end;

    -- issue, config first
    for p: port_t do
      n.bank[b].cr_pop[p] := false;
    end;
    ClearSlot(n.bank[b].issue);
    grant := PORTS;
    if s.bank[b].config = CONFIG_PENDING then
      n.bank[b].issue.kind := SLOT_CONFIG;
      n.bank[b].config := CONFIG_BUSY;
    else
      grant := ArbiterSelect(b);
    end;
    if grant < PORTS then
      n.bank[b].issue.kind := SLOT_EVENT;
      n.bank[b].issue.port := grant;
      if s.bank[b].queue[grant].count > 0 then
        n.bank[b].issue.marked := s.bank[b].queue[grant].marked[0];
        PopQueue(n.bank[b].queue[grant]);
      else
        n.bank[b].issue.marked := s.bank[b].boundary[grant].marked;
        n.bank[b].boundary[grant].valid := false;
        undefine n.bank[b].boundary[grant].marked;
      end;
      n.bank[b].cr_pop[grant] := true;
      if grant = PORTS - 1 then
        n.bank[b].arbiter_next := 0;
      else
        n.bank[b].arbiter_next := grant + 1;
      end;
    end;

    -- boundary register into the ingress queue, also into a full one that pops at this edge
    for p: port_t do
      if n.bank[b].boundary[p].valid & n.bank[b].queue[p].count < QUEUE_DEPTH then
        count := n.bank[b].queue[p].count;
        n.bank[b].queue[p].marked[count] := n.bank[b].boundary[p].marked;
        n.bank[b].queue[p].count := count + 1;
        n.bank[b].boundary[p].valid := false;
        undefine n.bank[b].boundary[p].marked;
      end;
      if RouteTo(p, b) = 1 then
        assert !n.bank[b].boundary[p].valid "request into a full ingress queue";
        n.bank[b].boundary[p].valid := true;
        n.bank[b].boundary[p].marked := s.port[p].route.marked;
      end;
    end;

    -- config request from the bridge
    if ConfigBit(config, b) then
      n.bank[b].config := CONFIG_PENDING;
    end;
  end;

  s := n;

  -- with no new input every cycle moves something closer to leaving, until all is idle
  if offers = 0 & marked = PORTS & config = 0 & others = 0 then
    if before > 0 then
      assert Potential() < before "no progress without input";
    else
      assert Idle() "credits or events lost";
    end;
  end;
end;

-- RESET STATE

startstate "reset"
begin
  for p: port_t do
    ClearRoute(s.port[p].route);
    for b: bank_t do
      s.port[p].credit[b] := REQUEST_CREDITS;
      s.port[p].response[b].count := 0;
      undefine s.port[p].response[b].marked;
      s.port[p].rs_credit[b] := false;
      s.port[p].outstanding[b] := 0;
    end;
    s.port[p].merge_next := 0;
  end;

  for b: bank_t do
    for p: port_t do
      s.bank[b].boundary[p].valid := false;
      undefine s.bank[b].boundary[p].marked;
      s.bank[b].queue[p].count := 0;
      undefine s.bank[b].queue[p].marked;
      s.bank[b].cr_pop[p] := false;
      s.bank[b].rs_count[p] := RESPONSE_CREDITS;
    end;
    s.bank[b].arbiter_next := 0;
    ClearSlot(s.bank[b].issue);
    ClearSlot(s.bank[b].read);
    ClearSlot(s.bank[b].result);
    ClearSlot(s.bank[b].verdict);
    s.bank[b].output.count := 0;
    undefine s.bank[b].output.entry;
    s.bank[b].config := CONFIG_IDLE;
  end;

  ClearWatch(s.watch);
end;

-- CLOCK

ruleset offers: 0..OFFERS-1; marked: 0..PORTS; config: 0..CONFIGS-1; others: 0..OTHERS-1 do
  rule "clock"
    InputsLegal(offers, marked, config, others)
  ==>
  begin
    Clock(offers, marked, config, others);
  end;
end;
