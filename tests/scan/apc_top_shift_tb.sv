// Shift mode of the apc_top netlist with its banks: every chain shifts a pattern with both clocks at 10 ns.
`timescale 1ns/1ps
module apc_top_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [7:0] ev_valid = '0;
  logic [7:0] ev_ready;
  logic [7:0][63:0] ev_data = '0;
  logic [7:0] vd_valid;
  logic [7:0][31:0] vd_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  apc_top dut (.*);

  // Both shift clocks have aligned rising edges. Resets stay inactive.
  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  always #(SHIFT_PERIOD / 2) clk_cfg = ~clk_cfg;

  scan_shifter #(.CHAINS(20)) shifter (
    .clk(clk_core),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
