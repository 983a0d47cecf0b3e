// Aggregate position checker: eight venue ports, four banks and the configuration port.
module apc_top
  import apc_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   clk_cfg,
  input  logic                                   rst_core_n,
  input  logic                                   rst_cfg_n,

  // VENUE EVENTS
  input  logic [PORTS-1:0]                       ev_valid,
  output logic [PORTS-1:0]                       ev_ready,
  input  logic [PORTS-1:0][EVENT_WIDTH-1:0]      ev_data,

  // VERDICTS
  output logic [PORTS-1:0]                       vd_valid,
  output logic [PORTS-1:0][VERDICT_WIDTH-1:0]    vd_data,

  // AXI4-LITE SLAVE
  input  logic                                   s_axi_awvalid,
  output logic                                   s_axi_awready,
  input  logic [15:0]                            s_axi_awaddr,
  input  logic                                   s_axi_wvalid,
  output logic                                   s_axi_wready,
  input  logic [31:0]                            s_axi_wdata,
  input  logic [3:0]                             s_axi_wstrb,
  output logic                                   s_axi_bvalid,
  input  logic                                   s_axi_bready,
  output logic [1:0]                             s_axi_bresp,
  input  logic                                   s_axi_arvalid,
  output logic                                   s_axi_arready,
  input  logic [15:0]                            s_axi_araddr,
  output logic                                   s_axi_rvalid,
  input  logic                                   s_axi_rready,
  output logic [31:0]                            s_axi_rdata,
  output logic [1:0]                             s_axi_rresp,

  // SCAN
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic [19:0]                            scan_in,
  output logic [19:0]                            scan_out
);

  // RESETS
  logic                                        core_reset_n;
  logic                                        core_ready_enable;
  logic                                        cfg_reset_n;
  logic                                        cfg_ready_enable;

  // CONFIGURATION ACCESS
  logic                                        access_valid;
  logic                                        access_write;
  logic [15:2]                                 access_address;
  logic [31:0]                                 access_write_data;
  logic                                        access_ready;
  logic                                        access_done;
  logic [1:0]                                  access_response;
  logic [31:0]                                 access_read_data;

  // CONTROL AND MAP BUS
  logic                                        enable;
  logic                                        stop;
  logic [PORTS-1:0]                            port_idle;
  logic [PORTS-1:0]                            map_request;
  logic                                        map_write;
  logic [7:0]                                  map_index;
  logic [31:0]                                 map_write_data;
  logic [PORTS-1:0]                            map_ack;
  logic [PORTS-1:0][31:0]                      map_read_data;

  // BANK CONFIGURATION BUS
  logic [BANKS-1:0]                            cf_req;
  logic                                        cf_write;
  logic [BANK_CONFIG_ADDRESS_WIDTH-1:0]        cf_addr;
  logic [31:0]                                 cf_wdata;
  logic [BANKS-1:0]                            cf_ack;
  logic [BANKS-1:0][31:0]                      cf_rdata;
  logic                                        cf_clear;
  logic [BANKS-1:0]                            cf_busy;

  // CROSSBARS
  logic [PORTS-1:0][BANKS-1:0]                 port_rq_valid;
  logic [PORTS-1:0][REQUEST_WIDTH-1:0]         port_rq_data;
  logic [PORTS-1:0][BANKS-1:0]                 port_cr_pop;
  logic [PORTS-1:0][BANKS-1:0]                 port_rs_credit;
  logic [BANKS-1:0][PORTS-1:0]                 bank_rq_valid;
  logic [BANKS-1:0][PORTS-1:0]                 bank_cr_pop;
  logic [BANKS-1:0][PORTS-1:0]                 bank_rs_credit;
  logic [BANKS-1:0]                            bank_rs_valid;
  logic [BANKS-1:0][RESPONSE_WIDTH-1:0]        bank_rs_data;

  // RESET SYNCHRONIZERS
  apc_reset_sync u_reset_core (
    .clk          (clk_core),
    .reset_pin_n  (rst_core_n),
    .test_mode    (test_mode),
    .reset_n      (core_reset_n),
    .ready_enable (core_ready_enable)
  );

  apc_reset_sync u_reset_cfg (
    .clk          (clk_cfg),
    .reset_pin_n  (rst_cfg_n),
    .test_mode    (test_mode),
    .reset_n      (cfg_reset_n),
    .ready_enable (cfg_ready_enable)
  );

  // CONFIGURATION PORT
  apc_axi_slave u_axi (
    .clk               (clk_cfg),
    .reset_n           (cfg_reset_n),
    .ready_enable      (cfg_ready_enable),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr[15:2]),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr[15:2]),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ready      (access_ready),
    .access_done       (access_done),
    .access_response   (access_response),
    .access_read_data  (access_read_data)
  );

  apc_cfg_bridge u_bridge (
    .clk_cfg           (clk_cfg),
    .cfg_reset_n       (cfg_reset_n),
    .clk_core          (clk_core),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ready      (access_ready),
    .access_done       (access_done),
    .access_response   (access_response),
    .access_read_data  (access_read_data),
    .enable            (enable),
    .stop              (stop),
    .port_idle         (port_idle),
    .map_request       (map_request),
    .map_write         (map_write),
    .map_index         (map_index),
    .map_write_data    (map_write_data),
    .map_ack           (map_ack),
    .map_read_data     (map_read_data),
    .cf_req            (cf_req),
    .cf_write          (cf_write),
    .cf_addr           (cf_addr),
    .cf_wdata          (cf_wdata),
    .cf_ack            (cf_ack),
    .cf_rdata          (cf_rdata),
    .cf_clear          (cf_clear),
    .cf_busy           (cf_busy)
  );

  // VENUE PORTS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    apc_port #(
      .PORT (p)
    ) u_port (
      .clk            (clk_core),
      .reset_n        (core_reset_n),
      .ready_enable   (core_ready_enable),
      .scan_en        (scan_en),
      .ev_valid       (ev_valid[p]),
      .ev_ready       (ev_ready[p]),
      .ev_data        (ev_data[p]),
      .vd_valid       (vd_valid[p]),
      .vd_data        (vd_data[p]),
      .enable         (enable),
      .stop           (stop),
      .idle           (port_idle[p]),
      .map_request    (map_request[p]),
      .map_write      (map_write),
      .map_index      (map_index),
      .map_write_data (map_write_data),
      .map_ack        (map_ack[p]),
      .map_read_data  (map_read_data[p]),
      .rq_valid       (port_rq_valid[p]),
      .rq_data        (port_rq_data[p]),
      .cr_pop         (port_cr_pop[p]),
      .rs_valid       (bank_rs_valid),
      .rs_data        (bank_rs_data),
      .rs_credit      (port_rs_credit[p])
    );
  end

  // CROSSBAR WIRING
  for (genvar p = 0; p < PORTS; p++) begin : g_cross_port
    for (genvar b = 0; b < BANKS; b++) begin : g_cross_bank
      assign bank_rq_valid[b][p] = port_rq_valid[p][b];
      assign port_cr_pop[p][b] = bank_cr_pop[b][p];
      assign bank_rs_credit[b][p] = port_rs_credit[p][b];
    end
  end

  // BANKS
  apc_bank u_bank0 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .rq_valid   (bank_rq_valid[0]),
    .rq_data    (port_rq_data),
    .cr_pop     (bank_cr_pop[0]),
    .rs_valid   (bank_rs_valid[0]),
    .rs_data    (bank_rs_data[0]),
    .rs_credit  (bank_rs_credit[0]),
    .cf_req     (cf_req[0]),
    .cf_write   (cf_write),
    .cf_addr    (cf_addr),
    .cf_wdata   (cf_wdata),
    .cf_ack     (cf_ack[0]),
    .cf_rdata   (cf_rdata[0]),
    .cf_clear   (cf_clear),
    .cf_busy    (cf_busy[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  apc_bank u_bank1 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .rq_valid   (bank_rq_valid[1]),
    .rq_data    (port_rq_data),
    .cr_pop     (bank_cr_pop[1]),
    .rs_valid   (bank_rs_valid[1]),
    .rs_data    (bank_rs_data[1]),
    .rs_credit  (bank_rs_credit[1]),
    .cf_req     (cf_req[1]),
    .cf_write   (cf_write),
    .cf_addr    (cf_addr),
    .cf_wdata   (cf_wdata),
    .cf_ack     (cf_ack[1]),
    .cf_rdata   (cf_rdata[1]),
    .cf_clear   (cf_clear),
    .cf_busy    (cf_busy[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  apc_bank u_bank2 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .rq_valid   (bank_rq_valid[2]),
    .rq_data    (port_rq_data),
    .cr_pop     (bank_cr_pop[2]),
    .rs_valid   (bank_rs_valid[2]),
    .rs_data    (bank_rs_data[2]),
    .rs_credit  (bank_rs_credit[2]),
    .cf_req     (cf_req[2]),
    .cf_write   (cf_write),
    .cf_addr    (cf_addr),
    .cf_wdata   (cf_wdata),
    .cf_ack     (cf_ack[2]),
    .cf_rdata   (cf_rdata[2]),
    .cf_clear   (cf_clear),
    .cf_busy    (cf_busy[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  apc_bank u_bank3 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .rq_valid   (bank_rq_valid[3]),
    .rq_data    (port_rq_data),
    .cr_pop     (bank_cr_pop[3]),
    .rs_valid   (bank_rs_valid[3]),
    .rs_data    (bank_rs_data[3]),
    .rs_credit  (bank_rs_credit[3]),
    .cf_req     (cf_req[3]),
    .cf_write   (cf_write),
    .cf_addr    (cf_addr),
    .cf_wdata   (cf_wdata),
    .cf_ack     (cf_ack[3]),
    .cf_rdata   (cf_rdata[3]),
    .cf_clear   (cf_clear),
    .cf_busy    (cf_busy[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  // TOP SCAN CHAINS
  // Chains 0 to 3 are stitched after placement.
  assign scan_out[3:0] = 4'b0000;

endmodule
