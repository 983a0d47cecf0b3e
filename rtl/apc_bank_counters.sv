// Saturating reject counters of the bank's sixteen accounts.
module apc_bank_counters
  import apc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        increment,
  input  logic [3:0]  increment_account,
  input  logic        clear,
  input  logic [3:0]  clear_account,

  input  logic [3:0]  read_account,
  output logic [31:0] read_value
);

  logic [31:0]          counter [ACCOUNTS];
  logic [ACCOUNTS-1:0]  counter_clock;
  logic [ACCOUNTS-1:0]  increment_hit;       // one-hot, a cycle behind the reject
  logic [ACCOUNTS-1:0]  clear_hit;
  logic [31:0]          selected;
  logic [31:0]          incremented;

  // INCREMENT STAGE
  // The account is decoded into a register first, which takes the decode and its fanout off the adder path
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      increment_hit <= '0;
    end else begin
      for (int account = 0; account < ACCOUNTS; account++) begin
        increment_hit[account] <= increment && (increment_account == 4'(account));
      end
    end
  end

  // SHARED INCREMENTER
  always_comb begin
    selected = '0;
    for (int account = 0; account < ACCOUNTS; account++) begin
      selected = selected | (counter[account] & {32{increment_hit[account]}});
    end
  end

  assign incremented = selected + 32'(selected != '1);

  // COUNTERS
  // A clear and an increment of one account in one cycle leave zero
  for (genvar account = 0; account < ACCOUNTS; account++) begin : g_counter
    logic [31:0] count;

    assign clear_hit[account] = clear && (clear_account == 4'(account));

    apc_clock_gate u_counter_gate (
      .clk      (clk_core),
      .enable   (increment_hit[account] || clear_hit[account] || !rst_core_n),
      .scan_en  (scan_en),
      .gated_clk(counter_clock[account])
    );

    always_ff @(posedge counter_clock[account]) begin
      if (!rst_core_n) begin
        count <= '0;
      end else if (clear_hit[account]) begin
        count <= '0;
      end else begin
        count <= incremented;
      end
    end

    assign counter[account] = count;
  end

  // READ
  assign read_value = counter[read_account];

endmodule
