// AXI4-Lite slave on clk_cfg that serves one access at a time through the configuration bridge.
module apc_axi_slave (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ready_enable,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic [1:0]  access_response,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPONSE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        is_write;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic [1:0]  response;
  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic        full_strobe;
  logic [15:2] read_address;
  logic        write_waiting;
  logic        start_write;
  logic        refuse_write;
  logic        start_read;
  logic        accept_next;
  logic        aw_clock;
  logic        w_clock;
  logic        ar_clock;
  logic        read_data_clock;

  // OUTPUTS
  // Response valids are gated like the readies, so no handshake completes at an edge where the reset pin is low.
  assign s_axi_awready = awready & ready_enable;
  assign s_axi_wready = wready & ready_enable;
  assign s_axi_arready = arready & ready_enable;
  assign s_axi_bvalid = bvalid & ready_enable;
  assign s_axi_rvalid = rvalid & ready_enable;
  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;

  // ADDRESS AND DATA HOLDING
  apc_clock_gate u_gate_aw (
    .clk       (clk),
    .enable    (aw_handshake),
    .scan_en   (scan_en),
    .gated_clk (aw_clock)
  );

  apc_clock_gate u_gate_w (
    .clk       (clk),
    .enable    (w_handshake),
    .scan_en   (scan_en),
    .gated_clk (w_clock)
  );

  apc_clock_gate u_gate_ar (
    .clk       (clk),
    .enable    (ar_handshake),
    .scan_en   (scan_en),
    .gated_clk (ar_clock)
  );

  always_ff @(posedge aw_clock) begin
    write_address <= s_axi_awaddr;
  end

  always_ff @(posedge w_clock) begin
    write_data <= s_axi_wdata;
    full_strobe <= s_axi_wstrb == 4'b1111;
  end

  always_ff @(posedge ar_clock) begin
    read_address <= s_axi_araddr;
  end

  // DISPATCH
  // A complete write goes ahead of a waiting read. A partial strobe is refused here without reaching the core.
  assign write_waiting = aw_held & w_held;
  assign start_write = (state == IDLE) & write_waiting & access_ready & full_strobe;
  assign refuse_write = (state == IDLE) & write_waiting & access_ready & ~full_strobe;
  assign start_read = (state == IDLE) & ~write_waiting & ar_held & access_ready;

  assign access_valid = start_write | start_read;
  assign access_write = is_write;
  assign access_address = is_write ? write_address : read_address;
  assign access_write_data = write_data;

  assign aw_held_next = (aw_held | aw_handshake) & ~start_write & ~refuse_write;
  assign w_held_next = (w_held | w_handshake) & ~start_write & ~refuse_write;
  assign ar_held_next = (ar_held | ar_handshake) & ~start_read;

  // ACCESS SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_write | start_read) begin
          state_next = WAIT;
        end else if (refuse_write) begin
          state_next = RESPONSE;
        end
      end
      WAIT: begin
        if (access_done) begin
          state_next = RESPONSE;
        end
      end
      RESPONSE: begin
        if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The channels open only when nothing is waiting to be served and the bridge is free.
  assign accept_next = (state_next == IDLE) & access_ready & ~(aw_held_next & w_held_next) & ~ar_held_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      is_write <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      response <= 2'b00;
    end else begin
      state <= state_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      awready <= accept_next & ~aw_held_next;
      wready <= accept_next & ~w_held_next;
      arready <= accept_next;
      if (state == IDLE) begin
        is_write <= write_waiting;
      end
      if (refuse_write) begin
        response <= RESPONSE_SLVERR;
        bvalid <= 1'b1;
      end else if ((state == WAIT) & access_done) begin
        response <= access_response;
        bvalid <= is_write;
        rvalid <= ~is_write;
      end else if (state_next == IDLE) begin
        bvalid <= 1'b0;
        rvalid <= 1'b0;
      end
    end
  end

  // READ DATA
  apc_clock_gate u_gate_read_data (
    .clk       (clk),
    .enable    ((state == WAIT) & access_done & ~is_write),
    .scan_en   (scan_en),
    .gated_clk (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    s_axi_rdata <= access_read_data;
  end

endmodule
