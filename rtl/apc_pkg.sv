// Shared widths, codes and sizes of the position checker.
package apc_pkg;

  // SIZES
`ifdef APC_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `APC_QUEUE_DEPTH;
`else
  localparam int QUEUE_DEPTH = 6;               // ingress entries per port and bank
`endif
  localparam int PORTS = 8;
  localparam int BANKS = 4;
  localparam int ACCOUNTS = 16;
  localparam int UNDERLYINGS_PER_BANK = 32;
  localparam int REQUEST_CREDITS = QUEUE_DEPTH + 1;   // boundary register counts as a slot
  localparam int RESPONSE_CREDITS = 3;                 // response FIFO entries per bank at each port

  // EVENT FIELDS
  localparam int EVENT_WIDTH = 64;
  localparam int VERDICT_WIDTH = 32;
  localparam int TAG_WIDTH = 16;
  localparam int QUANTITY_WIDTH = 16;
  localparam int SCALED_WIDTH = 20;
  localparam int MULTIPLIER_WIDTH = 12;
  localparam int POSITION_WIDTH = 24;
  localparam int LIMIT_WIDTH = 16;

  // OPCODES
  localparam logic [1:0] OP_NEW = 2'b00;
  localparam logic [1:0] OP_CANCEL = 2'b01;
  localparam logic [1:0] OP_FILL = 2'b10;
  localparam logic [1:0] OP_RESERVED = 2'b11;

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
  localparam logic [3:0] REASON_HALTED = 4'd13;       // B stepping only, disabled code with bit 0 set

  // BANK REQUEST (port to bank)
  localparam int REQUEST_WIDTH = 48;
  //   [15:0] tag, [35:16] scaled quantity, [39:36] account,
  //   [44:40] underlying[4:0], [45] side, [47:46] opcode

  // BANK RESPONSE (bank to port)
  localparam int RESPONSE_WIDTH = 26;
  //   [15:0] tag, [16] accepted, [20:17] reason, [22:21] opcode, [25:23] port

  // BANK CONFIG ADDRESS (word address inside one bank)
  localparam int BANK_CONFIG_ADDRESS_WIDTH = 12;
  //   00_0s_aaaa_uuuu : limit word, s = short, aaaa = account, uuuu = underlying[4:1]
  //   01_0000_00aaaa  : reject counter of account aaaa (a write clears it)
  //   10_aaaa_uuuuu_w : position record {account, underlying}, w = 1 for bits [63:32]

endpackage
