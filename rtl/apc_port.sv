// Venue port: input register, map lookup, scaling and port checks, bank credits and verdicts.
module apc_port
  import apc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 ready_enable,
  input  logic                                 scan_en,

  // VENUE
  input  logic                                 ev_valid,
  output logic                                 ev_ready,
  input  logic [EVENT_WIDTH-1:0]               ev_data,
  output logic                                 vd_valid,
  output logic [VERDICT_WIDTH-1:0]             vd_data,

  // CONTROL
  input  logic                                 enable,          // control bit 0
  input  logic                                 stop,            // position clear under way
  output logic                                 idle,            // stages 0 to 3 empty

  // MAP ACCESS
  input  logic                                 map_request,     // held until map_ack
  input  logic                                 map_write,
  input  logic [7:0]                           map_index,
  input  logic [31:0]                          map_write_data,
  output logic                                 map_ack,         // map_read_data valid with it
  output logic [31:0]                          map_read_data,

  // BANK REQUESTS
  output logic [BANKS-1:0]                     rq_valid,
  output logic [REQUEST_WIDTH-1:0]             rq_data,
  input  logic [BANKS-1:0]                     cr_pop,

  // BANK RESPONSES
  input  logic [BANKS-1:0]                     rs_valid,
  input  logic [BANKS-1:0][RESPONSE_WIDTH-1:0] rs_data,
  output logic [BANKS-1:0]                     rs_credit
);

  localparam int CREDIT_WIDTH = $clog2(REQUEST_CREDITS + 1);

  typedef struct packed {
    logic        malformed;
    logic [1:0]  opcode;
    logic        side;
    logic [3:0]  account;
    logic [15:0] quantity;
    logic [15:0] tag;
  } order_t;

  typedef struct packed {
    logic        malformed;
    logic [1:0]  opcode;
    logic        side;
    logic [3:0]  account;
    logic [15:0] tag;
  } routed_order_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  underlying;
    logic [19:0] high_product;     // quantity times multiplier [11:8]
    logic [19:0] middle_product;   // quantity times multiplier [7:4]
    logic [19:0] low_product;      // quantity times multiplier [3:0]
  } lookup_t;

  // STAGE 0
  logic              ready;
  logic              take;
  order_t            incoming;
  logic [7:0]        incoming_instrument;
  logic              main_valid;
  order_t            main_order;
  logic [7:0]        main_instrument;
  logic              skid_valid;
  order_t            skid_order;
  logic [7:0]        skid_instrument;
  logic              skid_valid_next;
  logic              main_load;
  logic              s0_go;
  logic              s0_free;
  logic              main_clock;
  logic              skid_clock;

  // STAGE 1
  logic              map_pending;
  logic              steal;
  logic              s1_valid;
  order_t            s1_order;
  logic              s1_go;
  logic              s1_free;
  logic              s1_clock;
  logic [31:0]       map_word;

  // STAGE 2
  logic              s2_valid;
  routed_order_t     s2_order;
  lookup_t           s2_lookup;
  logic              s2_go;
  logic              s2_free;
  logic              s2_clock;
  logic [1:0]        s2_bank;
  logic              wants_bank;
  logic [27:0]       product;
  logic              oversize;
  (* keep *)
  logic              disabled_reject;
  logic              other_reject;
  logic              local_reject;
  (* keep *)
  logic              reason_bit0;

  // STAGE 3
  logic              route_clock;
  logic              reject_valid;
  logic [2:0]        reject_reason;
  logic              reject_grant;
  logic              s3_hold;

  // CREDITS
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credits;
  logic [BANKS-1:0]                   credit_ok;

  // INPUT REGISTER
  // The skid register takes the event accepted at an edge where stage 0 holds, because ev_ready is registered.
  assign ev_ready = ready & ready_enable;
  assign take = ev_valid & ev_ready;

  assign incoming.malformed = (ev_data[63:47] != '0) | (ev_data[46:45] == OP_RESERVED);
  assign incoming.opcode = ev_data[46:45];
  assign incoming.side = ev_data[44];
  assign incoming.account = ev_data[43:40];
  assign incoming.quantity = ev_data[31:16];
  assign incoming.tag = ev_data[15:0];
  assign incoming_instrument = ev_data[39:32];

  assign s0_go = main_valid & s1_free & ~map_pending;
  assign s0_free = ~main_valid | s0_go;
  assign main_load = s0_free & (skid_valid | take);
  assign skid_valid_next = (skid_valid | take) & ~s0_free;

  apc_clock_gate u_gate_main (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clock)
  );

  apc_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (take & ~s0_free),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    main_order <= skid_valid ? skid_order : incoming;
    main_instrument <= skid_valid ? skid_instrument : incoming_instrument;
  end

  always_ff @(posedge skid_clock) begin
    skid_order <= incoming;
    skid_instrument <= incoming_instrument;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= ~stop & ~skid_valid_next;
      main_valid <= ~s0_free | skid_valid | take;
      skid_valid <= skid_valid_next;
    end
  end

  // MAP LOOKUP
  // A configuration access takes the SRAM only at an edge where stage 1 moves on or is empty,
  // because the SRAM output is the data of stage 1.
  assign map_pending = map_request & ~map_ack;
  assign steal = map_pending & s1_free;

  apc_sram_256x32 u_map (
    .clk          (clk),
    .enable       (s1_free & (main_valid | map_pending)),
    .write_enable (map_pending & map_write),
    .address      (map_pending ? map_index : main_instrument),
    .write_data   (map_write_data),
    .read_data    (map_word)
  );

  assign map_read_data = map_word;

  apc_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (s0_go),
    .scan_en   (scan_en),
    .gated_clk (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_order <= main_order;
  end

  assign s1_go = s1_valid & s2_free;
  assign s1_free = ~s1_valid | s1_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      map_ack <= 1'b0;
    end else begin
      s1_valid <= s0_go | (s1_valid & ~s2_free);
      map_ack <= steal;
    end
  end

  // MAP DATA REGISTER
  // The multiply starts here on the SRAM output as three partial products, because a full 16 x 12 multiply
  // ahead of the route register leaves no slack on the reject and bank-valid paths.
  apc_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (s1_go),
    .scan_en   (scan_en),
    .gated_clk (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_order <= {s1_order.malformed, s1_order.opcode, s1_order.side, s1_order.account, s1_order.tag};
    s2_lookup.valid <= map_word[31];
    s2_lookup.underlying <= map_word[18:12];
    s2_lookup.high_product <= s1_order.quantity * map_word[11:8];
    s2_lookup.middle_product <= s1_order.quantity * map_word[7:4];
    s2_lookup.low_product <= s1_order.quantity * map_word[3:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_go | (s2_valid & ~s2_go);
    end
  end

  // SCALING AND PORT CHECKS
  assign product = {s2_lookup.high_product, 8'd0}
                 + {4'd0, s2_lookup.middle_product, 4'd0}
                 + {8'd0, s2_lookup.low_product};
  assign oversize = product[27:SCALED_WIDTH] != '0;
  assign s2_bank = s2_lookup.underlying[6:5];

  // Disabled reject and reason bit 0 stay separate nets, so that a new-order halt can be added to them. The
  // disabled reject comes from the port's own inverter, which every verdict use of the enable bit reads.
  apc_net_inv u_disabled (
    .a (enable),
    .y (disabled_reject)
  );
  assign other_reject = s2_order.malformed | ~s2_lookup.valid | oversize;
  assign local_reject = disabled_reject | other_reject;
  assign reason_bit0 = ~disabled_reject & ~s2_order.malformed & s2_lookup.valid & oversize;

  // An oversize event waits for a credit like an accepted one, which keeps the product off the stall path.
  // The credit request reads the enable bit itself rather than the disabled reject, so that a gate added to
  // the reject stays off the stall path into the stage 2 and skid clock gates.
  assign wants_bank = enable & s2_lookup.valid & ~s2_order.malformed;
  assign s3_hold = reject_valid & ~reject_grant;
  assign s2_go = s2_valid & ~s3_hold & (~wants_bank | credit_ok[s2_bank]);
  assign s2_free = ~s2_valid | s2_go;

  // ROUTE REGISTER
  apc_clock_gate u_gate_route (
    .clk       (clk),
    .enable    (s2_go),
    .scan_en   (scan_en),
    .gated_clk (route_clock)
  );

  always_ff @(posedge route_clock) begin
    rq_data <= {s2_order.opcode, s2_order.side, s2_lookup.underlying[4:0], s2_order.account,
                product[SCALED_WIDTH-1:0], s2_order.tag};
    reject_reason <= {disabled_reject, ~disabled_reject & s2_order.malformed, reason_bit0};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rq_valid <= '0;
      reject_valid <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rq_valid[b] <= s2_go & ~local_reject & (s2_bank == 2'(b));
      end
      reject_valid <= s3_hold | (s2_go & local_reject);
    end
  end

  // REQUEST CREDITS
  // A credit is taken off while its event sits in the route register, and a returned credit is spent in the
  // cycle it arrives.
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign credit_ok[b] = (credits[b] > CREDIT_WIDTH'(rq_valid[b])) | cr_pop[b];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits[b] <= CREDIT_WIDTH'(REQUEST_CREDITS);
      end else begin
        credits[b] <= credits[b] - CREDIT_WIDTH'(rq_valid[b]) + CREDIT_WIDTH'(cr_pop[b]);
      end
    end
  end

  assign idle = ~(main_valid | skid_valid | s1_valid | s2_valid | reject_valid | (rq_valid != '0));

  // VERDICTS
  apc_port_verdict #(
    .PORT (PORT)
  ) u_verdict (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .rs_valid       (rs_valid),
    .rs_data        (rs_data),
    .rs_credit      (rs_credit),
    .reject_valid   (reject_valid),
    .reject_verdict ({rq_data[47:46], 1'b1, reject_reason, 1'b0, rq_data[15:0]}),
    .reject_grant   (reject_grant),
    .vd_valid       (vd_valid),
    .vd_data        (vd_data)
  );

endmodule
