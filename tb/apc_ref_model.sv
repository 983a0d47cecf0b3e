package apc_ref_model;

  // SIZES
  localparam int PORTS = 8;
  localparam int BANKS = 4;
  localparam int ACCOUNTS = 16;
  localparam int LOCALS = 32;
  localparam int INSTRUMENTS = 256;
  localparam int RECORDS = BANKS * ACCOUNTS * LOCALS;

  localparam longint OPEN_RANGE = 64'd1 << 20;
  localparam longint POSITION_MAX = (64'sd1 <<< 23) - 1;
  localparam longint POSITION_MIN = -(64'sd1 <<< 23);
  localparam longint COUNTER_MAX = 64'hFFFF_FFFF;

  // OPCODES
  localparam logic [1:0] OP_NEW = 2'd0;
  localparam logic [1:0] OP_CANCEL = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // REASON CODES
  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_LONG_LIMIT = 4'd1;
  localparam logic [3:0] REASON_SHORT_LIMIT = 4'd2;
  localparam logic [3:0] REASON_OPEN_OVERFLOW = 4'd3;
  localparam logic [3:0] REASON_OPEN_UNDERFLOW = 4'd4;
  localparam logic [3:0] REASON_POSITION_OVERFLOW = 4'd5;
  localparam logic [3:0] REASON_UNMAPPED = 4'd8;
  localparam logic [3:0] REASON_OVERSIZE = 4'd9;
  localparam logic [3:0] REASON_MALFORMED = 4'd10;
  localparam logic [3:0] REASON_DISABLED = 4'd12;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_MAP = 16'h1000;
  localparam logic [15:0] ADDR_LIMIT = 16'h4000;
  localparam logic [15:0] ADDR_COUNTER = 16'h6000;
  localparam logic [15:0] ADDR_RECORD = 16'h8000;

  typedef enum int {
    REGION_CONTROL,
    REGION_STATUS,
    REGION_MAP,
    REGION_LIMIT,
    REGION_COUNTER,
    REGION_RECORD,
    REGION_HOLE
  } region_t;

  typedef struct {
    region_t region;
    int port;
    int instrument;
    int bank;
    int side;
    int account;
    int pair;
    int local_underlying;
    int word;
  } address_t;

  typedef struct {
    longint position;
    longint open_buy;
    longint open_sell;
  } record_t;

  typedef struct {
    bit to_bank;
    logic [3:0] reason;
    int bank;
    int record;
    longint scaled;
  } port_result_t;

  typedef struct {
    bit accepted;
    logic [3:0] reason;
    record_t booked;
  } bank_result_t;

  // EVENT FIELDS
  function automatic logic [63:0] make_event(logic [15:0] tag, logic [15:0] quantity, logic [7:0] instrument,
                                             logic [3:0] account, logic side, logic [1:0] opcode);
    logic [63:0] data;
    data = '0;
    data[15:0] = tag;
    data[31:16] = quantity;
    data[39:32] = instrument;
    data[43:40] = account;
    data[44] = side;
    data[46:45] = opcode;
    return data;
  endfunction

  function automatic logic [15:0] event_tag(logic [63:0] data);
    return data[15:0];
  endfunction

  function automatic logic [15:0] event_quantity(logic [63:0] data);
    return data[31:16];
  endfunction

  function automatic logic [7:0] event_instrument(logic [63:0] data);
    return data[39:32];
  endfunction

  function automatic logic [3:0] event_account(logic [63:0] data);
    return data[43:40];
  endfunction

  function automatic logic event_side(logic [63:0] data);
    return data[44];
  endfunction

  function automatic logic [1:0] event_opcode(logic [63:0] data);
    return data[46:45];
  endfunction

  // MAP ENTRY FIELDS
  function automatic logic [31:0] make_map(logic valid, logic [6:0] underlying, logic [11:0] multiplier,
                                           logic [11:0] spare = '0);
    logic [31:0] entry;
    entry = '0;
    entry[31] = valid;
    entry[30:19] = spare;
    entry[18:12] = underlying;
    entry[11:0] = multiplier;
    return entry;
  endfunction

  function automatic int record_index(int bank, int account, int local_underlying);
    return (bank * ACCOUNTS + account) * LOCALS + local_underlying;
  endfunction

  function automatic int record_bank(int record);
    return record / (ACCOUNTS * LOCALS);
  endfunction

  function automatic int record_account(int record);
    return (record / LOCALS) % ACCOUNTS;
  endfunction

  function automatic int record_local(int record);
    return record % LOCALS;
  endfunction

  function automatic string record_name(int record);
    return $sformatf("bank %0d account %0d underlying %0d", record_bank(record), record_account(record),
                     record_local(record));
  endfunction

  // RECORD PACKING
  function automatic logic [63:0] pack_record(record_t r);
    logic [63:0] word;
    word[63:40] = r.position[23:0];
    word[39:20] = r.open_buy[19:0];
    word[19:0] = r.open_sell[19:0];
    return word;
  endfunction

  function automatic record_t unpack_record(logic [63:0] word);
    record_t r;
    r.position = longint'(signed'(word[63:40]));
    r.open_buy = longint'(word[39:20]);
    r.open_sell = longint'(word[19:0]);
    return r;
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("P=%0d B=%0d S=%0d", r.position, r.open_buy, r.open_sell);
  endfunction

  // VERDICT
  function automatic logic [31:0] make_verdict(logic [15:0] tag, logic accepted, logic [3:0] reason, logic [1:0] opcode,
                                               int bank);
    logic [31:0] verdict;
    verdict = '0;
    verdict[15:0] = tag;
    verdict[16] = accepted;
    verdict[20:17] = reason;
    verdict[22:21] = opcode;
    verdict[24:23] = 2'(bank);
    return verdict;
  endfunction

  function automatic string verdict_text(logic [31:0] verdict);
    return $sformatf("tag %04h %s reason %0d opcode %0d bank %0d reserved %02h", verdict[15:0],
                     verdict[16] ? "accepted" : "rejected", verdict[20:17], verdict[22:21], verdict[24:23],
                     verdict[31:25]);
  endfunction

  // PORT CHECKS
  function automatic port_result_t port_check(bit enable, logic [31:0] map_entry, logic [63:0] data);
    port_result_t result;
    longint scaled;
    int underlying;
    scaled = longint'(event_quantity(data)) * longint'(map_entry[11:0]);
    underlying = int'(map_entry[18:12]);
    result.to_bank = 0;
    result.bank = 0;
    result.record = -1;
    result.scaled = scaled;
    if (!enable) begin
      result.reason = REASON_DISABLED;
    end else if (event_opcode(data) == OP_RESERVED || data[63:47] != '0) begin
      result.reason = REASON_MALFORMED;
    end else if (!map_entry[31]) begin
      result.reason = REASON_UNMAPPED;
    end else if (scaled >= OPEN_RANGE) begin
      result.reason = REASON_OVERSIZE;
    end else begin
      result.reason = REASON_NONE;
      result.to_bank = 1;
      result.bank = underlying / LOCALS;
      result.record = record_index(result.bank, int'(event_account(data)), underlying % LOCALS);
    end
    return result;
  endfunction

  // BANK CHECKS
  function automatic bank_result_t bank_check(record_t r, longint long_limit, longint short_limit, logic [1:0] opcode,
                                              logic side, longint scaled);
    bank_result_t result;
    longint buy_quantity;
    longint sell_quantity;
    longint new_position;
    buy_quantity = side ? 0 : scaled;
    sell_quantity = side ? scaled : 0;
    result.accepted = 0;
    result.reason = REASON_NONE;
    result.booked = r;
    case (opcode)
      OP_NEW: begin
        if (r.open_buy + buy_quantity >= OPEN_RANGE || r.open_sell + sell_quantity >= OPEN_RANGE) begin
          result.reason = REASON_OPEN_OVERFLOW;
        end else if (r.position + r.open_buy + buy_quantity > 128 * long_limit) begin
          result.reason = REASON_LONG_LIMIT;
        end else if (r.open_sell + sell_quantity - r.position > 128 * short_limit) begin
          result.reason = REASON_SHORT_LIMIT;
        end else begin
          result.accepted = 1;
          result.booked.open_buy = r.open_buy + buy_quantity;
          result.booked.open_sell = r.open_sell + sell_quantity;
        end
      end
      OP_CANCEL, OP_FILL: begin
        new_position = r.position + buy_quantity - sell_quantity;
        if (buy_quantity > r.open_buy || sell_quantity > r.open_sell) begin
          result.reason = REASON_OPEN_UNDERFLOW;
        end else if (opcode == OP_FILL && (new_position > POSITION_MAX || new_position < POSITION_MIN)) begin
          result.reason = REASON_POSITION_OVERFLOW;
        end else begin
          result.accepted = 1;
          result.booked.open_buy = r.open_buy - buy_quantity;
          result.booked.open_sell = r.open_sell - sell_quantity;
          if (opcode == OP_FILL) begin
            result.booked.position = new_position;
          end
        end
      end
      default: begin
        result.reason = REASON_MALFORMED;
      end
    endcase
    return result;
  endfunction

  // ADDRESS DECODE
  function automatic address_t decode_address(logic [15:0] address);
    address_t a;
    a.region = REGION_HOLE;
    a.port = 0;
    a.instrument = 0;
    a.bank = 0;
    a.side = 0;
    a.account = 0;
    a.pair = 0;
    a.local_underlying = 0;
    a.word = 0;
    address[1:0] = 2'b00;
    if (address == ADDR_CONTROL) begin
      a.region = REGION_CONTROL;
    end else if (address == ADDR_STATUS) begin
      a.region = REGION_STATUS;
    end else if (address >= 16'h1000 && address < 16'h3000) begin
      a.region = REGION_MAP;
      a.port = int'(address - 16'h1000) / 'h400;
      a.instrument = int'(address[9:2]);
    end else if (address >= 16'h4000 && address < 16'h6000) begin
      a.region = REGION_LIMIT;
      a.bank = int'(address - 16'h4000) / 'h800;
      a.side = int'(address[10]);
      a.account = int'(address[9:6]);
      a.pair = int'(address[5:2]);
    end else if (address >= 16'h6000 && address < 16'h6100) begin
      a.region = REGION_COUNTER;
      a.bank = int'(address[7:6]);
      a.account = int'(address[5:2]);
    end else if (address >= 16'h8000 && address < 16'hC000) begin
      a.region = REGION_RECORD;
      a.bank = int'(address - 16'h8000) / 'h1000;
      a.account = int'(address[11:8]);
      a.local_underlying = int'(address[7:3]);
      a.word = int'(address[2]);
    end
    return a;
  endfunction

  function automatic logic [15:0] map_address(int port, int instrument);
    return 16'(ADDR_MAP + 'h400 * port + 4 * instrument);
  endfunction

  function automatic logic [15:0] limit_address(int bank, int side, int account, int local_underlying);
    return 16'(ADDR_LIMIT + 'h800 * bank + 'h400 * side + 4 * (16 * account + local_underlying / 2));
  endfunction

  function automatic logic [15:0] counter_address(int bank, int account);
    return 16'(ADDR_COUNTER + 'h40 * bank + 4 * account);
  endfunction

  function automatic logic [15:0] record_address(int record, int word);
    return 16'(ADDR_RECORD + 'h1000 * record_bank(record) + 8 * (32 * record_account(record) + record_local(record)) +
               4 * word);
  endfunction


  // MODEL STATE
  // Everything the specification stores, as the bench last knows it. Values that the
  // bench has not written yet are unknown (-1 or a cleared flag), because the SRAMs
  // start undefined.
  class apc_model;
    bit enable;
    logic [31:0] map_entry[PORTS * INSTRUMENTS];
    bit map_known[PORTS * INSTRUMENTS];
    record_t record[RECORDS];
    bit record_known[RECORDS];
    longint long_limit[RECORDS];
    longint short_limit[RECORDS];
    logic [31:0] staging[BANKS];
    longint counter_low[BANKS * ACCOUNTS];
    longint counter_high[BANKS * ACCOUNTS];

    function new();
      enable = 0;
      foreach (map_known[i]) begin
        map_known[i] = 0;
        map_entry[i] = '0;
      end
      foreach (record_known[i]) begin
        record_known[i] = 0;
        record[i] = '{0, 0, 0};
        long_limit[i] = -1;
        short_limit[i] = -1;
      end
      reset_core();
    endfunction

    function automatic logic [31:0] map_of(int port, int instrument);
      return map_entry[port * INSTRUMENTS + instrument];
    endfunction

    function automatic bit map_is_known(int port, int instrument);
      return map_known[port * INSTRUMENTS + instrument];
    endfunction

    function automatic void set_map(int port, int instrument, logic [31:0] entry);
      map_entry[port * INSTRUMENTS + instrument] = entry;
      map_known[port * INSTRUMENTS + instrument] = 1;
    endfunction

    // Core reset keeps the SRAMs and zeroes control, counters and staging.
    function automatic void reset_core();
      enable = 0;
      foreach (staging[i]) begin
        staging[i] = '0;
      end
      foreach (counter_low[i]) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
      end
    endfunction
  endclass

endpackage
