// Deliberately broken top for the self-test of the four-state reset check: ev_ready comes from a flop that no reset reaches.
module apc_top (
  input  logic              clk_core,
  input  logic              clk_cfg,
  input  logic              rst_core_n,
  input  logic              rst_cfg_n,
  input  logic [7:0]        ev_valid,
  output logic [7:0]        ev_ready,
  input  logic [7:0][63:0]  ev_data,
  output logic [7:0]        vd_valid,
  output logic [7:0][31:0]  vd_data,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [15:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [19:0]       scan_in,
  output logic [19:0]       scan_out
);

  always_ff @(posedge clk_core) begin
    ev_ready <= ev_ready;
  end

  assign vd_valid = '0;
  assign vd_data = '0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign scan_out = '0;

endmodule
