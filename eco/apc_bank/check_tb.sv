// Random check of the B revision's verdict and booking on one position record.
module check_tb;
  import apc_pkg::*;

  localparam int WORST_WIDTH = POSITION_WIDTH + 1;
  localparam int OPEN_RANGE = 1 << SCALED_WIDTH;
  localparam int POSITION_MAX = (1 << (POSITION_WIDTH - 1)) - 1;
  localparam int POSITION_MIN = -(1 << (POSITION_WIDTH - 1));

  logic                      select_d1;
  logic                      select_d2;
  logic                      select_d3;
  logic                      select_read;
  logic [63:0]               d1_record;
  logic [63:0]               d2_record;
  logic [63:0]               d3_record;
  logic [63:0]               read_record;
  logic                      new_order;
  logic                      cancel;
  logic                      fill;
  logic                      side;
  logic [SCALED_WIDTH-1:0]   quantity;
  logic [WORST_WIDTH-1:0]    long_term;
  logic [WORST_WIDTH-1:0]    short_term;
  logic [63:0]               booked_record;
  logic                      accepted;
  logic [3:0]                reason;

  apc_bank_check dut (.*);

  // REFERENCE
  // Written from the B stepping's contract: a cancel or fill past the open
  // quantity is accepted and books zero, a fill still books its position.
  int unsigned errors = 0;
  int unsigned clamps = 0;
  int unsigned counts[16];

  task automatic check_one(input logic [63:0] record, input logic [1:0] opcode, input int unsigned long_limit,
                           input int unsigned short_limit);
    longint position;
    longint open_buy;
    longint open_sell;
    longint buy_quantity;
    longint sell_quantity;
    longint new_position;
    longint booked_position;
    longint booked_buy;
    longint booked_sell;
    logic expect_accepted;
    logic [3:0] expect_reason;
    logic [63:0] expect_record;

    position = longint'($signed(record[63:40]));
    open_buy = longint'(record[39:20]);
    open_sell = longint'(record[19:0]);
    buy_quantity = side ? 0 : longint'(quantity);
    sell_quantity = side ? longint'(quantity) : 0;
    new_position = position + buy_quantity - sell_quantity;
    expect_accepted = 0;
    expect_reason = REASON_NONE;
    booked_position = position;
    booked_buy = open_buy;
    booked_sell = open_sell;
    if (opcode == OP_NEW) begin
      if (open_buy + buy_quantity >= OPEN_RANGE || open_sell + sell_quantity >= OPEN_RANGE) begin
        expect_reason = REASON_OPEN_OVERFLOW;
      end else if (position + open_buy + buy_quantity > 128 * longint'(long_limit)) begin
        expect_reason = REASON_LONG_LIMIT;
      end else if (open_sell + sell_quantity - position > 128 * longint'(short_limit)) begin
        expect_reason = REASON_SHORT_LIMIT;
      end else begin
        expect_accepted = 1;
        booked_buy = open_buy + buy_quantity;
        booked_sell = open_sell + sell_quantity;
      end
    end else if (opcode == OP_FILL && (new_position > POSITION_MAX || new_position < POSITION_MIN)) begin
      expect_reason = REASON_POSITION_OVERFLOW;
    end else begin
      expect_accepted = 1;
      booked_buy = open_buy > buy_quantity ? open_buy - buy_quantity : 0;
      booked_sell = open_sell > sell_quantity ? open_sell - sell_quantity : 0;
      if (buy_quantity > open_buy || sell_quantity > open_sell) begin
        clamps++;
      end
      if (opcode == OP_FILL) begin
        booked_position = new_position;
      end
    end
    expect_record = {booked_position[POSITION_WIDTH-1:0], booked_buy[SCALED_WIDTH-1:0], booked_sell[SCALED_WIDTH-1:0]};
    counts[expect_reason]++;
    if (accepted !== expect_accepted || reason !== expect_reason || booked_record !== expect_record) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH opcode %0d side %0d quantity %0d record %h: accepted %b reason %0d booked %h, expected %b %0d %h",
                 opcode, side, quantity, record, accepted, reason, booked_record, expect_accepted, expect_reason,
                 expect_record);
      end
    end
  endtask

  // STIMULUS
  // Quantities and open fields are drawn small, near each other and near the
  // ends of their ranges, so that every reason and the clamp are met.
  function automatic logic [SCALED_WIDTH-1:0] draw_amount();
    case ($urandom_range(3))
      0: return SCALED_WIDTH'($urandom_range(16));
      1: return SCALED_WIDTH'($urandom_range(4000));
      2: return SCALED_WIDTH'(OPEN_RANGE - 1 - $urandom_range(16));
      default: return SCALED_WIDTH'($urandom);
    endcase
  endfunction

  function automatic logic [POSITION_WIDTH-1:0] draw_position();
    case ($urandom_range(3))
      0: return POSITION_WIDTH'($urandom_range(8000)) - POSITION_WIDTH'(4000);
      1: return POSITION_WIDTH'(POSITION_MAX - $urandom_range(16));
      2: return POSITION_WIDTH'(POSITION_MIN + $urandom_range(16));
      default: return POSITION_WIDTH'($urandom);
    endcase
  endfunction

  initial begin
    logic [63:0] record;
    logic [1:0] opcode;
    int unsigned long_limit;
    int unsigned short_limit;
    int unsigned source;
    integer seed;

    seed = 1;
    void'($urandom(seed));
    for (int step = 0; step < 200000; step++) begin
      record = {draw_position(), draw_amount(), draw_amount()};
      side = $urandom_range(1);
      quantity = draw_amount();
      if ($urandom_range(1)) begin
        quantity = (side ? record[19:0] : record[39:20]) + SCALED_WIDTH'($urandom_range(2)) - 1;
      end
      opcode = 2'($urandom_range(2));
      long_limit = $urandom_range(3) == 0 ? 0 : $urandom_range(65535);
      short_limit = $urandom_range(3) == 0 ? 0 : $urandom_range(65535);
      new_order = opcode == OP_NEW;
      cancel = opcode == OP_CANCEL;
      fill = opcode == OP_FILL;
      long_term = WORST_WIDTH'(side ? 0 : quantity) + ~WORST_WIDTH'({long_limit[15:0], 7'b0});
      short_term = WORST_WIDTH'(side ? quantity : 0) - WORST_WIDTH'({short_limit[15:0], 7'b0});

      source = $urandom_range(3);
      {select_d1, select_d2, select_d3, select_read} = 4'b1000 >> source;
      d1_record = source == 0 ? record : 64'($urandom) << 32 | 64'($urandom);
      d2_record = source == 1 ? record : 64'($urandom) << 32 | 64'($urandom);
      d3_record = source == 2 ? record : 64'($urandom) << 32 | 64'($urandom);
      read_record = source == 3 ? record : 64'($urandom) << 32 | 64'($urandom);
      #1;
      check_one(record, opcode, long_limit, short_limit);
    end
    $display("reasons: none %0d, long %0d, short %0d, open overflow %0d, open underflow %0d, position overflow %0d; clamps %0d",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], clamps);
    if (errors == 0 && clamps > 0) begin
      $display("PASS check_tb: 200000 events");
    end else begin
      $display("FAIL check_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
