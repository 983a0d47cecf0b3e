package apc_scoreboard;

  import apc_ref_model::*;

  localparam int AXI_CHAIN = PORTS;
  localparam int CHAINS = PORTS + 1;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int SEARCH_LIMIT = 200000;
  localparam int ERROR_PRINT_LIMIT = 40;

  // Times are clk_core edge numbers. An event runs from the edge that takes it to the edge
  // that drives its verdict. An access runs from the edge before the one that first sees
  // its valid to the edge of its response handshake. Item x must come before item y when x
  // ends before y starts.
  typedef struct {
    int port;
    logic [63:0] data;
    longint taken;
    bit has_verdict;
    longint verdict_edge;
    logic [31:0] verdict;
    bit dropped;
    longint dropped_edge;
    bit to_bank;
    int record;
    longint scaled;
    int bank;
  } event_t;

  typedef enum int {
    EXPECT_NORMAL,
    EXPECT_CLEARING,
    EXPECT_CLEARING_MAYBE,
    EXPECT_CORE_RESET,
    EXPECT_CORE_RESET_MAYBE
  } expect_t;

  typedef struct {
    bit is_write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [3:0] strb;
    logic [31:0] rdata;
    logic [1:0] resp;
    longint start;
    longint finish;
    bit dropped;
    expect_t expect_mode;
  } access_t;

  typedef enum int {
    ITEM_EVENT,
    ITEM_LIMIT_WRITE,
    ITEM_LIMIT_READ,
    ITEM_RECORD_WRITE,
    ITEM_RECORD_READ,
    ITEM_CLEAR
  } item_kind_t;

  typedef struct {
    item_kind_t kind;
    int record;
    int chain;
    longint start;
    longint finish;
    longint order_key;
    bit optional;
    int event_index;
    int side;
    longint limit;
    record_t value;
    int word;
    logic [31:0] data;
  } item_t;

  typedef struct {
    record_t record;
    longint long_limit;
    longint short_limit;
    bit known;
  } state_t;

  typedef struct {
    longint start;
    longint finish;
    logic [31:0] value;
  } version_t;

  typedef struct {
    longint start;
    longint finish;
    bit is_clear;
    longint value;
  } counter_op_t;

  typedef struct {
    longint taken;
    longint verdict_edge;
  } reject_t;

  typedef struct {
    int next_item[CHAINS];
    longint skip_mask;
    state_t state;
    longint latest_start;
    int booked_optional;
    int move_chain[2 * CHAINS];
    bit move_skip[2 * CHAINS];
    int move_count;
    int cursor;
  } frame_t;

  class apc_scoreboard;
    apc_model model;
    real period_ns;
    int errors;
    event_t events[$];
    int phase_first_event;
    int outstanding[PORTS][int];
    item_t phase_items[$];
    version_t map_versions[int][$];
    version_t control_versions[$];
    counter_op_t counter_ops[int][$];
    longint phase_clears[$];
    bit clear_running;
    int verdicts_checked;
    int bank_events_checked;
    int accesses_checked;
    int record_reads_checked;
    int counter_reads_checked;
    int dropped_applied;

    // ordering scratch
    // Keyed by int because fixed arrays of queues inside a class lose entries in the 5.046 simulator.
    item_t chain_items[int][$];
    longint chain_floor[int][$];
    int optional_ordinal[int][$];
    string failed_states[string];
    string deepest_reason;
    int deepest_depth;

    function new(real period);
      version_t initial_control;
      model = new();
      period_ns = period;
      errors = 0;
      phase_first_event = 0;
      clear_running = 0;
      verdicts_checked = 0;
      bank_events_checked = 0;
      accesses_checked = 0;
      record_reads_checked = 0;
      counter_reads_checked = 0;
      dropped_applied = 0;
      initial_control.start = -NEVER;
      initial_control.finish = -NEVER;
      initial_control.value = '0;
      control_versions.push_back(initial_control);
    endfunction

    function automatic void fail(string message);
      errors++;
      if (errors <= ERROR_PRINT_LIMIT) begin
        $display("ERROR: %s", message);
      end else if (errors == ERROR_PRINT_LIMIT + 1) begin
        $display("ERROR: further errors not printed");
      end
    endfunction

    function automatic string at(longint edge_number);
      return $sformatf("edge %0d (%0.3f ns)", edge_number, (real'(edge_number) + 0.5) * period_ns);
    endfunction

    function automatic string event_text(int index);
      event_t entry;
      entry = events[index];
      return $sformatf("port %0d tag %04h op %0d side %0d qty %0d instr %0d acct %0d data %016h taken %s", entry.port,
                       entry.data[15:0], entry.data[46:45], entry.data[44], entry.data[31:16], entry.data[39:32],
                       entry.data[43:40], entry.data, at(entry.taken));
    endfunction

    // EVENT STREAM
    function automatic int event_taken(int port, logic [63:0] data, longint edge_number);
      event_t entry;
      int tag;
      tag = int'(data[15:0]);
      entry.port = port;
      entry.data = data;
      entry.taken = edge_number;
      entry.has_verdict = 0;
      entry.verdict_edge = 0;
      entry.verdict = '0;
      entry.dropped = 0;
      entry.dropped_edge = 0;
      entry.to_bank = 0;
      entry.record = -1;
      entry.scaled = 0;
      entry.bank = 0;
      if (outstanding[port].exists(tag)) begin
        fail($sformatf("bench: port %0d reuses outstanding tag %04h", port, tag));
      end
      events.push_back(entry);
      outstanding[port][tag] = events.size() - 1;
      return events.size() - 1;
    endfunction

    function automatic int verdict_seen(int port, logic [31:0] verdict, longint drive_edge);
      int tag;
      int index;
      tag = int'(verdict[15:0]);
      if (!outstanding[port].exists(tag)) begin
        fail($sformatf("port %0d: verdict %s driven at %s matches no outstanding event", port, verdict_text(verdict),
                       at(drive_edge)));
        return -1;
      end
      index = outstanding[port][tag];
      outstanding[port].delete(tag);
      events[index].has_verdict = 1;
      events[index].verdict_edge = drive_edge;
      events[index].verdict = verdict;
      return index;
    endfunction

    function automatic int outstanding_count();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        count += outstanding[p].num();
      end
      return count;
    endfunction

    // Events still without a verdict when the core reset has taken hold are dropped.
    function automatic int drop_outstanding(longint edge_number);
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        foreach (outstanding[p][tag]) begin
          events[outstanding[p][tag]].dropped = 1;
          events[outstanding[p][tag]].dropped_edge = edge_number;
          count++;
        end
        outstanding[p].delete();
      end
      return count;
    endfunction

    // RESETS
    function automatic void core_reset(longint fall_edge, longint release_edge);
      version_t version;
      counter_op_t operation;
      version.start = fall_edge - 1;
      version.finish = fall_edge + 3;
      version.value = '0;
      control_versions.push_back(version);
      operation.start = fall_edge - 1;
      operation.finish = release_edge + 3;
      operation.is_clear = 1;
      operation.value = 0;
      for (int i = 0; i < BANKS * ACCOUNTS; i++) begin
        counter_ops[i].push_back(operation);
      end
      model.enable = 0;
      foreach (model.staging[i]) begin
        model.staging[i] = '0;
      end
      clear_running = 0;
    endfunction

    // CONFIGURATION ACCESSES
    function automatic logic [1:0] plain_response(access_t access, address_t decoded);
      if (access.is_write && access.strb != 4'hF) begin
        return RESP_SLVERR;
      end
      if (decoded.region == REGION_HOLE) begin
        return RESP_DECERR;
      end
      return RESP_OKAY;
    endfunction

    function automatic logic [1:0] clearing_response(access_t access, address_t decoded);
      if (decoded.region == REGION_MAP || decoded.region == REGION_LIMIT || decoded.region == REGION_COUNTER ||
          decoded.region == REGION_RECORD) begin
        return RESP_SLVERR;
      end
      return plain_response(access, decoded);
    endfunction

    function automatic string access_text(access_t access);
      return $sformatf("%s %04h data %08h strb %h presented %s response %s", access.is_write ? "write" : "read",
                       access.address, access.is_write ? access.wdata : access.rdata, access.strb, at(access.start + 1),
                       at(access.finish));
    endfunction

    function automatic void add_access_item(item_kind_t kind, int record, access_t access, bit optional);
      item_t item;
      item.kind = kind;
      item.record = record;
      item.chain = AXI_CHAIN;
      item.start = access.start;
      item.finish = access.finish;
      item.order_key = access.finish - 1;
      item.optional = optional;
      item.event_index = -1;
      item.side = 0;
      item.limit = 0;
      item.value = '{0, 0, 0};
      item.word = 0;
      item.data = access.is_write ? access.wdata : access.rdata;
      phase_items.push_back(item);
    endfunction

    // Checks what an access can check at once and files the rest for ordering against events.
    // Returns 1 when the response was allowed.
    function automatic bit access_done(access_t access);
      address_t decoded;
      logic [1:0] plain;
      logic [1:0] other;
      bit optional;
      bit allowed;
      int record;
      decoded = decode_address(access.address);
      accesses_checked++;
      plain = plain_response(access, decoded);
      other = plain;
      case (access.expect_mode)
        EXPECT_CLEARING: begin
          plain = clearing_response(access, decoded);
          other = plain;
        end
        EXPECT_CLEARING_MAYBE: other = clearing_response(access, decoded);
        EXPECT_CORE_RESET: begin
          plain = RESP_SLVERR;
          other = RESP_SLVERR;
        end
        EXPECT_CORE_RESET_MAYBE: other = RESP_SLVERR;
        default: ;
      endcase
      optional = access.dropped;
      if (!access.dropped) begin
        allowed = access.resp == plain || access.resp == other;
        if (!allowed) begin
          fail($sformatf("AXI %s: response %b, expected %b%s", access_text(access), access.resp, plain,
                         plain != other ? $sformatf(" or %b", other) : ""));
          return 0;
        end
        if (!access.is_write && access.resp != RESP_OKAY && access.rdata != '0) begin
          fail($sformatf("AXI %s: read data not zero with response %b", access_text(access), access.resp));
        end
        if (access.resp != RESP_OKAY) begin
          if (!(access.is_write && access.expect_mode == EXPECT_CORE_RESET_MAYBE && access.resp == RESP_SLVERR &&
                plain_response(access, decoded) == RESP_OKAY)) begin
            return 1;
          end
          optional = 1;
        end
      end else if (!access.is_write || access.strb != 4'hF || decoded.region == REGION_HOLE) begin
        return 1;
      end
      case (decoded.region)
        REGION_CONTROL: begin
          if (access.is_write) begin
            version_t version;
            if (optional) begin
              fail($sformatf("bench: control write %s may or may not have taken effect", access_text(access)));
            end
            version.start = access.start;
            version.finish = access.finish;
            version.value = {31'd0, access.wdata[0]};
            control_versions.push_back(version);
            model.enable = access.wdata[0];
            if (access.wdata[2] && !clear_running) begin
              clear_running = 1;
              phase_clears.push_back(access.finish);
            end
          end else if (access.rdata != {31'd0, model.enable}) begin
            fail($sformatf("AXI %s: control reads %08h, expected %08h", access_text(access), access.rdata,
                           {31'd0, model.enable}));
          end
        end
        REGION_STATUS: begin
          if (!access.is_write && (access.rdata[31:1] != '0 || (access.rdata[0] && !clear_running))) begin
            fail($sformatf("AXI %s: status reads %08h with %s position clear", access_text(access), access.rdata,
                           clear_running ? "a" : "no"));
          end
        end
        REGION_MAP: begin
          if (access.is_write) begin
            version_t version;
            if (optional) begin
              fail($sformatf("bench: map write %s may or may not have taken effect", access_text(access)));
            end
            version.start = access.start;
            version.finish = access.finish;
            version.value = access.wdata;
            map_versions[decoded.port * INSTRUMENTS + decoded.instrument].push_back(version);
            model.set_map(decoded.port, decoded.instrument, access.wdata);
          end else if (model.map_is_known(decoded.port, decoded.instrument) &&
                       access.rdata != model.map_of(decoded.port, decoded.instrument)) begin
            fail($sformatf("AXI %s: map entry reads %08h, expected %08h", access_text(access), access.rdata,
                           model.map_of(decoded.port, decoded.instrument)));
          end
        end
        REGION_LIMIT: begin
          for (int half = 0; half < 2; half++) begin
            record = record_index(decoded.bank, decoded.account, 2 * decoded.pair + half);
            add_access_item(access.is_write ? ITEM_LIMIT_WRITE : ITEM_LIMIT_READ, record, access, optional);
            phase_items[$].side = decoded.side;
            phase_items[$].limit = half ? longint'(phase_items[$].data[31:16]) :
                                          longint'(phase_items[$].data[15:0]);
          end
        end
        REGION_COUNTER: begin
          counter_op_t operation;
          if (optional) begin
            fail($sformatf("bench: counter write %s may or may not have taken effect", access_text(access)));
          end
          operation.start = access.start;
          operation.finish = access.finish;
          operation.is_clear = access.is_write;
          operation.value = longint'(access.rdata);
          counter_ops[decoded.bank * ACCOUNTS + decoded.account].push_back(operation);
        end
        REGION_RECORD: begin
          record = record_index(decoded.bank, decoded.account, decoded.local_underlying);
          if (access.is_write && decoded.word == 0) begin
            if (optional) begin
              fail($sformatf("bench: staging write %s may or may not have taken effect", access_text(access)));
            end
            model.staging[decoded.bank] = access.wdata;
          end else if (access.is_write) begin
            add_access_item(ITEM_RECORD_WRITE, record, access, optional);
            phase_items[$].value = unpack_record({access.wdata, model.staging[decoded.bank]});
          end else begin
            add_access_item(ITEM_RECORD_READ, record, access, 0);
            phase_items[$].word = decoded.word;
          end
        end
        default: ;
      endcase
      return 1;
    endfunction

    function automatic void clear_finished();
      clear_running = 0;
    endfunction

    // PORT RESOLUTION
    // Finds the control and map values that an event may have used and keeps the one that
    // explains its verdict. Returns 0 after reporting a mismatch.
    function automatic bit resolve_event(int index);
      event_t entry;
      longint last_edge;
      int map_key;
      int control_low;
      int control_high;
      int map_low;
      int map_high;
      bit matched;
      bit bank_found;
      port_result_t bank_choice;
      port_result_t candidate;
      logic [31:0] expected;
      logic [31:0] map_value;
      logic [31:0] expected_first;
      bit map_unknown;
      entry = events[index];
      last_edge = entry.has_verdict ? entry.verdict_edge : entry.taken + 3;
      map_key = entry.port * INSTRUMENTS + int'(event_instrument(entry.data));
      control_low = 0;
      control_high = 0;
      foreach (control_versions[k]) begin
        if (control_versions[k].finish < entry.taken) begin
          control_low = k;
        end
        if (control_versions[k].start <= last_edge) begin
          control_high = k;
        end
      end
      map_low = -1;
      map_high = -1;
      if (!map_versions.exists(map_key)) begin
        version_t no_versions[$];
        map_versions[map_key] = no_versions;
      end
      foreach (map_versions[map_key][k]) begin
        if (map_versions[map_key][k].finish < entry.taken) begin
          map_low = k;
        end
        if (map_versions[map_key][k].start <= last_edge) begin
          map_high = k;
        end
      end
      matched = 0;
      bank_found = 0;
      bank_choice.to_bank = 0;
      bank_choice.record = -1;
      bank_choice.bank = 0;
      bank_choice.scaled = 0;
      bank_choice.reason = REASON_NONE;
      expected_first = 'x;
      for (int c = control_high; c >= control_low; c--) begin
        for (int m = map_high; m >= map_low; m--) begin
          map_unknown = m < 0;
          map_value = map_unknown ? 32'h0 : map_versions[map_key][m].value;
          candidate = port_check(control_versions[c].value[0], map_value, entry.data);
          if (map_unknown && candidate.reason != REASON_DISABLED && candidate.reason != REASON_MALFORMED) begin
            fail($sformatf("bench: event uses a map entry never written: %s", event_text(index)));
            return 0;
          end
          expected = make_verdict(event_tag(entry.data), 0, candidate.reason, event_opcode(entry.data), 0);
          if ($isunknown(expected_first)) begin
            expected_first = candidate.to_bank ? 32'h0 : expected;
          end
          if (candidate.to_bank) begin
            if (entry.has_verdict && (entry.verdict[24:23] != 2'(candidate.bank) || entry.verdict[20:17] >= 4'd8)) begin
              continue;
            end
            if (bank_found && (bank_choice.record != candidate.record || bank_choice.scaled != candidate.scaled)) begin
              fail($sformatf("bench: verdict cannot tell which map entry an event used: %s", event_text(index)));
              return 0;
            end
            bank_found = 1;
            bank_choice = candidate;
            matched = 1;
          end else if (entry.has_verdict && entry.verdict == expected) begin
            matched = 1;
          end
        end
      end
      if (!entry.has_verdict) begin
        events[index].to_bank = bank_found;
        events[index].record = bank_choice.record;
        events[index].scaled = bank_choice.scaled;
        events[index].bank = bank_choice.bank;
        return 1;
      end
      if (!matched) begin
        if (expected_first == 32'h0) begin
          fail($sformatf("%s: verdict %s, expected a bank verdict", event_text(index), verdict_text(entry.verdict)));
        end else begin
          fail($sformatf("%s: verdict %s, expected %s", event_text(index), verdict_text(entry.verdict),
                         verdict_text(expected_first)));
        end
        return 0;
      end
      events[index].to_bank = bank_found;
      events[index].record = bank_choice.record;
      events[index].scaled = bank_choice.scaled;
      events[index].bank = bank_choice.bank;
      return 1;
    endfunction

    // ORDERING
    function automatic string item_text(item_t item);
      case (item.kind)
        ITEM_EVENT: return $sformatf("event %s%s", event_text(item.event_index),
                                     events[item.event_index].has_verdict ?
                                     $sformatf(" verdict %s at %s", verdict_text(events[item.event_index].verdict),
                                               at(events[item.event_index].verdict_edge)) : " (dropped)");
        ITEM_LIMIT_WRITE: return $sformatf("%s limit write %0d over %0d..%0d%s", item.side ? "short" : "long",
                                           item.limit,
                                           item.start + 1, item.finish, item.optional ? " (may be lost)" : "");
        ITEM_LIMIT_READ: return $sformatf("%s limit read %0d over %0d..%0d", item.side ? "short" : "long", item.limit,
                                          item.start + 1, item.finish);
        ITEM_RECORD_WRITE: return $sformatf("record write %s over %0d..%0d%s", record_text(item.value), item.start + 1,
                                            item.finish, item.optional ? " (may be lost)" : "");
        ITEM_RECORD_READ: return $sformatf("record word %0d read %08h over %0d..%0d", item.word, item.data,
                                           item.start + 1, item.finish);
        default: return $sformatf("position clear at %0d", item.finish);
      endcase
    endfunction

    function automatic bit apply_item(item_t item, ref state_t state, output string why, output bit booked);
      event_t entry;
      bank_result_t outcome;
      logic [31:0] expected;
      logic [63:0] packed_record;
      logic [31:0] word;
      why = "";
      booked = 0;
      case (item.kind)
        ITEM_EVENT: begin
          entry = events[item.event_index];
          if (!state.known) begin
            why = "record state unknown (never cleared or written)";
            return 0;
          end
          if (state.long_limit < 0 || state.short_limit < 0) begin
            why = "limit never written";
            return 0;
          end
          outcome = bank_check(state.record, state.long_limit, state.short_limit, event_opcode(entry.data),
                               event_side(entry.data), entry.scaled);
          if (!item.optional) begin
            expected = make_verdict(event_tag(entry.data), outcome.accepted, outcome.reason, event_opcode(entry.data),
                                    entry.bank);
            if (expected != entry.verdict) begin
              why = $sformatf("expected %s on %s LL=%0d LS=%0d", verdict_text(expected), record_text(state.record),
                              state.long_limit, state.short_limit);
              return 0;
            end
          end
          if (outcome.accepted) begin
            state.record = outcome.booked;
            booked = 1;
          end
        end
        ITEM_LIMIT_WRITE: begin
          if (item.side) begin
            state.short_limit = item.limit;
          end else begin
            state.long_limit = item.limit;
          end
        end
        ITEM_LIMIT_READ: begin
          if (item.side && state.short_limit >= 0 && state.short_limit != item.limit ||
              !item.side && state.long_limit >= 0 && state.long_limit != item.limit) begin
            why = $sformatf("limit is %0d", item.side ? state.short_limit : state.long_limit);
            return 0;
          end
        end
        ITEM_RECORD_WRITE: begin
          state.record = item.value;
          state.known = 1;
        end
        ITEM_RECORD_READ: begin
          if (state.known) begin
            packed_record = pack_record(state.record);
            word = item.word ? packed_record[63:32] : packed_record[31:0];
            if (word != item.data) begin
              why = $sformatf("record is %s, word %08h", record_text(state.record), word);
              return 0;
            end
          end
        end
        default: begin
          state.record = '{0, 0, 0};
          state.known = 1;
        end
      endcase
      return 1;
    endfunction

    function automatic string state_key(frame_t frame);
      string key;
      key = "";
      for (int c = 0; c < CHAINS; c++) begin
        key = {key, $sformatf("%0d,", frame.next_item[c])};
      end
      return {key, $sformatf("%0h,%0d,%0d,%0d,%0d,%0d,%0d", frame.skip_mask, frame.state.record.position,
                             frame.state.record.open_buy, frame.state.record.open_sell, frame.state.long_limit,
                             frame.state.short_limit, frame.state.known)};
    endfunction

    // Lists the moves open from a frame, most likely first.
    function automatic void list_moves(ref frame_t frame);
      longint floor_value;
      longint keys[2 * CHAINS];
      item_t head;
      bit eligible;
      frame.move_count = 0;
      frame.cursor = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (frame.next_item[c] >= chain_items[c].size()) begin
          continue;
        end
        head = chain_items[c][frame.next_item[c]];
        eligible = 1;
        for (int other = 0; other < CHAINS; other++) begin
          if (other == c || frame.next_item[other] >= chain_items[other].size()) begin
            continue;
          end
          floor_value = chain_floor[other][frame.next_item[other]];
          if (floor_value < head.start) begin
            eligible = 0;
          end
          if (head.kind == ITEM_CLEAR && other < PORTS &&
              chain_items[other][frame.next_item[other]].start <= head.finish) begin
            eligible = 0;
          end
        end
        if (head.optional && head.finish < frame.latest_start) begin
          eligible = 0;
        end
        if (eligible) begin
          frame.move_chain[frame.move_count] = c;
          frame.move_skip[frame.move_count] = 0;
          keys[frame.move_count] = head.order_key;
          frame.move_count++;
        end
        if (head.optional) begin
          frame.move_chain[frame.move_count] = c;
          frame.move_skip[frame.move_count] = 1;
          keys[frame.move_count] = NEVER;
          frame.move_count++;
        end
      end
      for (int i = 1; i < frame.move_count; i++) begin
        for (int j = i; j > 0 && keys[j] < keys[j - 1]; j--) begin
          longint key_swap;
          int chain_swap;
          bit skip_swap;
          key_swap = keys[j];
          keys[j] = keys[j - 1];
          keys[j - 1] = key_swap;
          chain_swap = frame.move_chain[j];
          frame.move_chain[j] = frame.move_chain[j - 1];
          frame.move_chain[j - 1] = chain_swap;
          skip_swap = frame.move_skip[j];
          frame.move_skip[j] = frame.move_skip[j - 1];
          frame.move_skip[j - 1] = skip_swap;
        end
      end
    endfunction

    // Searches for an order of the record's items that every rule allows and in which every
    // verdict and read matches the model. The state after a set of items depends on their
    // order only through writes, so failed states are remembered with the state itself.
    function automatic bit order_record(int record, ref item_t list[$], ref state_t result);
      frame_t stack[$];
      frame_t frame;
      frame_t next;
      int total;
      int done;
      int nodes;
      int optional_count;
      item_t item;
      string why;
      string key;
      bit booked;
      chain_items.delete();
      chain_floor.delete();
      optional_ordinal.delete();
      for (int c = 0; c < CHAINS; c++) begin
        item_t no_items[$];
        longint no_floors[$];
        int no_ordinals[$];
        chain_items[c] = no_items;
        chain_floor[c] = no_floors;
        optional_ordinal[c] = no_ordinals;
      end
      failed_states.delete();
      deepest_depth = -1;
      deepest_reason = "";
      total = list.size();
      optional_count = 0;
      foreach (list[i]) begin
        int c;
        c = list[i].chain;
        chain_items[c].push_back(list[i]);
        if (list[i].optional) begin
          optional_ordinal[c].push_back(optional_count);
          optional_count++;
        end else begin
          optional_ordinal[c].push_back(-1);
        end
      end
      if (optional_count > 60) begin
        fail($sformatf("bench: %s has %0d items that may or may not have happened", record_name(record),
                       optional_count));
        return 0;
      end

      // single chain
      // With one chain and nothing optional the chain's own order is the only one, so it is
      // applied directly. A mismatch falls through to the search, which reports it.
      if (optional_count == 0) begin
        int busy_chain;
        int busy_count;
        bit direct_ok;
        state_t direct;
        busy_chain = 0;
        busy_count = 0;
        for (int c = 0; c < CHAINS; c++) begin
          if (chain_items[c].size() > 0) begin
            busy_chain = c;
            busy_count++;
          end
        end
        if (busy_count == 1) begin
          direct = result;
          direct_ok = 1;
          foreach (chain_items[busy_chain][i]) begin
            if (!apply_item(chain_items[busy_chain][i], direct, why, booked)) begin
              direct_ok = 0;
              break;
            end
          end
          if (direct_ok) begin
            result = direct;
            return 1;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        longint running;
        running = NEVER;
        for (int i = 0; i <= chain_items[c].size(); i++) begin
          chain_floor[c].push_back(NEVER);
        end
        for (int i = chain_items[c].size() - 1; i >= 0; i--) begin
          if (!chain_items[c][i].optional && chain_items[c][i].finish < running) begin
            running = chain_items[c][i].finish;
          end
          chain_floor[c][i] = running;
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        frame.next_item[c] = 0;
      end
      frame.skip_mask = 0;
      frame.state = result;
      frame.latest_start = -NEVER;
      frame.booked_optional = 0;
      list_moves(frame);
      stack.push_back(frame);
      nodes = 0;
      while (stack.size() > 0) begin
        done = 0;
        for (int c = 0; c < CHAINS; c++) begin
          done += stack[$].next_item[c];
        end
        if (done == total) begin
          result = stack[$].state;
          dropped_applied += stack[$].booked_optional;
          return 1;
        end
        if (stack[$].cursor >= stack[$].move_count) begin
          if (stack[$].move_count == 0 && done > deepest_depth) begin
            deepest_depth = done;
            deepest_reason = "the order rules let no item go next";
          end
          failed_states[state_key(stack[$])] = "";
          void'(stack.pop_back());
          continue;
        end
        nodes++;
        if (nodes > SEARCH_LIMIT) begin
          fail($sformatf("%s: no order found within %0d steps for %0d items", record_name(record), SEARCH_LIMIT,
                         total));
          return 0;
        end
        next = stack[$];
        begin
          int c;
          bit skip;
          c = stack[$].move_chain[stack[$].cursor];
          skip = stack[$].move_skip[stack[$].cursor];
          stack[$].cursor++;
          item = chain_items[c][next.next_item[c]];
          if (skip) begin
            next.skip_mask |= 64'd1 << optional_ordinal[c][next.next_item[c]];
          end else begin
            if (!apply_item(item, next.state, why, booked)) begin
              if (done >= deepest_depth) begin
                deepest_depth = done;
                deepest_reason = $sformatf("%s: %s", item_text(item), why);
              end
              continue;
            end
            if (item.optional && booked) begin
              next.booked_optional++;
            end
            if (item.start > next.latest_start) begin
              next.latest_start = item.start;
            end
          end
          next.next_item[c]++;
        end
        key = state_key(next);
        if (failed_states.exists(key)) begin
          continue;
        end
        list_moves(next);
        stack.push_back(next);
      end
      fail($sformatf("%s: no order of its %0d items explains what was seen. Deepest step %0d: %s",
                     record_name(record), total, deepest_depth, deepest_reason == "" ?
                     "no item was allowed to go next" : deepest_reason));
      if (errors <= ERROR_PRINT_LIMIT) begin
        int printed;
        printed = 0;
        for (int c = 0; c < CHAINS; c++) begin
          foreach (chain_items[c][i]) begin
            if (printed < 60) begin
              $display("       chain %0d: %s", c, item_text(chain_items[c][i]));
            end
            printed++;
          end
        end
      end
      return 0;
    endfunction

    // SETTLE
    // Checks every event and access since the last call. Every event must have its verdict
    // or have been dropped by a core reset.
    function automatic void settle();
      item_t record_items[int][$];
      reject_t rejects[int][$];
      longint last_verdict[PORTS * BANKS];
      item_t item;
      state_t state;
      event_t entry;
      for (int i = 0; i < PORTS * BANKS; i++) begin
        last_verdict[i] = -NEVER;
      end

      // events
      for (int i = phase_first_event; i < events.size(); i++) begin
        entry = events[i];
        if (!entry.has_verdict && !entry.dropped) begin
          fail($sformatf("%s: no verdict", event_text(i)));
          continue;
        end
        if (entry.has_verdict) begin
          verdicts_checked++;
        end
        if (!resolve_event(i)) begin
          continue;
        end
        entry = events[i];
        if (!entry.to_bank) begin
          continue;
        end
        if (entry.has_verdict) begin
          int key;
          key = entry.port * BANKS + entry.bank;
          if (entry.verdict_edge <= last_verdict[key]) begin
            fail($sformatf("%s: verdict at %s not after the verdict of an earlier event of the port on bank %0d",
                           event_text(i), at(entry.verdict_edge), entry.bank));
          end
          last_verdict[key] = entry.verdict_edge;
          if (!entry.verdict[16]) begin
            reject_t reject;
            reject.taken = entry.taken;
            reject.verdict_edge = entry.verdict_edge;
            rejects[entry.bank * ACCOUNTS + int'(event_account(entry.data))].push_back(reject);
          end
        end
        item.kind = ITEM_EVENT;
        item.record = entry.record;
        item.chain = entry.port;
        item.start = entry.taken;
        item.finish = entry.has_verdict ? entry.verdict_edge : entry.dropped_edge;
        item.order_key = entry.has_verdict ? entry.verdict_edge - 3 : entry.taken + 7;
        item.optional = !entry.has_verdict;
        item.event_index = i;
        item.side = 0;
        item.limit = 0;
        item.value = '{0, 0, 0};
        item.word = 0;
        item.data = '0;
        record_items[entry.record].push_back(item);
      end

      // accesses and clears
      foreach (phase_items[i]) begin
        record_items[phase_items[i].record].push_back(phase_items[i]);
      end
      if (phase_clears.size() > 0) begin
        foreach (record_items[r]) begin
          foreach (phase_clears[k]) begin
            item.kind = ITEM_CLEAR;
            item.record = r;
            item.chain = AXI_CHAIN;
            item.start = phase_clears[k];
            item.finish = phase_clears[k];
            item.order_key = phase_clears[k];
            item.optional = 0;
            item.event_index = -1;
            record_items[r].push_back(item);
          end
        end
      end

      // records
      foreach (record_items[r]) begin
        item_t axi_sorted[$];
        item_t list[$];
        foreach (record_items[r][i]) begin
          if (record_items[r][i].chain == AXI_CHAIN) begin
            axi_sorted.push_back(record_items[r][i]);
          end else begin
            list.push_back(record_items[r][i]);
          end
        end
        // configuration chain in completion order, which is the order of service
        for (int i = 1; i < axi_sorted.size(); i++) begin
          for (int j = i; j > 0 && axi_sorted[j].finish < axi_sorted[j - 1].finish; j--) begin
            item_t swap_item;
            swap_item = axi_sorted[j];
            axi_sorted[j] = axi_sorted[j - 1];
            axi_sorted[j - 1] = swap_item;
          end
        end
        foreach (axi_sorted[i]) begin
          list.push_back(axi_sorted[i]);
        end
        state.record = model.record[r];
        state.known = model.record_known[r];
        state.long_limit = model.long_limit[r];
        state.short_limit = model.short_limit[r];
        if (order_record(r, list, state)) begin
          model.record[r] = state.record;
          model.record_known[r] = state.known;
          model.long_limit[r] = state.long_limit;
          model.short_limit[r] = state.short_limit;
          foreach (list[i]) begin
            if (list[i].kind == ITEM_EVENT && !list[i].optional) begin
              bank_events_checked++;
            end
            if (list[i].kind == ITEM_RECORD_READ) begin
              record_reads_checked++;
            end
          end
        end
      end
      if (phase_clears.size() > 0) begin
        for (int r = 0; r < RECORDS; r++) begin
          if (!record_items.exists(r)) begin
            model.record[r] = '{0, 0, 0};
            model.record_known[r] = 1;
          end
        end
      end

      // counters
      for (int k = 0; k < BANKS * ACCOUNTS; k++) begin
        reject_t no_rejects[$];
        counter_op_t no_ops[$];
        if (!counter_ops.exists(k)) begin
          counter_ops[k] = no_ops;
        end
        check_counter(k, rejects.exists(k) ? rejects[k] : no_rejects);
        counter_ops[k] = no_ops;
      end

      phase_items.delete();
      phase_clears.delete();
      phase_first_event = events.size();
    endfunction

    function automatic void check_counter(int key, reject_t list[$]);
      longint low;
      longint high;
      longint base_low;
      longint base_high;
      int clear_index;
      int read_index;
      counter_op_t operation;
      counter_op_t clear_op;
      base_low = model.counter_low[key];
      base_high = model.counter_high[key];
      clear_index = -1;
      read_index = -1;
      foreach (counter_ops[key][i]) begin
        operation = counter_ops[key][i];
        if (operation.is_clear) begin
          clear_index = i;
          read_index = -1;
          continue;
        end
        read_index = i;
        if (clear_index < 0) begin
          low = base_low;
          high = base_high;
          foreach (list[j]) begin
            if (list[j].verdict_edge < operation.start) begin
              low++;
            end
            if (!(list[j].taken > operation.finish)) begin
              high++;
            end
          end
        end else begin
          clear_op = counter_ops[key][clear_index];
          low = 0;
          high = 0;
          foreach (list[j]) begin
            if (list[j].taken > clear_op.finish && list[j].verdict_edge < operation.start) begin
              low++;
            end
            if (!(list[j].verdict_edge < clear_op.start) && !(list[j].taken > operation.finish)) begin
              high++;
            end
          end
        end
        if (low > COUNTER_MAX) begin
          low = COUNTER_MAX;
        end
        if (high > COUNTER_MAX) begin
          high = COUNTER_MAX;
        end
        counter_reads_checked++;
        if (operation.value < low || operation.value > high) begin
          fail($sformatf("reject counter of bank %0d account %0d read %0d over %s..%s, expected %0d..%0d",
                         key / ACCOUNTS, key % ACCOUNTS, operation.value, at(operation.start + 1),
                         at(operation.finish), low, high));
        end
      end

      // value at the end of the phase
      if (clear_index >= 0) begin
        clear_op = counter_ops[key][clear_index];
        low = 0;
        high = 0;
        foreach (list[j]) begin
          if (list[j].taken > clear_op.finish) begin
            low++;
          end
          if (!(list[j].verdict_edge < clear_op.start)) begin
            high++;
          end
        end
      end else begin
        low = base_low + list.size();
        high = base_high + list.size();
      end
      if (read_index >= 0) begin
        longint read_low;
        longint read_high;
        operation = counter_ops[key][read_index];
        read_low = operation.value;
        read_high = operation.value;
        foreach (list[j]) begin
          if (list[j].taken > operation.finish) begin
            read_low++;
          end
          if (!(list[j].verdict_edge < operation.start)) begin
            read_high++;
          end
        end
        if (read_low > low) begin
          low = read_low;
        end
        if (read_high < high) begin
          high = read_high;
        end
      end
      model.counter_low[key] = low > COUNTER_MAX ? COUNTER_MAX : low;
      model.counter_high[key] = high > COUNTER_MAX ? COUNTER_MAX : high;
    endfunction
  endclass

endpackage
