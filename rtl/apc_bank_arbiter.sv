// Round-robin choice of one port head per issue cycle.
module apc_bank_arbiter
  import apc_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [PORTS-1:0] request,
  input  logic             advance,          // the granted head is issued
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:0] priority_mask;         // ports after the last one served
  logic [PORTS-1:0] masked_request;
  logic [PORTS-1:0] candidate;

  // GRANT
  assign masked_request = request & priority_mask;
  assign candidate = (masked_request != '0) ? masked_request : request;
  assign grant = candidate & ~(candidate - 1'b1);

  // POINTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
