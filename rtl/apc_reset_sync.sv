// Reset synchronizer of one clock domain, with the enable that gates its handshakes.
module apc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,          // synchronous reset of every register in the domain
  output logic ready_enable      // falls with the pin, rises with reset_n
);

  logic [1:0] sample;
  logic [1:0] enable_chain;

  // SYNCHRONOUS RESET
  // Both edges of the pin are sampled, so every register of the domain enters and leaves reset at one edge.
  always_ff @(posedge clk) begin
    sample <= {sample[0], reset_pin_n};
  end

  // HANDSHAKE ENABLE
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      enable_chain <= 2'b00;
    end else begin
      enable_chain <= {enable_chain[0], 1'b1};
    end
  end

  // TEST BYPASS
  assign reset_n = test_mode ? reset_pin_n : sample[1];
  assign ready_enable = reset_n & (test_mode | enable_chain[1]);

endmodule
