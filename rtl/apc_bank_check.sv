// Forwarding, limit checks and booking of one event on its position record.
module apc_bank_check
  import apc_pkg::*;
(
  // RECORD SOURCES
  input  logic                      select_d1,
  input  logic                      select_d2,
  input  logic                      select_d3,
  input  logic                      select_read,
  input  logic [63:0]               d1_record,
  input  logic [63:0]               d2_record,
  input  logic [63:0]               d3_record,
  input  logic [63:0]               read_record,

  // EVENT
  input  logic                      new_order,
  input  logic                      cancel,
  input  logic                      fill,
  input  logic                      side,            // 1 sell
  input  logic [SCALED_WIDTH-1:0]   quantity,
  input  logic [POSITION_WIDTH:0]   long_term,       // buy quantity - 128 * long limit - 1
  input  logic [POSITION_WIDTH:0]   short_term,      // sell quantity - 128 * short limit

  // RESULT
  output logic [63:0]               booked_record,
  output logic                      accepted,
  output logic [3:0]                reason
);

  localparam int WORST_WIDTH = POSITION_WIDTH + 1;

  logic [63:0]                 record;
  logic [POSITION_WIDTH-1:0]   position;
  logic [SCALED_WIDTH-1:0]     open_buy;
  logic [SCALED_WIDTH-1:0]     open_sell;

  logic [SCALED_WIDTH-1:0]     open_quantity;
  logic [SCALED_WIDTH-1:0]     open_operand;
  logic [SCALED_WIDTH-1:0]     open_result;
  logic                        open_carry;

  logic [WORST_WIDTH-1:0]      position_wide;
  logic [WORST_WIDTH-1:0]      open_buy_wide;
  logic [WORST_WIDTH-1:0]      open_sell_wide;
  logic [WORST_WIDTH-1:0]      long_sum;
  logic [WORST_WIDTH-1:0]      long_carry;
  logic [WORST_WIDTH-1:0]      long_total;
  logic [WORST_WIDTH-1:0]      short_sum;
  logic [WORST_WIDTH-1:0]      short_carry;
  logic [WORST_WIDTH-1:0]      short_total;
  logic                        long_over;
  logic                        short_over;

  logic [WORST_WIDTH-1:0]      position_delta;
  logic [WORST_WIDTH-1:0]      new_position;
  logic                        position_overflow;

  logic                        change;
  logic                        new_clear;
  logic                        change_clear;
  logic                        fill_accepted;
  logic                        select_new_buy;
  logic                        select_old_buy;
  logic                        select_new_sell;
  logic                        select_old_sell;
  logic [SCALED_WIDTH-1:0]     booked_buy;
  logic [SCALED_WIDTH-1:0]     booked_sell;
  logic [POSITION_WIDTH-1:0]   booked_position;

  // FORWARDING
  // The selects are registered and one-hot, so only the d1 term is in the loop
  assign record = ({64{select_d1}} & d1_record)
                | ({64{select_d2}} & d2_record)
                | ({64{select_d3}} & d3_record)
                | ({64{select_read}} & read_record);
  assign position = record[63:40];
  assign open_buy = record[39:20];
  assign open_sell = record[19:0];

  // OPEN QUANTITY OF THE EVENT SIDE
  // New orders add the quantity and carry out on overflow, cancels and fills subtract it and carry out when it fits
  assign open_quantity = side ? open_sell : open_buy;
  assign open_operand = new_order ? quantity : ~quantity;
  assign {open_carry, open_result} = {1'b0, open_quantity} + {1'b0, open_operand} + {{SCALED_WIDTH{1'b0}}, !new_order};

  // WORST CASES AGAINST THE LIMITS
  // Quantity and limit arrive as one term, so each check is a carry-save add of three words and the sign of a final add
  assign position_wide = {position[POSITION_WIDTH-1], position};
  assign open_buy_wide = WORST_WIDTH'(open_buy);
  assign open_sell_wide = WORST_WIDTH'(open_sell);

  assign long_sum = position_wide ^ open_buy_wide ^ long_term;
  assign long_carry = {(position_wide[WORST_WIDTH-2:0] & open_buy_wide[WORST_WIDTH-2:0])
                     | (position_wide[WORST_WIDTH-2:0] & long_term[WORST_WIDTH-2:0])
                     | (open_buy_wide[WORST_WIDTH-2:0] & long_term[WORST_WIDTH-2:0]), 1'b0};
  assign long_total = long_sum + long_carry;
  assign long_over = !long_total[WORST_WIDTH-1];

  assign short_sum = ~position_wide ^ open_sell_wide ^ short_term;
  assign short_carry = {(~position_wide[WORST_WIDTH-2:0] & open_sell_wide[WORST_WIDTH-2:0])
                      | (~position_wide[WORST_WIDTH-2:0] & short_term[WORST_WIDTH-2:0])
                      | (open_sell_wide[WORST_WIDTH-2:0] & short_term[WORST_WIDTH-2:0]), 1'b0};
  assign short_total = short_sum + short_carry;
  assign short_over = !short_total[WORST_WIDTH-1];

  // POSITION AFTER A FILL
  assign position_delta = WORST_WIDTH'(quantity) ^ {WORST_WIDTH{side}};
  assign new_position = position_wide + position_delta + WORST_WIDTH'(side);
  assign position_overflow = new_position[WORST_WIDTH-1] != new_position[WORST_WIDTH-2];

  // VERDICT
  assign change = cancel || fill;
  assign new_clear = !open_carry && !long_over && !short_over;
  assign change_clear = open_carry && !(fill && position_overflow);
  assign fill_accepted = fill && change_clear;
  assign accepted = (new_order && new_clear) || (change && change_clear);

  always_comb begin
    reason = REASON_NONE;
    if (new_order) begin
      if (open_carry) begin
        reason = REASON_OPEN_OVERFLOW;
      end else if (long_over) begin
        reason = REASON_LONG_LIMIT;
      end else if (short_over) begin
        reason = REASON_SHORT_LIMIT;
      end
    end else if (change) begin
      if (!open_carry) begin
        reason = REASON_OPEN_UNDERFLOW;
      end else if (fill && position_overflow) begin
        reason = REASON_POSITION_OVERFLOW;
      end
    end
  end

  // BOOKING
  // Kept two gates behind the carries and signs, so that one more gate can go on the selects later
  assign select_new_buy = !side && ((new_order && new_clear) || (change && change_clear));
  assign select_old_buy = !select_new_buy;
  assign select_new_sell = side && ((new_order && new_clear) || (change && change_clear));
  assign select_old_sell = !select_new_sell;

  apc_book_mux #(.WIDTH(SCALED_WIDTH)) u_book_buy (
    .select_new  (select_new_buy),
    .select_old  (select_old_buy),
    .new_value   (open_result),
    .old_value   (open_buy),
    .booked_value(booked_buy)
  );

  apc_book_mux #(.WIDTH(SCALED_WIDTH)) u_book_sell (
    .select_new  (select_new_sell),
    .select_old  (select_old_sell),
    .new_value   (open_result),
    .old_value   (open_sell),
    .booked_value(booked_sell)
  );

  assign booked_position = fill_accepted ? new_position[POSITION_WIDTH-1:0] : position;
  assign booked_record = {booked_position, booked_buy, booked_sell};

endmodule
