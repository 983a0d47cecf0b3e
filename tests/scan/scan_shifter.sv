// Shifts a pseudo-random pattern into every chain at once and finds the delay and polarity with which it leaves.
module scan_shifter #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 65536
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int cycles;
  int length;
  logic polarity;
  bit match;

  // One 32-bit Galois LFSR for each chain, each from its own seed, so that a chain
  // joined to another never shows its own pattern.
  function automatic logic [31:0] advance(input logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h8020_0003 : value >> 1;
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, so the bit
  // sampled at cycle t left scan_in at cycle t minus the chain's length.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 64 || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN give +cycles=N, from 64 to %0d", MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h6A09_E667 ^ (32'h9E37_79B9 * (chain + 1));
    end
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = state[chain][0];
        state[chain] = advance(state[chain]);
      end
      scan_in = sent[cycle];
    end

    // MATCH
    // The shortest delay at which every later bit equals the sent one, or
    // its complement, over at least half the run. An unknown bit never
    // matches.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int delay = 0; delay <= cycles / 2 && length < 0; delay++) begin
        polarity = received[cycles-1][chain] ^ sent[cycles-1-delay][chain];
        match = !$isunknown(polarity);
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = received[cycle][chain] === (sent[cycle-delay][chain] ^ polarity);
        end
        if (match) begin
          length = delay;
        end
      end
      if (length < 0) begin
        $display("SCAN chain %0d no pattern", chain);
      end else begin
        $display("SCAN chain %0d length %0d inverted %0d", chain, length, polarity);
      end
    end
    $display("SCAN SHIFT DONE after %0d cycles", cycles);
    $finish;
  end

endmodule
