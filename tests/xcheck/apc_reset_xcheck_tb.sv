// Four-state reset check of apc_top: no control output may be unknown once reset has acted.
`timescale 1ns/1ps
module apc_reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [7:0] ev_valid = '0;
  logic [7:0] ev_ready;
  logic [7:0][63:0] ev_data = 'x;
  logic [7:0] vd_valid;
  logic [7:0][31:0] vd_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = 'x;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = 'x;
  logic [19:0] scan_out;

  apc_top dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CORE_PERIOD) clk_cfg = ~clk_cfg;

  // CONTROL OUTPUTS
  wire [7:0] controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, 3'b000};
  int errors = 0;

  task automatic check(input string phase);
    if ($isunknown(ev_ready) || $isunknown(vd_valid) || $isunknown(controls)) begin
      errors++;
      $display("X-CHECK FAIL %s at %0t: ev_ready %b vd_valid %b aw %b w %b b %b ar %b r %b", phase, $time, ev_ready,
               vd_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
    end
  endtask

  // SEQUENCE
  // Both resets are held for a few edges, released, and the outputs are
  // sampled every cycle from the third edge in reset onwards.
  initial begin
    repeat (3) @(posedge clk_cfg);
    for (int cycle = 3; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      check("in reset");
    end
    @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      check("after reset");
    end
    if (errors == 0) begin
      $display("X-CHECK PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("X-CHECK FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
