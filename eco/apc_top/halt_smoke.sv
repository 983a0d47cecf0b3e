// Smoke test of the new-order halt (control bit 1) on the patched top.
`timescale 1ps/1ps
module halt_smoke;
  import apc_pkg::*;
  logic clk_core = 0, clk_cfg = 0, rst_core_n = 0, rst_cfg_n = 0;
  logic [7:0] ev_valid = 0; logic [7:0] ev_ready; logic [7:0][63:0] ev_data = '0;
  logic [7:0] vd_valid; logic [7:0][31:0] vd_data;
  logic awvalid = 0, awready, wvalid = 0, wready, bvalid, bready = 1, arvalid = 0, arready, rvalid, rready = 1;
  logic [15:0] awaddr = 0, araddr = 0; logic [31:0] wdata = 0, rdata; logic [1:0] bresp, rresp;
  logic [19:0] scan_out;
  int errors = 0;
  always #588 clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  apc_top dut (.clk_core, .clk_cfg, .rst_core_n, .rst_cfg_n, .ev_valid, .ev_ready, .ev_data, .vd_valid, .vd_data,
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
    .s_axi_wdata(wdata), .s_axi_wstrb(4'hf), .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out));

  task automatic axi_write(input [15:0] a, input [31:0] d);
    @(posedge clk_cfg); awvalid <= 1; awaddr <= a; wvalid <= 1; wdata <= d;
    fork
      begin do @(posedge clk_cfg); while (!awready); awvalid <= 0; end
      begin do @(posedge clk_cfg); while (!wready); wvalid <= 0; end
    join
    do @(posedge clk_cfg); while (!bvalid);
  endtask
  task automatic axi_read(input [15:0] a, output [31:0] d);
    @(posedge clk_cfg); arvalid <= 1; araddr <= a;
    do @(posedge clk_cfg); while (!arready); arvalid <= 0;
    while (!rvalid) @(posedge clk_cfg);
    d = rdata;
  endtask
  // ONE EVENT ON PORT p
  task automatic event_reason(input int p, input [1:0] opcode, output [3:0] reason, output accepted);
    logic [511:0] data;
    logic [31:0] verdict;
    data = 512'({17'd0, opcode, 1'b0, 4'd3, 8'd5, 16'd7, 16'h1234}) << (64 * p);
    @(posedge clk_core); ev_valid <= 8'd1 << p; ev_data <= data;
    do @(posedge clk_core); while (!ev_ready[p]); ev_valid <= 8'd0;
    while (!vd_valid[p]) @(posedge clk_core);
    verdict = 32'(vd_data >> (32 * p));
    reason = verdict[20:17]; accepted = verdict[16];
  endtask

  initial begin
    logic [31:0] d; logic [3:0] r; logic acc;
    repeat (8) @(posedge clk_core); rst_core_n = 1; rst_cfg_n = 1;
    repeat (20) @(posedge clk_core);
    axi_read(16'h0000, d); if (d !== 0) begin errors++; $display("MISS control after reset %h", d); end
    for (int p = 0; p < 8; p++) axi_write((p < 4 ? 16'h1000 : 16'h2000) + 16'((p % 4) * 16'h400) + 16'(5 * 4), 32'h0);
    axi_write(16'h0000, 32'h3);
    axi_read(16'h0000, d); if (d !== 32'h3) begin errors++; $display("MISS control read-back %h", d); end
    for (int p = 0; p < 8; p++) begin
      event_reason(p, OP_NEW, r, acc); if (r !== 4'd13 || acc) begin errors++; $display("MISS port %0d new order halted: reason %0d", p, r); end
      event_reason(p, OP_CANCEL, r, acc); if (r !== 4'd8) begin errors++; $display("MISS port %0d cancel: reason %0d (unmapped expected)", p, r); end
      event_reason(p, OP_FILL, r, acc); if (r !== 4'd8) begin errors++; $display("MISS port %0d fill: reason %0d (unmapped expected)", p, r); end
    end
    axi_write(16'h0000, 32'h2);
    axi_read(16'h0000, d); if (d !== 32'h2) begin errors++; $display("MISS control read-back %h", d); end
    event_reason(3, OP_NEW, r, acc); if (r !== 4'd13) begin errors++; $display("MISS halted while disabled: reason %0d", r); end
    event_reason(3, OP_CANCEL, r, acc); if (r !== 4'd12) begin errors++; $display("MISS disabled cancel: reason %0d", r); end
    axi_write(16'h0000, 32'h1);
    event_reason(5, OP_NEW, r, acc); if (r !== 4'd8) begin errors++; $display("MISS new order after halt cleared: reason %0d", r); end
    axi_read(16'h0000, d); if (d !== 32'h1) begin errors++; $display("MISS control read-back %h", d); end
    $display("SMOKE %s (%0d misses)", errors ? "FAIL" : "PASS", errors);
    $finish;
  end
  initial begin #50ms; $display("SMOKE TIMEOUT"); $finish; end
endmodule
