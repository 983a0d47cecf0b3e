// Configuration bridge from clk_cfg into clk_core, with the control registers and the position clear.
module apc_cfg_bridge
  import apc_pkg::*;
(
  input  logic                                 clk_cfg,
  input  logic                                 cfg_reset_n,
  input  logic                                 clk_core,
  input  logic                                 core_reset_n,
  input  logic                                 scan_en,

  // ACCESS (clk_cfg)
  input  logic                                 access_valid,       // one cycle, when access_ready
  input  logic                                 access_write,       // held until access_done
  input  logic [15:2]                          access_address,
  input  logic [31:0]                          access_write_data,
  output logic                                 access_ready,
  output logic                                 access_done,
  output logic [1:0]                           access_response,
  output logic [31:0]                          access_read_data,

  // CONTROL (clk_core from here on)
  output logic                                 enable,
  output logic                                 stop,
  input  logic [PORTS-1:0]                     port_idle,

  // MAP BUS
  output logic [PORTS-1:0]                     map_request,
  output logic                                 map_write,
  output logic [7:0]                           map_index,
  output logic [31:0]                          map_write_data,
  input  logic [PORTS-1:0]                     map_ack,
  input  logic [PORTS-1:0][31:0]               map_read_data,

  // BANK CONFIGURATION BUS
  output logic [BANKS-1:0]                     cf_req,
  output logic                                 cf_write,
  output logic [BANK_CONFIG_ADDRESS_WIDTH-1:0] cf_addr,
  output logic [31:0]                          cf_wdata,
  input  logic [BANKS-1:0]                     cf_ack,
  input  logic [BANKS-1:0][31:0]               cf_rdata,
  output logic                                 cf_clear,
  input  logic [BANKS-1:0]                     cf_busy
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  typedef enum logic [2:0] {
    STALE,          // out of reset, a request still high is answered with SLVERR
    IDLE,
    EXECUTE,
    WAIT_MAP,
    WAIT_BANK,
    RESPOND
  } access_state_t;

  typedef enum logic [2:0] {
    CLEAR_IDLE,
    CLEAR_STOP,
    CLEAR_DRAIN,
    CLEAR_START,
    CLEAR_SWEEP
  } clear_state_t;

  // CFG SIDE
  logic                  request;        // level into clk_core

  // CORE SIDE
  access_state_t         state;
  access_state_t         state_next;
  logic                  core_busy;      // from capture until the handshake is idle
  logic                  core_ack;       // held until the request falls
  logic [1:0]            core_response;
  logic [31:0]           core_read_data;
  logic [1:0]            response_next;
  logic [31:0]           read_data_next;
  logic                  capture;
  logic                  capture_clock;
  logic                  response_clock;
  logic                  write;
  logic [15:2]           address;
  logic [31:0]           write_data;
  logic                  control_register;
  logic                  status_register;
  logic                  map_region;
  logic                  limit_region;
  logic                  counter_region;
  logic                  position_region;
  logic                  bank_region;
  logic [2:0]            map_port;
  logic [1:0]            bank;
  logic                  clear_command;
  clear_state_t          clear_state;
  clear_state_t          clear_next;

  // REQUEST LEVEL
  // A request stays high until the core's acknowledge or the core's reset is seen, and the next one waits
  // until the core is no longer busy, so a cfg reset can never pair an old completion with a new access.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      request <= 1'b0;
    end else if (access_valid) begin
      request <= 1'b1;
    end else if (access_done) begin
      request <= 1'b0;
    end
  end

  assign access_ready = ~request & ~core_busy;
  assign access_done = request & (core_ack | ~core_reset_n);
  assign access_response = core_ack ? core_response : RESPONSE_SLVERR;
  assign access_read_data = core_ack ? core_read_data : '0;

  // CAPTURE
  assign capture = (state == IDLE) & request;

  apc_clock_gate u_gate_capture (
    .clk       (clk_core),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    write <= access_write;
    address <= access_address;
    write_data <= access_write_data;
  end

  // ADDRESS DECODE
  assign control_register = (address[15:3] == '0) & ~address[2];
  assign status_register = (address[15:3] == '0) & address[2];
  assign map_region = (address[15:14] == 2'b00) & (address[13] ^ address[12]);
  assign limit_region = address[15:13] == 3'b010;
  assign counter_region = (address[15:13] == 3'b011) & (address[12:8] == '0);
  assign position_region = address[15:14] == 2'b10;
  assign bank_region = limit_region | counter_region | position_region;
  assign map_port = {address[13], address[11:10]};

  always_comb begin
    if (limit_region) begin
      bank = address[12:11];
      cf_addr = {3'b000, address[10:2]};
    end else if (counter_region) begin
      bank = address[7:6];
      cf_addr = {2'b01, 6'b000000, address[5:2]};
    end else begin
      bank = address[13:12];
      cf_addr = {2'b10, address[11:2]};
    end
  end

  assign cf_write = write;
  assign cf_wdata = write_data;
  assign map_write = write;
  assign map_index = address[9:2];
  assign map_write_data = write_data;

  // ACCESS SEQUENCE
  always_comb begin
    state_next = state;
    response_next = RESPONSE_OKAY;
    read_data_next = '0;
    case (state)
      STALE: begin
        if (request) begin
          state_next = RESPOND;
          response_next = RESPONSE_SLVERR;
        end else begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (control_register) begin
          state_next = RESPOND;
          read_data_next = {31'd0, enable};
        end else if (status_register) begin
          state_next = RESPOND;
          read_data_next = {31'd0, stop};
        end else if ((map_region | bank_region) & stop) begin
          state_next = RESPOND;
          response_next = RESPONSE_SLVERR;
        end else if (map_region) begin
          state_next = WAIT_MAP;
        end else if (bank_region) begin
          state_next = WAIT_BANK;
        end else begin
          state_next = RESPOND;
          response_next = RESPONSE_DECERR;
        end
      end
      WAIT_MAP: begin
        read_data_next = map_read_data[map_port];
        if (map_ack[map_port]) begin
          state_next = RESPOND;
        end
      end
      WAIT_BANK: begin
        read_data_next = cf_rdata[bank];
        if (cf_ack[bank]) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      state <= STALE;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      map_request <= '0;
      cf_req <= '0;
    end else begin
      state <= state_next;
      core_busy <= (state_next != IDLE) & (state_next != STALE);
      core_ack <= state_next == RESPOND;
      for (int p = 0; p < PORTS; p++) begin
        map_request[p] <= (state_next == WAIT_MAP) & (map_port == 3'(p));
      end
      for (int b = 0; b < BANKS; b++) begin
        cf_req[b] <= (state_next == WAIT_BANK) & (bank == 2'(b));
      end
    end
  end

  // RESPONSE
  apc_clock_gate u_gate_read_data (
    .clk       (clk_core),
    .enable    ((state_next == RESPOND) & (state != RESPOND)),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    core_response <= response_next;
    core_read_data <= read_data_next;
  end

  // CONTROL REGISTER
  assign clear_command = (state == EXECUTE) & control_register & write & write_data[2];

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
    end else if ((state == EXECUTE) & control_register & write) begin
      enable <= write_data[0];
    end
  end

  // POSITION CLEAR
  // The ports stop one cycle before their pipelines are checked, because an event can still be taken
  // at the edge where ev_ready falls.
  always_comb begin
    clear_next = clear_state;
    case (clear_state)
      CLEAR_IDLE: begin
        if (clear_command) begin
          clear_next = CLEAR_STOP;
        end
      end
      CLEAR_STOP: begin
        clear_next = CLEAR_DRAIN;
      end
      CLEAR_DRAIN: begin
        if (port_idle == '1) begin
          clear_next = CLEAR_START;
        end
      end
      CLEAR_START: begin
        clear_next = CLEAR_SWEEP;
      end
      CLEAR_SWEEP: begin
        if (cf_busy == '0) begin
          clear_next = CLEAR_IDLE;
        end
      end
      default: begin
        clear_next = CLEAR_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      clear_state <= CLEAR_IDLE;
      stop <= 1'b0;
      cf_clear <= 1'b0;
    end else begin
      clear_state <= clear_next;
      stop <= clear_next != CLEAR_IDLE;
      cf_clear <= clear_next == CLEAR_START;
    end
  end

endmodule
