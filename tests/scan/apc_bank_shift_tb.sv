// Shift mode of the apc_bank netlist: every chain shifts a pattern at the 10 ns shift clock.
`timescale 1ns/1ps
module apc_bank_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic [7:0] rq_valid = '0;
  logic [383:0] rq_data = '0;
  logic [7:0] cr_pop;
  logic rs_valid;
  logic [25:0] rs_data;
  logic [7:0] rs_credit = '0;
  logic cf_req = 1'b0;
  logic cf_write = 1'b0;
  logic [11:0] cf_addr = '0;
  logic [31:0] cf_wdata = '0;
  logic cf_clear = 1'b0;
  logic cf_ack;
  logic [31:0] cf_rdata;
  logic cf_busy;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  apc_bank dut (.*);

  // Reset stays inactive, so the shift alone moves the flops.
  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;

  scan_shifter #(.CHAINS(4)) shifter (
    .clk(clk_core),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
