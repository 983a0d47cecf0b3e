package apc_stimulus;

  import apc_ref_model::*;
  import apc_scoreboard::*;

  localparam int PROFILE_STEADY = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int CHECK_LOCAL = 7;
  localparam int SHARED_LOCAL = 9;
  localparam int COUNTER_LOCAL = 12;
  localparam int COUNTER_INSTRUMENT = 210;

  // BUS REQUESTS
  typedef struct {
    bit do_write;
    bit do_read;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0] strb;
    int aw_delay;
    int w_delay;
    int b_delay;
    logic [15:0] read_address;
    int read_delay;
    int r_delay;
  } axi_request_t;

  typedef struct {
    logic [1:0] write_resp;
    bit write_dropped;
    longint write_finish;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    bit read_dropped;
    longint read_start;
    longint read_finish;
  } axi_result_t;

  function automatic axi_request_t write_request(logic [15:0] address, logic [31:0] data);
    axi_request_t request;
    request.do_write = 1;
    request.do_read = 0;
    request.write_address = address;
    request.write_data = data;
    request.strb = 4'hF;
    request.aw_delay = 0;
    request.w_delay = 0;
    request.b_delay = 0;
    request.read_address = '0;
    request.read_delay = 0;
    request.r_delay = 0;
    return request;
  endfunction

  function automatic axi_request_t read_request(logic [15:0] address);
    axi_request_t request;
    request = write_request('0, '0);
    request.do_write = 0;
    request.do_read = 1;
    request.read_address = address;
    return request;
  endfunction

  // STEPS
  // Directed tests are lists of steps that the bench runs in order.
  typedef enum int {
    STEP_BASE,
    STEP_QUEUE,
    STEP_DRAIN,
    STEP_WAIT,
    STEP_AXI,
    STEP_ACCEPT_COUNT,
    STEP_SETTLE
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    int port;
    logic [63:0] data;
    longint offset;
    bit check;
    bit accepted;
    logic [3:0] reason;
    string label;
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0] resp;
    int count;
    axi_request_t request;
  } step_t;

  typedef struct {
    int instrument;
    int account;
    bit side;
    int contracts;
  } open_order_t;

  // STIMULUS
  // The bench's own copy of what it put in the maps, the event generators, and the step
  // lists of the directed tests. Fixed arrays of queues inside a class lose entries in the
  // 5.046 simulator, so every list here is keyed by int.
  class apc_stimulus;
    longint rng_state;
    int account_set[4];
    int local_set[4];
    int instruments_of_bank[int][$];
    int unmapped_instruments[int][$];
    int oversize_instruments[int][$];
    int multiplier_of[PORTS * INSTRUMENTS];
    int underlying_of[PORTS * INSTRUMENTS];
    bit mapped[PORTS * INSTRUMENTS];
    int record_pool[$];
    int profile;
    int idle_percent[PORTS];
    int fixed_bank[PORTS];
    int max_contracts;
    bit rotate_banks;
    int rotation[PORTS];
    open_order_t open_orders[int][$];
    step_t steps[$];
    int reject_tally[BANKS * ACCOUNTS];

    function new(int seed, string test_name);
      int no_entries[$];
      open_order_t no_orders[$];
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
      foreach (test_name[i]) begin
        rng_state = rng_state * 31 + longint'(test_name[i]);
      end
      if (rng_state == 0) begin
        rng_state = 1;
      end
      account_set = '{0, 5, 10, 15};
      local_set = '{0, 1, 30, 31};
      for (int key = 0; key < PORTS * BANKS; key++) begin
        instruments_of_bank[key] = no_entries;
        open_orders[key] = no_orders;
      end
      for (int p = 0; p < PORTS; p++) begin
        unmapped_instruments[p] = no_entries;
        oversize_instruments[p] = no_entries;
        idle_percent[p] = 0;
        fixed_bank[p] = -1;
        rotation[p] = 0;
      end
      foreach (mapped[i]) begin
        mapped[i] = 0;
        multiplier_of[i] = 0;
        underlying_of[i] = 0;
      end
      foreach (reject_tally[i]) begin
        reject_tally[i] = 0;
      end
      profile = PROFILE_STEADY;
      max_contracts = 40;
      rotate_banks = 0;
    endfunction

    // RANDOM NUMBERS
    // A private generator keeps each seed's stimulus fixed whatever the simulator does with $urandom.
    function automatic int unsigned random_below(int unsigned limit);
      longint unsigned x;
      x = rng_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      rng_state = x;
      if (limit == 0) begin
        return 0;
      end
      return int'((x >> 11) % limit);
    endfunction

    function automatic bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // MAP KNOWLEDGE
    function automatic int instrument_id(int port, int slot);
      return (slot * 37 + port * 5 + 3) % INSTRUMENTS;
    endfunction

    function automatic int underlying(int port, int instrument);
      return underlying_of[port * INSTRUMENTS + instrument];
    endfunction

    function automatic int multiplier(int port, int instrument);
      return multiplier_of[port * INSTRUMENTS + instrument];
    endfunction

    function automatic int bank_of_instrument(int port, int instrument);
      return underlying(port, instrument) / LOCALS;
    endfunction

    function automatic int first_instrument(int port, int bank);
      return instruments_of_bank[port * BANKS + bank][0];
    endfunction

    function automatic void note_map(int port, int instrument, logic [31:0] entry);
      int bank;
      for (int b = 0; b < BANKS; b++) begin
        int key;
        key = port * BANKS + b;
        for (int k = instruments_of_bank[key].size() - 1; k >= 0; k--) begin
          if (instruments_of_bank[key][k] == instrument) begin
            instruments_of_bank[key].delete(k);
          end
        end
      end
      mapped[port * INSTRUMENTS + instrument] = entry[31];
      multiplier_of[port * INSTRUMENTS + instrument] = int'(entry[11:0]);
      underlying_of[port * INSTRUMENTS + instrument] = int'(entry[18:12]);
      bank = int'(entry[18:12]) / LOCALS;
      if (entry[31] && entry[11:0] != 0 && entry[11:0] <= 64) begin
        instruments_of_bank[port * BANKS + bank].push_back(instrument);
      end
    endfunction

    // Instruments mapped by the standard setup: eight a port over two underlyings of every bank.
    // The spare bits [30:19] are set as well, since they must have no effect.
    function automatic logic [31:0] standard_entry(int port, int slot);
      int bank;
      int local_underlying;
      bank = slot % BANKS;
      local_underlying = local_set[(2 * (port % 2) + slot / BANKS + port / 2) % 4];
      return make_map(1'b1, 7'(bank * LOCALS + local_underlying), 12'(1 + (port * 3 + slot * 5) % 16),
                      12'((port * 8 + slot) * 419));
    endfunction

    function automatic void fill_record_pool();
      record_pool.delete();
      for (int b = 0; b < BANKS; b++) begin
        foreach (account_set[a]) begin
          foreach (local_set[u]) begin
            record_pool.push_back(record_index(b, account_set[a], local_set[u]));
          end
        end
      end
    endfunction

    function automatic int free_instrument(int port, int from);
      int instrument;
      instrument = from;
      while (mapped[port * INSTRUMENTS + instrument] || instrument >= 200 && instrument < 209 ||
             instrument >= 240 && instrument < 244 || instrument == 250) begin
        instrument = (instrument + 1) % INSTRUMENTS;
      end
      return instrument;
    endfunction

    // EVENT GENERATORS
    // A venue closes only orders whose acceptance it has seen, so steady traffic is mostly
    // accepted. With rotation each venue visits the banks in turn, which spreads the load evenly.
    function automatic logic [63:0] steady_event(int port);
      int bank;
      int key;
      int instrument;
      int pick;
      int contracts;
      open_order_t order;
      if (fixed_bank[port] >= 0) begin
        bank = fixed_bank[port];
      end else if (rotate_banks) begin
        bank = (rotation[port] + port) % BANKS;
        rotation[port]++;
      end else begin
        bank = random_below(BANKS);
      end
      key = port * BANKS + bank;
      if (open_orders[key].size() > 0 && (open_orders[key].size() > 3 ? chance(70) : chance(40))) begin
        pick = random_below(open_orders[key].size());
        order = open_orders[key][pick];
        contracts = chance(60) ? order.contracts : 1 + random_below(order.contracts);
        open_orders[key][pick].contracts -= contracts;
        if (open_orders[key][pick].contracts == 0) begin
          open_orders[key].delete(pick);
        end
        return make_event(16'h0, 16'(contracts), 8'(order.instrument), 4'(order.account), order.side,
                          chance(50) ? OP_FILL : OP_CANCEL);
      end
      if (instruments_of_bank[key].size() == 0) begin
        return make_event(16'h0, 16'd1, 8'(instrument_id(port, 0)), 4'd0, 1'b0, OP_RESERVED);
      end
      instrument = instruments_of_bank[key][random_below(instruments_of_bank[key].size())];
      return make_event(16'h0, 16'(1 + random_below(max_contracts)), 8'(instrument),
                        4'(account_set[random_below(4)]), 1'(random_below(2)), OP_NEW);
    endfunction

    function automatic logic [63:0] mixed_event(int port);
      logic [63:0] data;
      int roll;
      int instrument;
      int key;
      roll = random_below(100);
      if (roll < 3) begin
        data = steady_event(port);
        if (chance(50)) begin
          data[46:45] = OP_RESERVED;
        end else begin
          data[47 + random_below(17)] = 1'b1;
        end
        return data;
      end
      if (roll < 7 && unmapped_instruments[port].size() > 0) begin
        instrument = unmapped_instruments[port][random_below(unmapped_instruments[port].size())];
        return make_event(16'h0, 16'(random_below(65536)), 8'(instrument), 4'(random_below(16)),
                          1'(random_below(2)), 2'(random_below(3)));
      end
      if (roll < 10 && oversize_instruments[port].size() > 0) begin
        instrument = oversize_instruments[port][random_below(oversize_instruments[port].size())];
        return make_event(16'h0, 16'(200 + random_below(400)), 8'(instrument), 4'(account_set[random_below(4)]),
                          1'(random_below(2)), 2'(random_below(3)));
      end
      key = port * BANKS + random_below(BANKS);
      if (roll < 18 && instruments_of_bank[key].size() > 0) begin
        instrument = instruments_of_bank[key][random_below(instruments_of_bank[key].size())];
        if (roll < 16) begin
          return make_event(16'h0, 16'(random_below(max_contracts + 1)), 8'(instrument),
                            4'(account_set[random_below(4)]), 1'(random_below(2)), chance(50) ? OP_FILL : OP_CANCEL);
        end
        return make_event(16'h0, 16'(16000 + random_below(49536)), 8'(instrument), 4'(account_set[random_below(4)]),
                          1'(random_below(2)), OP_NEW);
      end
      return steady_event(port);
    endfunction

    function automatic logic [63:0] next_event(int port);
      return profile == PROFILE_MIXED ? mixed_event(port) : steady_event(port);
    endfunction

    function automatic void forget_orders();
      open_order_t no_orders[$];
      for (int key = 0; key < PORTS * BANKS; key++) begin
        open_orders[key] = no_orders;
      end
    endfunction

    // A venue learns from an accepted new order of its own that it may close it later.
    function automatic void learn(event_t entry);
      open_order_t order;
      if (!entry.verdict[16] || event_opcode(entry.data) != OP_NEW || event_quantity(entry.data) == 0) begin
        return;
      end
      order.instrument = int'(event_instrument(entry.data));
      order.account = int'(event_account(entry.data));
      order.side = event_side(entry.data);
      order.contracts = int'(event_quantity(entry.data));
      open_orders[entry.port * BANKS + int'(entry.verdict[24:23])].push_back(order);
    endfunction

    // STEP BUILDERS
    function automatic step_t new_step(step_kind_t kind);
      step_t action;
      action.kind = kind;
      action.port = 0;
      action.data = '0;
      action.offset = 0;
      action.check = 0;
      action.accepted = 0;
      action.reason = REASON_NONE;
      action.label = "";
      action.value = '0;
      action.mask = '0;
      action.resp = RESP_OKAY;
      action.count = 0;
      action.request = write_request('0, '0);
      return action;
    endfunction

    // Later queued events are offered from this many cycles after the step runs.
    function automatic void step_base(int cycles);
      step_t action;
      action = new_step(STEP_BASE);
      action.offset = cycles;
      steps.push_back(action);
    endfunction

    function automatic void step_queue(int port, logic [63:0] data, longint offset);
      step_t action;
      action = new_step(STEP_QUEUE);
      action.port = port;
      action.data = data;
      action.offset = offset;
      steps.push_back(action);
    endfunction

    function automatic void step_queue_expect(int port, logic [63:0] data, longint offset, bit accepted,
                                              logic [3:0] reason, string label);
      step_t action;
      action = new_step(STEP_QUEUE);
      action.port = port;
      action.data = data;
      action.offset = offset;
      action.check = 1;
      action.accepted = accepted;
      action.reason = reason;
      action.label = label;
      steps.push_back(action);
      if (!accepted && reason < 4'd8) begin
        reject_tally[bank_of_instrument(port, int'(event_instrument(data))) * ACCOUNTS +
                     int'(event_account(data))]++;
      end
    endfunction

    function automatic void step_drain();
      steps.push_back(new_step(STEP_DRAIN));
    endfunction

    function automatic void step_wait(int cycles);
      step_t action;
      action = new_step(STEP_WAIT);
      action.count = cycles;
      steps.push_back(action);
    endfunction

    function automatic void step_request(axi_request_t request, bit check = 0, logic [31:0] value = '0,
                                         logic [31:0] mask = '1, logic [1:0] resp = RESP_OKAY, string label = "");
      step_t action;
      action = new_step(STEP_AXI);
      action.request = request;
      action.check = check;
      action.value = value;
      action.mask = mask;
      action.resp = resp;
      action.label = label;
      steps.push_back(action);
    endfunction

    function automatic void step_write(logic [15:0] address, logic [31:0] value);
      step_request(write_request(address, value));
    endfunction

    function automatic void step_write_expect(logic [15:0] address, logic [31:0] value, logic [3:0] strb,
                                              logic [1:0] resp, string label);
      axi_request_t request;
      request = write_request(address, value);
      request.strb = strb;
      step_request(request, 1, '0, '0, resp, label);
    endfunction

    function automatic void step_read(logic [15:0] address);
      step_request(read_request(address));
    endfunction

    function automatic void step_read_expect(logic [15:0] address, logic [31:0] value, logic [1:0] resp,
                                             string label);
      step_request(read_request(address), 1, value, '1, resp, label);
    endfunction

    function automatic void step_map(int port, int instrument, logic [31:0] entry);
      note_map(port, instrument, entry);
      step_write(map_address(port, instrument), entry);
    endfunction

    function automatic void step_limits(int bank, int account, int local_underlying, int long_limit,
                                        int short_limit);
      if (local_underlying % 2) begin
        step_write(limit_address(bank, 0, account, local_underlying), {16'(long_limit), 16'h0});
        step_write(limit_address(bank, 1, account, local_underlying), {16'(short_limit), 16'h0});
      end else begin
        step_write(limit_address(bank, 0, account, local_underlying), {16'h0, 16'(long_limit)});
        step_write(limit_address(bank, 1, account, local_underlying), {16'h0, 16'(short_limit)});
      end
    endfunction

    function automatic void step_record(int record, longint position, longint open_buy, longint open_sell);
      record_t value;
      logic [63:0] word;
      value.position = position;
      value.open_buy = open_buy;
      value.open_sell = open_sell;
      word = pack_record(value);
      step_write(record_address(record, 0), word[31:0]);
      step_write(record_address(record, 1), word[63:32]);
    endfunction

    function automatic void step_record_read(int record);
      step_read(record_address(record, 0));
      step_read(record_address(record, 1));
    endfunction

    function automatic void step_expect(int port, logic [63:0] data, bit accepted, logic [3:0] reason, string label);
      step_base(0);
      step_queue_expect(port, data, 0, accepted, reason, label);
      step_drain();
    endfunction

    function automatic void step_accept_count(int count, string label);
      step_t action;
      action = new_step(STEP_ACCEPT_COUNT);
      action.count = count;
      action.label = label;
      steps.push_back(action);
    endfunction

    function automatic void step_settle();
      steps.push_back(new_step(STEP_SETTLE));
    endfunction

    // LATENCY
    function automatic void build_latency();
      logic [63:0] data;
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          data = make_event(16'h0, 16'(10 + p), 8'(first_instrument(p, b)), 4'(account_set[b]), 1'(p % 2), OP_NEW);
          step_expect(p, data, 1, REASON_NONE, "latency new order");
          data[46:45] = OP_FILL;
          step_expect(p, data, 1, REASON_NONE, "latency fill");
          step_expect(p, data, 0, REASON_OPEN_UNDERFLOW, "latency underflow");
          step_wait(3);
        end
        data = make_event(16'h0, 16'd1, 8'(instrument_id(p, 0)), 4'd0, 1'b0, OP_RESERVED);
        step_expect(p, data, 0, REASON_MALFORMED, "latency port reject");
      end
      step_settle();
    endfunction

    // CHECKS
    // Every port maps instruments 200 to 208 onto underlying 7 of its home bank (port modulo 4).
    function automatic logic [63:0] check_event(int kind, int quantity, int account, bit side, logic [1:0] opcode);
      return make_event(16'h0, 16'(quantity), 8'(200 + kind), 4'(account), side, opcode);
    endfunction

    function automatic int check_record(int port, int account);
      return record_index(port % BANKS, account, CHECK_LOCAL);
    endfunction

    function automatic void check_bank(int port, int kind, int quantity, int account, bit side, logic [1:0] opcode,
                                       bit accepted, logic [3:0] reason, string label);
      step_expect(port, check_event(kind, quantity, account, side, opcode), accepted, reason, label);
    endfunction

    function automatic void build_checks();
      int check_multiplier[9] = '{1, 16, 100, 1024, 1025, 4095, 25, 0, 4095};
      logic [63:0] data;
      int port;
      int account;
      for (int p = 0; p < PORTS; p++) begin
        for (int kind = 0; kind < 9; kind++) begin
          step_map(p, 200 + kind, make_map(kind != 8, 7'((p % BANKS) * LOCALS + CHECK_LOCAL),
                                           12'(check_multiplier[kind])));
        end
      end

      // disabled
      step_write(ADDR_CONTROL, 32'h0);
      step_expect(0, check_event(0, 1, 0, 0, OP_NEW), 0, REASON_DISABLED, "disabled new order");
      data = check_event(8, 5, 0, 0, OP_RESERVED);
      data[63] = 1'b1;
      step_expect(1, data, 0, REASON_DISABLED, "disabled before malformed");
      step_write(ADDR_CONTROL, 32'h1);

      // malformed, unmapped and oversize
      for (int bit_index = 47; bit_index < 64; bit_index++) begin
        data = check_event(0, 1, 1, 0, OP_NEW);
        data[bit_index] = 1'b1;
        step_expect(bit_index % PORTS, data, 0, REASON_MALFORMED, $sformatf("reserved bit %0d", bit_index));
      end
      for (int p = 0; p < PORTS; p++) begin
        step_expect(p, check_event(0, 1, 1, p % 2, OP_RESERVED), 0, REASON_MALFORMED, "opcode 11");
        step_expect(p, check_event(8, 1, 1, 0, 2'(p % 3)), 0, REASON_UNMAPPED, "unmapped");
      end
      step_expect(2, check_event(8, 1, 1, 0, OP_RESERVED), 0, REASON_MALFORMED, "malformed before unmapped");
      step_expect(3, check_event(8, 65535, 1, 1, OP_NEW), 0, REASON_UNMAPPED, "unmapped before oversize");
      step_map(4, 250, make_map(1'b0, 7'd127, 12'd4095, 12'hFFF));
      step_expect(4, make_event(16'h0, 16'd1, 8'd250, 4'd1, 1'b0, OP_NEW), 0, REASON_UNMAPPED,
                  "invalid entry with every other bit set");
      for (int b = 0; b < BANKS; b++) begin
        step_limits(b, 2, CHECK_LOCAL, 65535, 65535);
        step_record(record_index(b, 2, CHECK_LOCAL), 0, 0, 0);
      end
      check_bank(0, 3, 1024, 2, 0, OP_NEW, 0, REASON_OVERSIZE, "scaled 2^20");
      check_bank(4, 3, 1024, 2, 1, OP_CANCEL, 0, REASON_OVERSIZE, "scaled 2^20 cancel");
      check_bank(1, 5, 65535, 2, 0, OP_FILL, 0, REASON_OVERSIZE, "largest product");
      check_bank(7, 5, 257, 2, 0, OP_NEW, 0, REASON_OVERSIZE, "4095 times 257");
      check_bank(1, 4, 1023, 2, 0, OP_NEW, 1, REASON_NONE, "scaled 2^20 - 1 buy");
      check_bank(5, 3, 1023, 2, 0, OP_CANCEL, 1, REASON_NONE, "scaled 1047552 cancel");
      check_bank(1, 0, 1023, 2, 0, OP_CANCEL, 1, REASON_NONE, "cancel the rest");
      check_bank(2, 4, 1023, 2, 1, OP_NEW, 1, REASON_NONE, "scaled 2^20 - 1 sell");
      check_bank(6, 4, 1023, 2, 1, OP_FILL, 1, REASON_NONE, "scaled 2^20 - 1 fill");
      check_bank(3, 7, 65535, 2, 0, OP_NEW, 1, REASON_NONE, "multiplier zero");
      check_bank(3, 0, 0, 2, 1, OP_CANCEL, 1, REASON_NONE, "quantity zero");
      check_bank(7, 5, 256, 2, 0, OP_NEW, 1, REASON_NONE, "4095 times 256");
      check_bank(7, 5, 256, 2, 0, OP_CANCEL, 1, REASON_NONE, "cancel 4095 times 256");

      // long side at limits zero, mid and maximum
      port = 0;
      account = 3;
      step_limits(0, account, CHECK_LOCAL, 0, 1000);
      step_record(check_record(port, account), 0, 0, 0);
      check_bank(port, 0, 1, account, 0, OP_NEW, 0, REASON_LONG_LIMIT, "long limit zero, buy of 1");
      check_bank(port, 2, 1, account, 0, OP_NEW, 0, REASON_LONG_LIMIT, "long limit zero, buy of 100");
      check_bank(port, 0, 0, account, 0, OP_NEW, 1, REASON_NONE, "long limit zero, buy of 0");
      check_bank(port, 2, 5, account, 1, OP_NEW, 1, REASON_NONE, "long limit zero, sell");
      step_record(check_record(port, account), 0, 600000, 0);
      check_bank(port, 1, 37500, account, 0, OP_NEW, 0, REASON_OPEN_OVERFLOW, "long limit zero, overflow first");
      check_bank(port, 0, 1, account, 0, OP_NEW, 0, REASON_LONG_LIMIT, "long limit zero, open buy held");
      check_bank(port, 0, 1, account, 1, OP_NEW, 0, REASON_LONG_LIMIT, "exceeded long limit stops a sell");
      check_bank(port, 1, 37500, account, 0, OP_CANCEL, 1, REASON_NONE, "cancel under an exceeded limit");
      account = 4;
      step_limits(0, account, CHECK_LOCAL, 1000, 1000);
      step_record(check_record(port, account), 0, 0, 0);
      check_bank(port, 1, 8000, account, 0, OP_NEW, 1, REASON_NONE, "long mid at the limit");
      check_bank(port, 0, 1, account, 0, OP_NEW, 0, REASON_LONG_LIMIT, "long mid one past");
      check_bank(port, 1, 4000, account, 0, OP_FILL, 1, REASON_NONE, "long mid fill");
      check_bank(port, 0, 1, account, 0, OP_NEW, 0, REASON_LONG_LIMIT, "long mid after the fill");
      check_bank(port, 1, 4000, account, 0, OP_CANCEL, 1, REASON_NONE, "long mid cancel");
      check_bank(port, 1, 4000, account, 0, OP_NEW, 1, REASON_NONE, "long mid refill");
      check_bank(port, 0, 1, account, 0, OP_NEW, 0, REASON_LONG_LIMIT, "long mid full");
      step_limits(0, account, CHECK_LOCAL, 500, 1000);
      check_bank(port, 0, 1, account, 1, OP_NEW, 0, REASON_LONG_LIMIT, "lowered long limit stops a sell");
      check_bank(port, 1, 4000, account, 1, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "sell fill without open sell");
      check_bank(port, 1, 4000, account, 0, OP_FILL, 1, REASON_NONE, "fill under a lowered limit");
      account = 5;
      step_limits(0, account, CHECK_LOCAL, 65535, 0);
      step_record(check_record(port, account), 8387480, 0, 0);
      check_bank(port, 0, 1000, account, 0, OP_NEW, 1, REASON_NONE, "long maximum at the limit");
      check_bank(port, 0, 1, account, 0, OP_NEW, 0, REASON_LONG_LIMIT, "long maximum one past");
      check_bank(port, 0, 1000, account, 0, OP_CANCEL, 1, REASON_NONE, "long maximum cancel");

      // open range at limits zero, mid and maximum
      account = 6;
      step_limits(0, account, CHECK_LOCAL, 65535, 65535);
      step_record(check_record(port, account), 0, 0, 0);
      check_bank(port, 1, 37500, account, 0, OP_NEW, 1, REASON_NONE, "R1 first buy of 600000");
      check_bank(port, 1, 37500, account, 0, OP_NEW, 0, REASON_OPEN_OVERFLOW, "R1 second buy of 600000");
      check_bank(port, 6, 17943, account, 0, OP_NEW, 1, REASON_NONE, "R1 open buy to 2^20 - 1");
      check_bank(port, 0, 1, account, 0, OP_NEW, 0, REASON_OPEN_OVERFLOW, "R1 open buy at 2^20");
      check_bank(port, 0, 0, account, 0, OP_NEW, 1, REASON_NONE, "R1 buy of 0 at the full range");
      check_bank(port, 1, 37500, account, 1, OP_NEW, 1, REASON_NONE, "R1 sell beside a full open buy");
      check_bank(port, 1, 37500, account, 0, OP_FILL, 1, REASON_NONE, "R1 fill 600000");
      check_bank(port, 6, 17943, account, 0, OP_CANCEL, 1, REASON_NONE, "R1 cancel the rest");
      check_bank(port, 0, 1, account, 0, OP_CANCEL, 0, REASON_OPEN_UNDERFLOW, "R1 cancel past zero");
      port = 1;
      account = 7;
      step_limits(1, account, CHECK_LOCAL, 10000, 10000);
      step_record(check_record(port, account), 0, 0, 0);
      check_bank(port, 1, 37500, account, 0, OP_NEW, 1, REASON_NONE, "R1 mid first buy");
      check_bank(port, 1, 37500, account, 0, OP_NEW, 0, REASON_OPEN_OVERFLOW, "R1 mid second buy");
      check_bank(port, 1, 37500, account, 1, OP_NEW, 1, REASON_NONE, "R1 mid first sell");
      check_bank(port, 1, 37500, account, 1, OP_NEW, 0, REASON_OPEN_OVERFLOW, "R1 mid second sell");
      check_bank(port, 1, 37500, account, 1, OP_FILL, 1, REASON_NONE, "R1 mid sell fill");
      check_bank(port, 1, 37500, account, 1, OP_NEW, 1, REASON_NONE, "R1 mid sell again");
      check_bank(port, 6, 17943, account, 1, OP_NEW, 0, REASON_SHORT_LIMIT, "R1 mid short limit");

      // short side at limits zero, mid and maximum
      account = 8;
      step_limits(1, account, CHECK_LOCAL, 65535, 0);
      step_record(check_record(port, account), 0, 0, 0);
      check_bank(port, 0, 1, account, 1, OP_NEW, 0, REASON_SHORT_LIMIT, "short limit zero, sell of 1");
      check_bank(port, 2, 1, account, 1, OP_NEW, 0, REASON_SHORT_LIMIT, "short limit zero, sell of 100");
      check_bank(port, 0, 5, account, 0, OP_NEW, 1, REASON_NONE, "short limit zero, buy");
      step_record(check_record(port, account), 2000000, 0, 0);
      check_bank(port, 1, 37500, account, 1, OP_NEW, 1, REASON_NONE, "short zero, long position covers a sell");
      check_bank(port, 1, 37500, account, 1, OP_NEW, 0, REASON_OPEN_OVERFLOW, "short zero, open sell overflow");
      check_bank(port, 6, 17943, account, 1, OP_NEW, 1, REASON_NONE, "short zero, open sell to 2^20 - 1");
      check_bank(port, 0, 1, account, 1, OP_NEW, 0, REASON_OPEN_OVERFLOW, "short zero, open sell at 2^20");
      check_bank(port, 1, 37500, account, 1, OP_CANCEL, 1, REASON_NONE, "short zero, cancel");
      account = 9;
      step_limits(1, account, CHECK_LOCAL, 1000, 1000);
      step_record(check_record(port, account), 0, 0, 0);
      check_bank(port, 1, 8000, account, 1, OP_NEW, 1, REASON_NONE, "short mid at the limit");
      check_bank(port, 0, 1, account, 1, OP_NEW, 0, REASON_SHORT_LIMIT, "short mid one past");
      check_bank(port, 1, 8000, account, 1, OP_FILL, 1, REASON_NONE, "short mid fill");
      check_bank(port, 0, 1, account, 1, OP_NEW, 0, REASON_SHORT_LIMIT, "short mid after the fill");
      check_bank(port, 0, 1, account, 0, OP_NEW, 1, REASON_NONE, "buy at the short limit");
      check_bank(port, 0, 1, account, 0, OP_CANCEL, 1, REASON_NONE, "cancel the buy");
      step_limits(1, account, CHECK_LOCAL, 1000, 999);
      check_bank(port, 0, 1, account, 0, OP_NEW, 0, REASON_SHORT_LIMIT, "lowered short limit stops a buy");
      step_limits(1, account, CHECK_LOCAL, 1000, 1001);
      check_bank(port, 2, 1, account, 0, OP_NEW, 1, REASON_NONE, "raised short limit");
      account = 10;
      step_limits(1, account, CHECK_LOCAL, 0, 65535);
      step_record(check_record(port, account), -8387480, 0, 0);
      check_bank(port, 0, 1000, account, 1, OP_NEW, 1, REASON_NONE, "short maximum at the limit");
      check_bank(port, 0, 1, account, 1, OP_NEW, 0, REASON_SHORT_LIMIT, "short maximum one past");
      check_bank(port, 0, 1, account, 0, OP_NEW, 1, REASON_NONE, "long limit zero with a short position");

      // open-quantity underflow
      port = 2;
      account = 11;
      step_limits(2, account, CHECK_LOCAL, 65535, 65535);
      step_record(check_record(port, account), 0, 100, 50);
      check_bank(port, 0, 101, account, 0, OP_CANCEL, 0, REASON_OPEN_UNDERFLOW, "cancel buy past open");
      check_bank(port, 0, 101, account, 0, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "fill buy past open");
      check_bank(port, 0, 51, account, 1, OP_CANCEL, 0, REASON_OPEN_UNDERFLOW, "cancel sell past open");
      check_bank(port, 0, 51, account, 1, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "fill sell past open");
      check_bank(port, 0, 100, account, 0, OP_CANCEL, 1, REASON_NONE, "cancel every buy");
      check_bank(port, 0, 50, account, 1, OP_FILL, 1, REASON_NONE, "fill every sell");
      check_bank(port, 0, 1, account, 0, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "late fill after a cancel");
      check_bank(port, 0, 1, account, 1, OP_CANCEL, 0, REASON_OPEN_UNDERFLOW, "cancel with nothing open");

      // position overflow
      account = 12;
      step_limits(2, account, CHECK_LOCAL, 65535, 65535);
      step_record(check_record(port, account), 8388000, 1000, 0);
      check_bank(port, 0, 607, account, 0, OP_FILL, 1, REASON_NONE, "position to 2^23 - 1");
      check_bank(port, 0, 1, account, 0, OP_FILL, 0, REASON_POSITION_OVERFLOW, "position past 2^23 - 1");
      check_bank(port, 0, 394, account, 0, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "underflow before position overflow");
      check_bank(port, 0, 1, account, 0, OP_CANCEL, 1, REASON_NONE, "cancel at the top position");
      account = 13;
      step_limits(2, account, CHECK_LOCAL, 65535, 65535);
      step_record(check_record(port, account), -8388000, 0, 1000);
      check_bank(port, 0, 608, account, 1, OP_FILL, 1, REASON_NONE, "position to -2^23");
      check_bank(port, 0, 1, account, 1, OP_FILL, 0, REASON_POSITION_OVERFLOW, "position past -2^23");
      check_bank(port, 0, 1, account, 1, OP_NEW, 0, REASON_SHORT_LIMIT, "short limit at the bottom position");

      // reject counters
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 0; a < ACCOUNTS; a++) begin
          step_read_expect(counter_address(b, a), 32'(reject_tally[b * ACCOUNTS + a]), RESP_OKAY,
                           $sformatf("reject counter of bank %0d account %0d", b, a));
        end
      end
      step_write(counter_address(0, 3), 32'h1234_5678);
      step_read_expect(counter_address(0, 3), 32'h0, RESP_OKAY, "reject counter after a clear");
      check_bank(0, 0, 1, 3, 0, OP_NEW, 0, REASON_LONG_LIMIT, "count after a clear");
      check_bank(0, 0, 1, 3, 0, OP_NEW, 0, REASON_LONG_LIMIT, "count after a clear");
      step_read_expect(counter_address(0, 3), 32'h2, RESP_OKAY, "reject counter after two rejects");
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 2; a < 14; a++) begin
          step_record_read(record_index(b, a, CHECK_LOCAL));
        end
      end
      step_settle();
    endfunction

    // COUNTER ISOLATION
    function automatic void step_counter_reads(int expected[BANKS * ACCOUNTS], string label);
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 0; a < ACCOUNTS; a++) begin
          step_read_expect(counter_address(b, a), 32'(expected[b * ACCOUNTS + a]), RESP_OKAY,
                           $sformatf("%s: reject counter of bank %0d account %0d", label, b, a));
        end
      end
    endfunction

    // Ports b and b + 4 map the counter instrument onto underlying 12 of bank b. With both
    // limits at zero every event there is a bank reject, and account a gets a + 1 of them, so
    // that every counter holds its own value. Each bank then clears two accounts that differ in
    // every index bit, and all counters are read after each clear. A bank takes one event every
    // two cycles, so nothing races and every count is exact.
    function automatic void build_counter_isolation();
      int cleared[BANKS][2] = '{'{5, 10}, '{3, 12}, '{0, 15}, '{6, 9}};
      logic [1:0] opcode[4] = '{OP_NEW, OP_NEW, OP_CANCEL, OP_FILL};
      logic [3:0] reason[4] = '{REASON_LONG_LIMIT, REASON_SHORT_LIMIT, REASON_OPEN_UNDERFLOW, REASON_OPEN_UNDERFLOW};
      int expected[BANKS * ACCOUNTS];
      int count;
      int kind;
      int port;
      bit side;
      logic [63:0] data;
      for (int p = 0; p < PORTS; p++) begin
        step_map(p, COUNTER_INSTRUMENT, make_map(1'b1, 7'((p % BANKS) * LOCALS + COUNTER_LOCAL), 12'd1));
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 0; a < ACCOUNTS; a++) begin
          step_write(limit_address(b, 0, a, COUNTER_LOCAL), 32'h0);
          step_write(limit_address(b, 1, a, COUNTER_LOCAL), 32'h0);
          step_write(counter_address(b, a), 32'hFFFF_FFFF);
          expected[b * ACCOUNTS + a] = 0;
        end
      end

      // rejects
      step_base(4);
      count = 0;
      for (int round = 0; round < ACCOUNTS; round++) begin
        for (int a = round; a < ACCOUNTS; a++) begin
          for (int b = 0; b < BANKS; b++) begin
            port = count % 2 ? b + BANKS : b;
            kind = (count + b) % 4;
            side = opcode[kind] == OP_NEW ? kind == 1 : a % 2 == 1;
            data = make_event(16'h0, 16'(1 + (count + a) % 5), 8'(COUNTER_INSTRUMENT), 4'(a), side, opcode[kind]);
            step_queue_expect(port, data, 2 * count, 0, reason[kind],
                              $sformatf("counter reject of bank %0d account %0d", b, a));
            expected[b * ACCOUNTS + a]++;
          end
          count++;
        end
      end
      step_drain();
      step_counter_reads(expected, "before any clear");

      // clears
      for (int k = 0; k < 2; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          step_write(counter_address(b, cleared[b][k]), k ? 32'h0 : 32'h8000_0001);
          expected[b * ACCOUNTS + cleared[b][k]] = 0;
          step_counter_reads(expected, $sformatf("after clearing bank %0d account %0d", b, cleared[b][k]));
        end
      end
      step_settle();
    endfunction

    // FORWARDING
    // Every port maps instruments 240 to 243 onto underlying 9 of banks 0 to 3, multiplier 10.
    function automatic logic [63:0] shared_event(int bank, int contracts, int account, bit side,
                                                 logic [1:0] opcode);
      return make_event(16'h0, 16'(contracts), 8'(240 + bank), 4'(account), side, opcode);
    endfunction

    function automatic int shared_record(int bank, int account);
      return record_index(bank, account, SHARED_LOCAL);
    endfunction

    function automatic void build_shared_maps();
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          step_map(p, 240 + b, make_map(1'b1, 7'(b * LOCALS + SHARED_LOCAL), 12'd10));
        end
      end
    endfunction

    // One port, events every distance cycles, each depending on the one before.
    function automatic void forward_chain(int port, int bank, int account, int distance);
      int record;
      bit accepted[12] = '{1, 1, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0};
      logic [3:0] reason[12] = '{0, 0, 4, 0, 0, 0, 1, 0, 1, 0, 0, 4};
      logic [1:0] opcode[12] = '{OP_NEW, OP_CANCEL, OP_CANCEL, OP_NEW, OP_NEW, OP_NEW, OP_NEW, OP_FILL, OP_NEW,
                                 OP_NEW, OP_FILL, OP_FILL};
      bit side[12] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1};
      record = shared_record(bank, account);
      step_limits(bank, account, SHARED_LOCAL, 5, 65535);
      step_record(record, 0, 0, 0);
      step_base(4);
      for (int i = 0; i < 12; i++) begin
        step_queue_expect(port, shared_event(bank, 20, account, side[i], opcode[i]), i * distance, accepted[i],
                          reason[i], $sformatf("port %0d chain at distance %0d, step %0d", port, distance, i));
      end
      step_drain();
      step_record_read(record);
    endfunction

    // Several ports, one event each and distance cycles apart. The limit or the open
    // quantity admits exactly the given number of them, in whatever order they are checked.
    function automatic void forward_race(int ports[$], int bank, int account, int distance, logic [1:0] opcode,
                                         int admitted);
      int record;
      record = shared_record(bank, account);
      if (opcode == OP_NEW) begin
        step_limits(bank, account, SHARED_LOCAL, (admitted * 200 + 127) / 128, 65535);
        step_record(record, 0, 0, 0);
      end else begin
        step_limits(bank, account, SHARED_LOCAL, 65535, 65535);
        step_record(record, 0, admitted * 200, 0);
      end
      step_base(4);
      foreach (ports[i]) begin
        step_queue(ports[i], shared_event(bank, 20, account, 0, opcode), i * distance);
      end
      step_drain();
      step_accept_count(admitted, $sformatf("ports %p at distance %0d, opcode %0d", ports, distance, opcode));
      step_record_read(record);
    endfunction

    // Several ports streaming mixed events onto one record.
    function automatic void forward_burst(int ports[$], int bank, int account, int length);
      int record;
      record = shared_record(bank, account);
      step_limits(bank, account, SHARED_LOCAL, 20, 20);
      step_record(record, 0, 0, 0);
      step_base(4);
      foreach (ports[i]) begin
        for (int k = 0; k < length; k++) begin
          step_queue(ports[i], shared_event(bank, 1 + random_below(60), account, 1'(random_below(2)),
                                            2'(random_below(3))), k + random_below(2));
        end
      end
      step_drain();
      step_record_read(record);
    endfunction

    function automatic void build_forwarding();
      int case_number;
      int p;
      build_shared_maps();
      case_number = 0;
      for (int distance = 1; distance <= 4; distance++) begin
        p = (distance * 3) % PORTS;
        forward_chain(p, case_number % BANKS, 1 + case_number / BANKS, distance);
        case_number++;
        forward_chain((p + 5) % PORTS, case_number % BANKS, 1 + case_number / BANKS, distance);
        case_number++;
        forward_race('{p, (p + 3) % PORTS}, case_number % BANKS, 1 + case_number / BANKS, distance, OP_NEW, 1);
        case_number++;
        forward_race('{(p + 1) % PORTS, (p + 6) % PORTS}, case_number % BANKS, 1 + case_number / BANKS, distance,
                     OP_CANCEL, 1);
        case_number++;
        forward_race('{(p + 2) % PORTS, (p + 4) % PORTS}, case_number % BANKS, 1 + case_number / BANKS, distance,
                     OP_FILL, 1);
        case_number++;
        forward_race('{p, (p + 1) % PORTS, (p + 2) % PORTS, (p + 3) % PORTS}, case_number % BANKS,
                     1 + case_number / BANKS, distance, OP_NEW, 2);
        case_number++;
        forward_race('{(p + 4) % PORTS, (p + 5) % PORTS, (p + 6) % PORTS, (p + 7) % PORTS}, case_number % BANKS,
                     1 + case_number / BANKS, distance, OP_CANCEL, 2);
        case_number++;
      end
      forward_race('{0, 1, 2, 3, 4, 5, 6, 7}, 1, 14, 0, OP_NEW, 3);
      forward_race('{7, 6, 5, 4, 3, 2, 1, 0}, 2, 14, 0, OP_FILL, 5);
      forward_burst('{0, 3, 5, 6}, 3, 14, 40);
      forward_burst('{1, 2, 4, 7}, 0, 15, 40);
      step_settle();
    endfunction

    // CONFIGURATION RACES
    function automatic void build_config_race();
      int record;
      int other;
      record_t value;
      logic [63:0] word;
      build_shared_maps();

      // limit writes against four streaming ports
      record = shared_record(0, 1);
      step_limits(0, 1, SHARED_LOCAL, 65535, 65535);
      step_record(record, 0, 0, 0);
      step_base(4);
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 60; k++) begin
          step_queue(p, shared_event(0, 5, 1, 1'(k % 4 >= 2), k % 2 ? OP_CANCEL : OP_NEW), k);
        end
      end
      step_wait(20);
      step_write(limit_address(0, 0, 1, SHARED_LOCAL), 32'h0000_0000);
      step_wait(30);
      step_write(limit_address(0, 0, 1, SHARED_LOCAL), 32'h0001_0000);
      step_wait(30);
      step_write(limit_address(0, 0, 1, SHARED_LOCAL), 32'hFFFF_0000);
      step_wait(20);
      step_write(limit_address(0, 1, 1, SHARED_LOCAL), 32'h0000_0000);
      step_wait(20);
      step_write(limit_address(0, 1, 1, SHARED_LOCAL), 32'h0002_0000);
      step_drain();
      step_record_read(record);
      step_read(limit_address(0, 0, 1, SHARED_LOCAL));
      step_read(limit_address(0, 1, 1, SHARED_LOCAL));

      // map writes against a streaming port
      record = shared_record(1, 2);
      other = shared_record(3, 2);
      step_limits(1, 2, SHARED_LOCAL, 65535, 65535);
      step_limits(3, 2, SHARED_LOCAL, 65535, 65535);
      step_record(record, 0, 0, 0);
      step_record(other, 0, 0, 0);
      step_base(4);
      for (int k = 0; k < 150; k++) begin
        step_queue(5, shared_event(1, 3, 2, 0, k % 2 ? OP_CANCEL : OP_NEW), k);
      end
      step_wait(30);
      step_write(map_address(5, 241), make_map(1'b1, 7'(3 * LOCALS + SHARED_LOCAL), 12'd10));
      step_wait(30);
      step_write(map_address(5, 241), make_map(1'b0, 7'(3 * LOCALS + SHARED_LOCAL), 12'd10));
      step_wait(30);
      step_write(map_address(5, 241), make_map(1'b1, 7'(1 * LOCALS + SHARED_LOCAL), 12'd10));
      step_drain();
      step_record_read(record);
      step_record_read(other);

      // counter clears against rejects
      record = shared_record(2, 3);
      step_limits(2, 3, SHARED_LOCAL, 0, 0);
      step_record(record, 0, 0, 0);
      step_read(counter_address(2, 3));
      step_base(4);
      for (int k = 0; k < 120; k++) begin
        step_queue(6, shared_event(2, 1, 3, 0, OP_NEW), k);
        step_queue(7, shared_event(2, 1, 3, 1, OP_NEW), k);
      end
      step_wait(10);
      step_read(counter_address(2, 3));
      step_write(counter_address(2, 3), 32'hFFFF_FFFF);
      step_read(counter_address(2, 3));
      step_wait(10);
      step_write(counter_address(2, 3), 32'h0);
      step_write(counter_address(2, 3), 32'h1);
      step_read(counter_address(2, 3));
      step_wait(20);
      step_read(counter_address(2, 3));
      step_drain();
      step_read(counter_address(2, 3));

      // record writes against two streaming ports
      record = shared_record(3, 4);
      step_limits(3, 4, SHARED_LOCAL, 65535, 65535);
      step_record(record, 0, 0, 0);
      step_base(4);
      for (int k = 0; k < 80; k++) begin
        step_queue(1, shared_event(3, 2, 4, 1'(k % 4 >= 2), k % 2 ? OP_CANCEL : OP_NEW), k);
        step_queue(2, shared_event(3, 3, 4, 1'(k % 4 < 2), k % 2 ? OP_FILL : OP_NEW), k);
      end
      step_wait(25);
      step_record(record, 1000, 500, 300);
      step_wait(5);
      step_record_read(record);
      step_wait(10);
      step_record(record, -50, 0, 0);
      step_drain();
      step_record_read(record);

      // enable against a streaming port
      record = shared_record(0, 5);
      step_limits(0, 5, SHARED_LOCAL, 65535, 65535);
      step_record(record, 0, 0, 0);
      step_base(4);
      for (int k = 0; k < 100; k++) begin
        step_queue(3, shared_event(0, 4, 5, 0, k % 2 ? OP_CANCEL : OP_NEW), k);
      end
      step_wait(20);
      step_write(ADDR_CONTROL, 32'h0);
      step_wait(20);
      step_write(ADDR_CONTROL, 32'h1);
      step_drain();
      step_record_read(record);

      // record write and read-back
      record = shared_record(1, 6);
      value.position = -1234567;
      value.open_buy = 765432;
      value.open_sell = 4321;
      word = pack_record(value);
      step_record(record, value.position, value.open_buy, value.open_sell);
      step_read_expect(record_address(record, 0), word[31:0], RESP_OKAY, "record word 0 read-back");
      step_read_expect(record_address(record, 1), word[63:32], RESP_OKAY, "record word 1 read-back");
      step_write(record_address(record, 0), 32'hDEAD_BEEF);
      step_read_expect(record_address(record, 0), word[31:0], RESP_OKAY, "word 0 write only stages");
      step_settle();
    endfunction

    // FULL INGRESS QUEUE
    // Ports 1 to 7 flood bank 2, each on a record of its own, while port 0 sends a burst of
    // 24 back-to-back events, more than its request credits, so that its ingress queue fills and
    // its boundary register waits. Limit writes to the bank take issue slots meanwhile.
    function automatic void build_full_ingress();
      for (int p = 0; p < PORTS; p++) begin
        step_limits(2, 8 + p, SHARED_LOCAL, 65535, 65535);
      end
      step_base(4);
      for (int p = 1; p < PORTS; p++) begin
        for (int k = 0; k < 40; k++) begin
          step_queue(p, shared_event(2, 3, 8 + p, 1'(k % 4 >= 2), k % 2 ? OP_CANCEL : OP_NEW), k);
        end
      end
      for (int k = 0; k < 24; k++) begin
        step_queue(0, shared_event(2, 5, 8, 0, k % 2 ? OP_CANCEL : OP_NEW), 12 + k);
      end
      step_wait(24);
      step_write(limit_address(2, 0, 8, SHARED_LOCAL), 32'h0000_0000);
      step_wait(25);
      step_write(limit_address(2, 0, 8, SHARED_LOCAL), 32'hFFFF_0000);
      step_wait(15);
      step_write(limit_address(2, 1, 9, SHARED_LOCAL), 32'h0000_0000);
      step_drain();
      step_record_read(shared_record(2, 8));
      step_record_read(shared_record(2, 9));
      step_read(limit_address(2, 0, 8, SHARED_LOCAL));
      step_read(limit_address(2, 1, 9, SHARED_LOCAL));
      step_settle();
    endfunction

    // AXI
    function automatic void build_axi();
      logic [31:0] value;
      logic [31:0] other;
      logic [15:0] address;
      axi_request_t request;
      logic [15:0] holes[12] = '{16'h0008, 16'h0800, 16'h0FFC, 16'h3000, 16'h3FFC, 16'h6100, 16'h6FFC, 16'h7FFC,
                                 16'hC000, 16'hE004, 16'hFFFC, 16'h0010};
      logic [3:0] partial[5] = '{4'b0111, 4'b0000, 4'b1110, 4'b1000, 4'b0001};

      // control and status
      step_read_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "control after setup");
      step_write(ADDR_CONTROL, 32'hFFFF_FFFB);
      step_read_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "control reserved bits");
      step_write(ADDR_CONTROL, 32'h2);
      step_read_expect(ADDR_CONTROL, 32'h0, RESP_OKAY, "control halt bit");
      step_wait(20);
      step_write(ADDR_CONTROL, 32'h3);
      step_read_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "control enable with halt bit");
      step_write_expect(ADDR_CONTROL, 32'h0, 4'b0001, RESP_SLVERR, "control write with a partial strobe");
      step_read_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "control after a partial strobe");
      step_read_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "status idle");
      step_write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "status write");
      step_read_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "status after a write");
      step_read_expect(ADDR_CONTROL | 16'h3, 32'h1, RESP_OKAY, "control with address bits 1:0 set");

      // maps of every port
      for (int p = 0; p < PORTS; p++) begin
        address = map_address(p, free_instrument(p, 100 + 17 * p));
        value = {random_below(65536), 16'(random_below(65536))};
        step_write(address, value);
        step_read_expect(address, value, RESP_OKAY, $sformatf("map of port %0d", p));
        other = ~value;
        step_write(address | 16'h1, other);
        step_read_expect(address | 16'h3, other, RESP_OKAY, "map with address bits 1:0 set");
        step_write_expect(address, value, partial[p % 5], RESP_SLVERR, "map write with a partial strobe");
        step_read_expect(address, other, RESP_OKAY, "map after a partial strobe");
        address = map_address(p, free_instrument(p, 255 - p));
        step_write(address, 32'h8000_0000 | (32'h1 << (p + 19)));
        step_read_expect(address, 32'h8000_0000 | (32'h1 << (p + 19)), RESP_OKAY, "last map entries");
      end

      // limits of every bank and side
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < 2; s++) begin
          address = limit_address(b, s, 1, 0);
          value = {random_below(65536), 16'(random_below(65536))};
          step_write(address, value);
          step_read_expect(address, value, RESP_OKAY, $sformatf("limit of bank %0d side %0d", b, s));
          address = limit_address(b, s, 14, 30);
          step_write(address, ~value);
          step_read_expect(address, ~value, RESP_OKAY, "last limit word");
          step_write_expect(address, value, partial[(b + s) % 5], RESP_SLVERR, "limit write with a partial strobe");
          step_read_expect(address, ~value, RESP_OKAY, "limit after a partial strobe");
        end
      end

      // counters of every bank
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 0; a < ACCOUNTS; a++) begin
          step_read(counter_address(b, a));
        end
        step_write(counter_address(b, 1), 32'hA5A5_A5A5);
        step_read_expect(counter_address(b, 1), 32'h0, RESP_OKAY, "counter after a clear");
      end

      // records of every bank
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 2; k++) begin
          int record;
          record = k ? record_index(b, 14, 29) : record_index(b, 1, 2);
          value = {random_below(65536), 16'(random_below(65536))};
          other = {random_below(65536), 16'(random_below(65536))};
          step_write(record_address(record, 0), value);
          step_read_expect(record_address(record, 0), 32'h0, RESP_OKAY, "record word 0 before word 1");
          step_write(record_address(record, 1), other);
          step_read_expect(record_address(record, 0), value, RESP_OKAY, "record word 0");
          step_read_expect(record_address(record, 1), other, RESP_OKAY, "record word 1");
          step_write_expect(record_address(record, 1), 32'h0, partial[b], RESP_SLVERR, "record partial strobe");
          step_read_expect(record_address(record, 1), other, RESP_OKAY, "record after a partial strobe");
        end
      end

      // holes
      foreach (holes[i]) begin
        step_read_expect(holes[i], 32'h0, RESP_DECERR, $sformatf("hole %04h", holes[i]));
        step_write_expect(holes[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR, $sformatf("hole %04h", holes[i]));
      end
      step_write_expect(16'h3004, 32'h1, 4'b0011, RESP_SLVERR, "partial strobe on a hole");
      step_write_expect(16'hC008, 32'h1, 4'b0000, RESP_SLVERR, "empty strobe on a hole");

      // channel timing
      address = map_address(3, free_instrument(3, 60));
      request = write_request(address, 32'h1234_5678);
      request.do_read = 1;
      request.read_address = address;
      step_request(request, 1, 32'h1234_5678, '1, RESP_OKAY, "write and read presented together");
      request = write_request(address, 32'h2345_6789);
      request.b_delay = 6;
      request.do_read = 1;
      request.read_address = address;
      request.read_delay = 1;
      step_request(request, 1, 32'h2345_6789, '1, RESP_OKAY, "read behind a held write response");
      request = read_request(address);
      request.r_delay = 5;
      step_request(request, 1, 32'h2345_6789, '1, RESP_OKAY, "held read response");
      request = write_request(address, 32'h3456_789A);
      request.w_delay = 3;
      step_request(request, 1, 32'h0, '0, RESP_OKAY, "address before data");
      step_read_expect(address, 32'h3456_789A, RESP_OKAY, "after address before data");
      request = write_request(address, 32'h4567_89AB);
      request.aw_delay = 3;
      step_request(request, 1, 32'h0, '0, RESP_OKAY, "data before address");
      step_read_expect(address, 32'h4567_89AB, RESP_OKAY, "after data before address");
      request = write_request(address, 32'h5678_9ABC);
      request.aw_delay = 2;
      request.do_read = 1;
      request.read_address = address;
      step_request(request, 1, 32'h0, '0, RESP_OKAY, "read while the write address waits");
      step_read_expect(address, 32'h5678_9ABC, RESP_OKAY, "after the split write");
    endfunction
  endclass

endpackage
