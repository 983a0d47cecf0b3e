// Response FIFOs of one venue port, merged round-robin with its own rejects into the verdict register.
module apc_port_verdict
  import apc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // BANK RESPONSES
  input  logic [BANKS-1:0]                     rs_valid,
  input  logic [BANKS-1:0][RESPONSE_WIDTH-1:0] rs_data,
  output logic [BANKS-1:0]                     rs_credit,

  // PORT REJECT
  input  logic                                 reject_valid,
  input  logic [22:0]                          reject_verdict,   // verdict bits [22:0]
  output logic                                 reject_grant,

  // VERDICT
  output logic                                 vd_valid,
  output logic [VERDICT_WIDTH-1:0]             vd_data
);

  localparam int ENTRY_WIDTH = 23;              // tag, accepted, reason, opcode
  localparam int STORED_WIDTH = 22;             // the same less reason bit 3

  logic [BANKS-1:0]                  response_ready;
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] response_head;
  logic [BANKS-1:0][STORED_WIDTH-1:0] stored_head;
  logic [BANKS:0]                    request;
  logic [BANKS:0]                    first_choice;
  logic [BANKS:0]                    candidates;
  logic [BANKS:0]                    grant;
  logic [BANKS:0]                    priority_mask;   // sources after the last grant
  logic [ENTRY_WIDTH-1:0]            chosen;
  logic [1:0]                        chosen_bank;
  logic                              verdict_clock;

  // RESPONSE FIFOS
  // Bank reasons never set reason bit 3 (verdict bit 20), so the FIFOs leave it out and the
  // bank's constant output drives no register here.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    apc_port_fifo #(
      .WIDTH (STORED_WIDTH)
    ) u_fifo (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .push      (rs_valid[b] & (rs_data[b][25:23] == 3'(PORT))),
      .push_data ({rs_data[b][22:21], rs_data[b][19:0]}),
      .pop       (grant[b]),
      .nonempty  (response_ready[b]),
      .head      (stored_head[b])
    );

    assign response_head[b] = {stored_head[b][21:20], 1'b0, stored_head[b][19:0]};
  end

  // ROUND ROBIN
  assign request = {reject_valid, response_ready};
  assign first_choice = request & priority_mask;
  assign candidates = (first_choice != '0) ? first_choice : request;
  assign grant = candidates & (~candidates + 1'b1);
  assign reject_grant = grant[BANKS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '0;
    end else if (request != '0) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // VERDICT SELECT
  always_comb begin
    chosen = grant[BANKS] ? reject_verdict : '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen = chosen | ({ENTRY_WIDTH{grant[b]}} & response_head[b]);
    end
  end

  assign chosen_bank = {grant[3] | grant[2], grant[3] | grant[1]};

  // VERDICT REGISTER
  apc_clock_gate u_gate_verdict (
    .clk       (clk),
    .enable    (request != '0),
    .scan_en   (scan_en),
    .gated_clk (verdict_clock)
  );

  always_ff @(posedge verdict_clock) begin
    vd_data[24:0] <= {chosen_bank, chosen};
  end

  assign vd_data[31:25] = '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vd_valid <= 1'b0;
      rs_credit <= '0;
    end else begin
      vd_valid <= request != '0;
      rs_credit <= grant[BANKS-1:0];
    end
  end

endmodule
