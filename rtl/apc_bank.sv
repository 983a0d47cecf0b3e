// Bank partition: checks and books the events of 16 accounts on 32 underlyings.
module apc_bank
  import apc_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_core_n,    // synchronous, from the top's synchronizer

  // REQUESTS FROM PORTS
  input  logic [PORTS-1:0]                       rq_valid,
  input  logic [PORTS-1:0][REQUEST_WIDTH-1:0]    rq_data,
  output logic [PORTS-1:0]                       cr_pop,        // one pulse per ingress entry released

  // VERDICTS TO PORTS
  output logic                                   rs_valid,
  output logic [RESPONSE_WIDTH-1:0]              rs_data,
  input  logic [PORTS-1:0]                       rs_credit,     // one pulse per response FIFO entry freed

  // CONFIG BUS
  input  logic                                   cf_req,        // held until cf_ack
  input  logic                                   cf_write,
  input  logic [BANK_CONFIG_ADDRESS_WIDTH-1:0]   cf_addr,
  input  logic [31:0]                            cf_wdata,
  output logic                                   cf_ack,        // one-cycle pulse, cf_rdata valid with it
  output logic [31:0]                            cf_rdata,
  input  logic                                   cf_clear,      // one-cycle pulse, starts the position clear
  output logic                                   cf_busy,       // clear pending or sweeping

  // SCAN
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic [3:0]                             scan_in,
  output logic [3:0]                             scan_out
);

  // Three events can be in flight between issue and the queue, so a fourth entry lets one event issue every cycle
  localparam int VERDICT_QUEUE_DEPTH = 4;
  localparam int VERDICT_COUNT_WIDTH = $clog2(VERDICT_QUEUE_DEPTH + 1);
  localparam int WORST_WIDTH = POSITION_WIDTH + 1;

  typedef struct packed {
    logic [1:0]              opcode;
    logic                    side;
    logic [4:0]              underlying;
    logic [3:0]              account;
    logic [SCALED_WIDTH-1:0] quantity;
    logic [TAG_WIDTH-1:0]    tag;
  } request_t;

  // INGRESS
  logic [PORTS-1:0]                    head_valid;
  logic [PORTS-1:0][REQUEST_WIDTH-1:0] head_data;
  logic [PORTS-1:0]                    grant;

  // ISSUE
  logic                                event_issue;
  logic                                config_slot;
  logic                                limit_slot;
  logic                                position_read_slot;
  logic                                position_write_slot;
  logic [1:0]                          in_flight;
  logic                                verdict_room;
  request_t                            selected;
  logic [2:0]                          selected_port;
  logic [3:0]                          issue_account_next;
  logic [4:0]                          issue_underlying_next;
  logic                                record_read;
  logic                                issue_clock;

  logic                                issue_event;
  logic                                issue_limit;
  logic                                issue_position_read;
  logic                                issue_position_write;
  logic                                issue_record_op;
  logic [TAG_WIDTH-1:0]                issue_tag;
  logic [SCALED_WIDTH-1:0]             issue_quantity;
  logic [3:0]                          issue_account;
  logic [4:0]                          issue_underlying;
  logic                                issue_side;
  logic [1:0]                          issue_opcode;
  logic [2:0]                          issue_port;

  // MEMORIES
  logic [3:0]                          record_read_enable;
  logic [3:0][63:0]                    record_read_data;
  logic [3:0]                          record_write_enable;
  logic [6:0]                          record_write_address;
  logic [63:0]                         record_write_data;
  logic [7:0]                          limit_address;
  logic                                long_enable;
  logic                                long_write;
  logic [31:0]                         long_read_data;
  logic                                short_enable;
  logic                                short_write;
  logic [31:0]                         short_read_data;

  // CHECK STAGE
  logic                                match_d1;
  logic                                match_d2;
  logic                                match_d3;
  logic [LIMIT_WIDTH-1:0]              long_limit;
  logic [LIMIT_WIDTH-1:0]              short_limit;
  logic [SCALED_WIDTH-1:0]             buy_quantity;
  logic [SCALED_WIDTH-1:0]             sell_quantity;
  logic                                check_clock;
  logic                                check_new_order;
  logic                                check_cancel;
  logic                                check_fill;
  logic                                check_event;
  logic                                check_position_read;
  logic                                check_position_write;
  logic                                check_record_op;
  logic [TAG_WIDTH-1:0]                check_tag;
  logic [SCALED_WIDTH-1:0]             check_quantity;
  logic [3:0]                          check_account;
  logic [4:0]                          check_underlying;
  logic                                check_side;
  logic [1:0]                          check_opcode;
  logic [2:0]                          check_port;
  logic [63:0]                         check_record;
  logic [WORST_WIDTH-1:0]              check_long_term;
  logic [WORST_WIDTH-1:0]              check_short_term;
  logic                                select_d1;
  logic                                select_d2;
  logic                                select_d3;
  logic                                select_read;
  logic [63:0]                         booked_record;
  logic                                accepted;
  logic [3:0]                          reason;

  // RESULT REGISTER (D1) AND OLDER COPIES
  logic                                result_clock;
  logic                                result_event;
  logic                                result_position_read;
  logic                                result_position_write;
  logic                                result_write;
  logic                                result_record_op;
  logic [63:0]                         result_record;
  logic [3:0]                          result_account;
  logic [4:0]                          result_underlying;
  logic [TAG_WIDTH-1:0]                result_tag;
  logic [1:0]                          result_opcode;
  logic [2:0]                          result_port;
  logic                                result_accepted;
  logic [3:0]                          result_reason;
  logic                                d2_clock;
  logic                                d2_valid;
  logic [63:0]                         d2_record;
  logic [8:0]                          d2_address;
  logic                                d3_clock;
  logic [63:0]                         d3_record;

  // VERDICTS, CONFIG AND CLEAR
  logic [VERDICT_COUNT_WIDTH-1:0]      verdict_count;
  logic                                slot_request;
  logic                                command_limit;
  logic                                command_write;
  logic                                command_side;
  logic [3:0]                          command_account;
  logic [4:0]                          command_underlying;
  logic [31:0]                         command_data;
  logic [31:0]                         staging;
  logic                                counter_clear;
  logic [31:0]                         counter_value;
  logic                                drained;
  logic                                sweeping;
  logic [6:0]                          sweep_address;

  // INGRESS QUEUES
  for (genvar port = 0; port < PORTS; port++) begin : g_ingress
    apc_bank_ingress u_ingress (
      .clk_core     (clk_core),
      .rst_core_n   (rst_core_n),
      .scan_en      (scan_en),
      .request_valid(rq_valid[port]),
      .request_data (rq_data[port]),
      .head_valid   (head_valid[port]),
      .head_data    (head_data[port]),
      .pop          (grant[port] && event_issue),
      .credit_return(cr_pop[port])
    );
  end

  apc_bank_arbiter u_arbiter (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .request   (head_valid),
    .advance   (event_issue),
    .grant     (grant)
  );

  // ISSUE DECISION
  // A config access takes the slot ahead of the ports, and the sweep holds both
  assign in_flight = 2'(issue_event) + 2'(check_event) + 2'(result_event);
  assign verdict_room = (VERDICT_COUNT_WIDTH'(verdict_count + in_flight) < VERDICT_COUNT_WIDTH'(VERDICT_QUEUE_DEPTH));
  assign config_slot = slot_request && !sweeping;
  assign event_issue = (head_valid != '0) && !config_slot && !sweeping && verdict_room;
  assign limit_slot = config_slot && command_limit;
  assign position_read_slot = config_slot && !command_limit && !command_write;
  assign position_write_slot = config_slot && !command_limit && command_write;

  // ISSUE MUX
  always_comb begin
    selected = '0;
    selected_port = '0;
    for (int port = 0; port < PORTS; port++) begin
      selected = selected | (head_data[port] & {REQUEST_WIDTH{grant[port]}});
      selected_port = selected_port | (3'(port) & {3{grant[port]}});
    end
  end

  assign issue_account_next = config_slot ? command_account : selected.account;
  assign issue_underlying_next = config_slot ? command_underlying : selected.underlying;

  // ISSUE REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      issue_event <= 1'b0;
      issue_limit <= 1'b0;
      issue_position_read <= 1'b0;
      issue_position_write <= 1'b0;
    end else begin
      issue_event <= event_issue;
      issue_limit <= limit_slot;
      issue_position_read <= position_read_slot;
      issue_position_write <= position_write_slot;
    end
  end

  apc_clock_gate u_issue_gate (
    .clk      (clk_core),
    .enable   (event_issue || config_slot),
    .scan_en  (scan_en),
    .gated_clk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_tag <= selected.tag;
    issue_quantity <= selected.quantity;
    issue_account <= issue_account_next;
    issue_underlying <= issue_underlying_next;
    issue_side <= selected.side;
    issue_opcode <= selected.opcode;
    issue_port <= selected_port;
  end

  assign issue_record_op = issue_event || issue_position_read || issue_position_write;

  // POSITION RECORDS
  // Reads are taken at the issue edge, writes from the result register one edge after it is loaded
  assign record_read = event_issue || position_read_slot;
  assign record_write_address = sweeping ? sweep_address : {result_account[1:0], result_underlying};
  assign record_write_data = sweeping ? '0 : result_record;

  for (genvar record_bank = 0; record_bank < 4; record_bank++) begin : g_record
    assign record_read_enable[record_bank] = record_read && (issue_account_next[3:2] == 2'(record_bank));
    assign record_write_enable[record_bank] = sweeping || (result_write && (result_account[3:2] == 2'(record_bank)));

    apc_regfile_128x64 u_record (
      .clk          (clk_core),
      .read_enable  (record_read_enable[record_bank]),
      .read_address ({issue_account_next[1:0], issue_underlying_next}),
      .read_data    (record_read_data[record_bank]),
      .write_enable (record_write_enable[record_bank]),
      .write_address(record_write_address),
      .write_data   (record_write_data)
    );
  end

  // LIMITS
  // A limit write takes the issue slot, so the next event reads the new word
  assign limit_address = {issue_account_next, issue_underlying_next[4:1]};
  assign long_enable = event_issue || (limit_slot && !command_side);
  assign long_write = limit_slot && command_write && !command_side;
  assign short_enable = event_issue || (limit_slot && command_side);
  assign short_write = limit_slot && command_write && command_side;

  apc_sram_256x32 u_long_limit (
    .clk         (clk_core),
    .enable      (long_enable),
    .write_enable(long_write),
    .address     (limit_address),
    .write_data  (command_data),
    .read_data   (long_read_data)
  );

  apc_sram_256x32 u_short_limit (
    .clk         (clk_core),
    .enable      (short_enable),
    .write_enable(short_write),
    .address     (limit_address),
    .write_data  (command_data),
    .read_data   (short_read_data)
  );

  // FORWARDING MATCHES
  // Compared one stage early against the records that will be d1, d2 and d3 when this access checks
  assign match_d1 = check_record_op && ({issue_account, issue_underlying} == {check_account, check_underlying});
  assign match_d2 = result_record_op && ({issue_account, issue_underlying} == {result_account, result_underlying});
  assign match_d3 = d2_valid && ({issue_account, issue_underlying} == d2_address);

  // LIMIT TERMS
  // The quantity joins the limit before the read data register, which keeps one operand out of the loop
  assign long_limit = issue_underlying[0] ? long_read_data[31:16] : long_read_data[15:0];
  assign short_limit = issue_underlying[0] ? short_read_data[31:16] : short_read_data[15:0];
  assign buy_quantity = issue_side ? '0 : issue_quantity;
  assign sell_quantity = issue_side ? issue_quantity : '0;

  // READ DATA REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      check_new_order <= 1'b0;
      check_cancel <= 1'b0;
      check_fill <= 1'b0;
      check_position_read <= 1'b0;
      check_position_write <= 1'b0;
    end else begin
      check_new_order <= issue_event && (issue_opcode == OP_NEW);
      check_cancel <= issue_event && (issue_opcode == OP_CANCEL);
      check_fill <= issue_event && (issue_opcode == OP_FILL);
      check_position_read <= issue_position_read;
      check_position_write <= issue_position_write;
    end
  end

  apc_clock_gate u_check_gate (
    .clk      (clk_core),
    .enable   (issue_record_op),
    .scan_en  (scan_en),
    .gated_clk(check_clock)
  );

  // A record write enters as read data and forwards nothing, so the check books it unchanged
  always_ff @(posedge check_clock) begin
    check_tag <= issue_tag;
    check_quantity <= issue_quantity;
    check_account <= issue_account;
    check_underlying <= issue_underlying;
    check_side <= issue_side;
    check_opcode <= issue_opcode;
    check_port <= issue_port;
    check_record <= issue_position_write ? {command_data, staging} : record_read_data[issue_account[3:2]];
    check_long_term <= WORST_WIDTH'(buy_quantity) + ~WORST_WIDTH'({long_limit, 7'b0});
    check_short_term <= WORST_WIDTH'(sell_quantity) - WORST_WIDTH'({short_limit, 7'b0});
    select_d1 <= !issue_position_write && match_d1;
    select_d2 <= !issue_position_write && !match_d1 && match_d2;
    select_d3 <= !issue_position_write && !match_d1 && !match_d2 && match_d3;
    select_read <= issue_position_write || !(match_d1 || match_d2 || match_d3);
  end

  assign check_event = check_new_order || check_cancel || check_fill;
  assign check_record_op = check_event || check_position_read || check_position_write;

  // CHECK AND BOOK
  apc_bank_check u_check (
    .select_d1    (select_d1),
    .select_d2    (select_d2),
    .select_d3    (select_d3),
    .select_read  (select_read),
    .d1_record    (result_record),
    .d2_record    (d2_record),
    .d3_record    (d3_record),
    .read_record  (check_record),
    .new_order    (check_new_order),
    .cancel       (check_cancel),
    .fill         (check_fill),
    .side         (check_side),
    .quantity     (check_quantity),
    .long_term    (check_long_term),
    .short_term   (check_short_term),
    .booked_record(booked_record),
    .accepted     (accepted),
    .reason       (reason)
  );

  // RESULT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      result_event <= 1'b0;
      result_position_read <= 1'b0;
      result_position_write <= 1'b0;
      result_write <= 1'b0;
    end else begin
      result_event <= check_event;
      result_position_read <= check_position_read;
      result_position_write <= check_position_write;
      result_write <= accepted || check_position_write;
    end
  end

  apc_clock_gate u_result_gate (
    .clk      (clk_core),
    .enable   (check_record_op),
    .scan_en  (scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_record <= booked_record;
    result_account <= check_account;
    result_underlying <= check_underlying;
    result_tag <= check_tag;
    result_opcode <= check_opcode;
    result_port <= check_port;
    result_accepted <= accepted;
    result_reason <= reason;
  end

  assign result_record_op = result_event || result_position_read || result_position_write;

  // OLDER COPIES
  // d3 serves the access whose read met the write of the same record at one edge and returned the old word
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= result_record_op;
    end
  end

  apc_clock_gate u_d2_gate (
    .clk      (clk_core),
    .enable   (result_record_op),
    .scan_en  (scan_en),
    .gated_clk(d2_clock)
  );

  always_ff @(posedge d2_clock) begin
    d2_record <= result_record;
    d2_address <= {result_account, result_underlying};
  end

  apc_clock_gate u_d3_gate (
    .clk      (clk_core),
    .enable   (d2_valid),
    .scan_en  (scan_en),
    .gated_clk(d3_clock)
  );

  always_ff @(posedge d3_clock) begin
    d3_record <= d2_record;
  end

  // VERDICTS
  apc_bank_verdict #(.DEPTH(VERDICT_QUEUE_DEPTH)) u_verdict (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .verdict_valid(result_event),
    .verdict_data ({result_port, result_opcode, result_reason, result_accepted, result_tag}),
    .queue_count  (verdict_count),
    .rs_valid     (rs_valid),
    .rs_data      (rs_data),
    .rs_credit    (rs_credit)
  );

  // REJECT COUNTERS
  apc_bank_counters u_counters (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .increment        (result_event && !result_accepted),
    .increment_account(result_account),
    .clear            (counter_clear),
    .clear_account    (command_account),
    .read_account     (command_account),
    .read_value       (counter_value)
  );

  // CONFIG SLAVE
  apc_bank_config u_config (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .cf_req            (cf_req),
    .cf_write          (cf_write),
    .cf_addr           (cf_addr),
    .cf_wdata          (cf_wdata),
    .cf_ack            (cf_ack),
    .cf_rdata          (cf_rdata),
    .slot_request      (slot_request),
    .slot_taken        (config_slot),
    .command_limit     (command_limit),
    .command_write     (command_write),
    .command_side      (command_side),
    .command_account   (command_account),
    .command_underlying(command_underlying),
    .command_data      (command_data),
    .staging           (staging),
    .limit_done        (issue_limit),
    .long_word         (long_read_data),
    .short_word        (short_read_data),
    .position_done     (result_position_read || result_position_write),
    .position_record   (result_record),
    .counter_clear     (counter_clear),
    .counter_value     (counter_value)
  );

  // POSITION CLEAR
  assign drained = (head_valid == '0)
                && !issue_limit && !issue_record_op
                && !check_record_op && !result_record_op && !slot_request;

  apc_bank_clear u_clear (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .cf_clear     (cf_clear),
    .drained      (drained),
    .cf_busy      (cf_busy),
    .sweeping     (sweeping),
    .sweep_address(sweep_address)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied here
  assign scan_out = '0;

endmodule
