// Bank netlist under another module's name, for the self-test of scripts/flat_timing.sh: no bank instance links.
module apc_bank_stale (clk_core);
  input clk_core;
endmodule
