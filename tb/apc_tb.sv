module apc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import apc_ref_model::*;
  import apc_scoreboard::*;
  import apc_stimulus::*;

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_QUEUE = 1;
  localparam int SOURCE_GENERATOR = 2;

  localparam int AXI_TIMEOUT_CYCLES = 3000;
  localparam longint WATCHDOG_CYCLES = 30000;
  localparam longint CHECKS_WATCHDOG_CYCLES = 60000;
  localparam int CARRY_REJECTS = 16400;
  localparam int RANGE_REJECTS = 1 << 18;
  localparam longint RANGE_WATCHDOG_CYCLES = 300000;
  localparam int SLOT_ACCESSES = 20;
  localparam int FLOOD_UNMAPPED = 210;
  localparam int FLOOD_OVERSIZE = 211;
  localparam int SHARE_PARTS = 5;
  localparam int HOLD_SEARCH_CYCLES = 1000;

  // PORTS OF THE DESIGN
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [PORTS-1:0] ev_valid;
  logic [PORTS-1:0] ev_ready;
  logic [PORTS-1:0][63:0] ev_data;
  logic [PORTS-1:0] vd_valid;
  logic [PORTS-1:0][31:0] vd_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  apc_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .vd_valid(vd_valid),
    .vd_data(vd_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  real drive_ns;
  apc_scoreboard sb;
  apc_stimulus stim;
  longint core_edge;
  longint run_limit_cycles;
  bit run_finished;
  bit settings_ready = 0;

  // CLOCKS
  // clk_cfg rises with every second rising edge of clk_core.
  initial begin
    clk_core = 0;
    clk_cfg = 0;
    core_edge = -1;
    wait (settings_ready);
    forever begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      clk_core = 1;
      clk_cfg = core_edge % 2 == 0;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // PORT DRIVERS
  int source_mode[PORTS];
  bit offered[PORTS];
  logic [63:0] offer_data[PORTS];
  logic [63:0] queue_data[PORTS][$];
  longint queue_edge[PORTS][$];
  logic [15:0] next_tag[PORTS];
  bit generated[$];

  // MONITOR STATE
  logic [PORTS-1:0] sampled_valid;
  logic [PORTS-1:0] sampled_ready;
  longint taken_total;
  longint dropped_total;
  longint taken_in_window[PORTS];
  longint window_start;
  longint window_end;
  longint accepted_total;
  longint verdicts_total;
  int latency_max_bank;
  int latency_max_port_reject;
  bit latency_exact_check;
  bit latency_bound_check;
  int rejects_held;
  int rejects_held_max;
  bit verdict_known[PORTS];
  logic [31:0] last_verdict[PORTS];
  longint verdicts_in_part[PORTS][SHARE_PARTS];
  longint core_reset_fall_edge;
  longint core_reset_release_edge;
  bit core_in_reset;
  bit waiting_first_ready[PORTS];
  longint first_ready_edge[PORTS];
  int first_event_index[PORTS];
  bit clear_watch;
  longint ready_edges_in_clear[$];
  int merge_run;
  int merge_run_max;

  function automatic void fail(string message);
    sb.fail(message);
  endfunction

  function automatic string at(longint edge_number);
    return sb.at(edge_number);
  endfunction

  function automatic void fetch_offer(int port, longint edge_number);
    logic [63:0] data;
    bit have;
    have = 0;
    case (source_mode[port])
      SOURCE_QUEUE: begin
        if (queue_data[port].size() > 0 && queue_edge[port][0] <= edge_number + 1) begin
          data = queue_data[port].pop_front();
          void'(queue_edge[port].pop_front());
          have = 1;
        end
      end
      SOURCE_GENERATOR: begin
        if (!stim.chance(stim.idle_percent[port])) begin
          data = stim.next_event(port);
          have = 1;
        end
      end
      default: ;
    endcase
    if (have) begin
      data[15:0] = next_tag[port];
      next_tag[port] = next_tag[port] + 16'd1;
      offered[port] = 1;
      offer_data[port] = data;
    end
  endfunction

  // A port reject may wait behind earlier events of its own venue that are held up themselves.
  // Returns the reject's take edge, or the last verdict edge of the events that were still
  // waiting at that take and took more than 10 cycles. An event that took 10 cycles or fewer
  // was never held, so nothing could wait behind it.
  function automatic longint own_release_edge(int index);
    event_t entry;
    event_t earlier;
    longint release_edge;
    entry = sb.events[index];
    release_edge = entry.taken;
    for (int i = index - 1; i >= 0 && sb.events[i].taken >= entry.taken - HOLD_SEARCH_CYCLES; i--) begin
      earlier = sb.events[i];
      if (earlier.port != entry.port) begin
        continue;
      end
      if (!earlier.has_verdict) begin
        return NEVER;
      end
      if (earlier.verdict_edge >= entry.taken && earlier.verdict_edge - earlier.taken > 10 &&
          earlier.verdict_edge > release_edge) begin
        release_edge = earlier.verdict_edge;
      end
    end
    return release_edge;
  endfunction

  // CORE EDGE
  // Samples the design's outputs at the edge, checks them and decides what the venues offer
  // next. The offers are driven a quarter period later.
  function automatic void core_edge_step();
    longint edge_number;
    logic [PORTS-1:0] vd_valid_sampled;
    logic [PORTS-1:0][31:0] vd_data_sampled;
    logic reset_sampled;
    int index;
    int latency;
    longint release_edge;
    edge_number = core_edge;
    sampled_valid = ev_valid;
    sampled_ready = ev_ready;
    vd_valid_sampled = vd_valid;
    vd_data_sampled = vd_data;
    reset_sampled = rst_core_n;

    // reset tracking
    if (!reset_sampled && !core_in_reset) begin
      core_in_reset = 1;
      core_reset_fall_edge = edge_number;
    end
    if (reset_sampled && core_in_reset) begin
      core_in_reset = 0;
      core_reset_release_edge = edge_number;
      for (int p = 0; p < PORTS; p++) begin
        waiting_first_ready[p] = 1;
        first_event_index[p] = -1;
      end
    end
    if (!reset_sampled && sampled_ready != '0) begin
      fail($sformatf("ev_ready %b high at %s while rst_core_n is low", sampled_ready, at(edge_number)));
    end
    if (reset_sampled && core_reset_release_edge >= 0 && edge_number <= core_reset_release_edge + 2 &&
        sampled_ready != '0) begin
      fail($sformatf("ev_ready %b high at %s, before the core logic leaves reset", sampled_ready, at(edge_number)));
    end
    if (core_reset_fall_edge >= 0 && edge_number == core_reset_fall_edge + 4) begin
      dropped_total += sb.drop_outstanding(core_reset_fall_edge + 3);
    end

    // first ready after a core reset
    for (int p = 0; p < PORTS; p++) begin
      if (waiting_first_ready[p] && sampled_ready[p]) begin
        waiting_first_ready[p] = 0;
        first_ready_edge[p] = edge_number;
        if (edge_number > core_reset_release_edge + 7) begin
          fail($sformatf("port %0d: ev_ready first high at %s, more than 8 cycles after rst_core_n rose", p,
                         at(edge_number)));
        end
        if (!sampled_valid[p] && source_mode[p] != SOURCE_OFF) begin
          fail($sformatf("bench: port %0d offered nothing in the first ready cycle", p));
        end
      end else if (waiting_first_ready[p] && edge_number > core_reset_release_edge + 7) begin
        waiting_first_ready[p] = 0;
        fail($sformatf("port %0d: ev_ready still low 8 cycles after rst_core_n rose (%s)", p, at(edge_number)));
      end
    end

    // handshakes
    for (int p = 0; p < PORTS; p++) begin
      if (sampled_valid[p] && sampled_ready[p]) begin
        if (!offered[p] || ev_data[p] != offer_data[p]) begin
          fail($sformatf("bench: port %0d driver out of step", p));
        end
        index = sb.event_taken(p, ev_data[p], edge_number);
        generated.push_back(source_mode[p] == SOURCE_GENERATOR);
        if (first_ready_edge[p] == edge_number) begin
          first_event_index[p] = index;
        end
        offered[p] = 0;
        taken_total++;
        if (edge_number >= window_start && edge_number < window_end) begin
          taken_in_window[p]++;
        end
      end
    end
    if (clear_watch && sampled_ready != '0) begin
      ready_edges_in_clear.push_back(edge_number);
    end

    // verdicts
    // Outputs mean nothing until the power-up reset has acted, so they are judged from then on.
    if (core_reset_release_edge < 0) begin
      vd_valid_sampled = '0;
    end

    // verdict hold
    // vd_data may change once while the core enters reset, so the held value is forgotten until the next verdict.
    for (int p = 0; p < PORTS; p++) begin
      if (core_in_reset && edge_number - 1 <= core_reset_fall_edge + 3) begin
        verdict_known[p] = 0;
      end
      if (vd_valid_sampled[p]) begin
        verdict_known[p] = 1;
        last_verdict[p] = vd_data_sampled[p];
      end else if (verdict_known[p] && vd_data_sampled[p] !== last_verdict[p]) begin
        fail($sformatf("port %0d: vd_data changed from %08h to %08h at %s while vd_valid is low", p, last_verdict[p],
                       vd_data_sampled[p], at(edge_number - 1)));
        last_verdict[p] = vd_data_sampled[p];
      end
    end

    merge_run = vd_valid_sampled[0] ? merge_run + 1 : 0;
    if (merge_run > merge_run_max) begin
      merge_run_max = merge_run;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (!vd_valid_sampled[p]) begin
        continue;
      end
      if (core_reset_fall_edge >= 0 && core_in_reset && edge_number - 1 > core_reset_fall_edge + 2) begin
        fail($sformatf("port %0d: vd_valid driven at %s, more than three cycles into the core reset", p,
                       at(edge_number - 1)));
      end
      index = sb.verdict_seen(p, vd_data_sampled[p], edge_number - 1);
      if (index < 0) begin
        continue;
      end
      verdicts_total++;
      if (vd_data_sampled[p][16]) begin
        accepted_total++;
      end
      if (edge_number - 1 >= window_start && edge_number - 1 < window_end) begin
        verdicts_in_part[p][(edge_number - 1 - window_start) * SHARE_PARTS / (window_end - window_start)]++;
      end
      latency = int'(edge_number - 1 - sb.events[index].taken);
      if (vd_data_sampled[p][20:17] >= 4'd8) begin
        if (latency > latency_max_port_reject) begin
          latency_max_port_reject = latency;
        end
        if (latency_bound_check && latency > 10) begin
          fail($sformatf("%s: port reject after %0d cycles, more than 10", sb.event_text(index), latency));
        end else if (latency > 10) begin
          release_edge = own_release_edge(index);
          if (edge_number - 1 > release_edge + 10) begin
            fail($sformatf("%s: port reject after %0d cycles, %0d after the last held earlier event of its port%s",
                           sb.event_text(index), latency, edge_number - 1 - release_edge,
                           release_edge == sb.events[index].taken ? " (none was held)" : ""));
          end
          rejects_held++;
          if (latency > rejects_held_max) begin
            rejects_held_max = latency;
          end
        end
      end else begin
        if (latency > latency_max_bank) begin
          latency_max_bank = latency;
        end
        if (latency_bound_check && latency > 13) begin
          fail($sformatf("%s: bank verdict after %0d cycles, more than 13", sb.event_text(index), latency));
        end
        if (latency_exact_check && latency != 10) begin
          fail($sformatf("%s: uncontended bank verdict after %0d cycles, not 10", sb.event_text(index), latency));
        end
      end
      if (generated[index]) begin
        stim.learn(sb.events[index]);
      end
    end

    // next offers
    for (int p = 0; p < PORTS; p++) begin
      if (!offered[p]) begin
        fetch_offer(p, edge_number);
      end
    end
  endfunction

  always @(posedge clk_core) begin
    core_edge_step();
    #(drive_ns);
    for (int p = 0; p < PORTS; p++) begin
      ev_valid[p] <= offered[p];
      if (offered[p]) begin
        ev_data[p] <= offer_data[p];
      end
    end
  end

  // AXI MONITOR
  longint cfg_reset_fall;
  longint cfg_reset_release;
  bit cfg_in_reset;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  bit aw_taken;
  bit w_taken;
  bit accepted_kinds[$];
  longint cfg_edges;
  bit trace_axi;

  always @(posedge clk_cfg) begin
    logic aw_handshake;
    logic w_handshake;
    logic ar_handshake;
    logic b_handshake;
    logic r_handshake;
    logic write_waiting;
    logic write_accepted;
    cfg_edges++;
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    b_handshake = s_axi_bvalid && s_axi_bready;
    r_handshake = s_axi_rvalid && s_axi_rready;
    if (!rst_cfg_n && !cfg_in_reset) begin
      cfg_in_reset = 1;
      cfg_reset_fall = cfg_edges;
    end
    if (rst_cfg_n && cfg_in_reset) begin
      cfg_in_reset = 0;
      cfg_reset_release = cfg_edges;
    end
    if ((!rst_cfg_n || cfg_reset_release >= 0 && cfg_edges <= cfg_reset_release + 2) &&
        (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail($sformatf("AXI ready high at %s while the configuration reset is low or not yet left (aw %b w %b ar %b)",
                     at(core_edge), s_axi_awready, s_axi_wready, s_axi_arready));
    end
    if ((cfg_in_reset && cfg_edges >= cfg_reset_fall + 3 || !cfg_in_reset && cfg_reset_release >= 0 &&
         cfg_edges <= cfg_reset_release + 2) && (s_axi_bvalid || s_axi_rvalid)) begin
      fail($sformatf("AXI bvalid %b rvalid %b high at %s while the configuration logic is in reset", s_axi_bvalid,
                     s_axi_rvalid, at(core_edge)));
    end
    if (rst_cfg_n && cfg_edges > cfg_reset_release + 2) begin
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp)) begin
        fail($sformatf("AXI write response changed before its handshake at %s", at(core_edge)));
      end
      if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rdata != last_rdata || s_axi_rresp != last_rresp))
          begin
        fail($sformatf("AXI read response changed before its handshake at %s", at(core_edge)));
      end
      write_waiting = (s_axi_awvalid || aw_taken) && (s_axi_wvalid || w_taken);
      write_accepted = write_waiting && (aw_taken || aw_handshake) && (w_taken || w_handshake);
      if (s_axi_bvalid && !(accepted_kinds.size() > 0 && accepted_kinds[0])) begin
        fail($sformatf("AXI write response at %s without a write waiting for it", at(core_edge)));
      end
      if (s_axi_rvalid && !(accepted_kinds.size() > 0 && !accepted_kinds[0])) begin
        fail($sformatf("AXI read response at %s without a read waiting for it", at(core_edge)));
      end
      if (ar_handshake && write_waiting && !write_accepted) begin
        fail($sformatf("AXI read taken at %s while a complete write was waiting", at(core_edge)));
      end
      if ((aw_handshake || w_handshake || ar_handshake) && accepted_kinds.size() > 0) begin
        fail($sformatf("AXI access taken at %s before the previous response handshake", at(core_edge)));
      end
      if (b_handshake && accepted_kinds.size() > 0 && accepted_kinds[0]) begin
        void'(accepted_kinds.pop_front());
      end
      if (r_handshake && accepted_kinds.size() > 0 && !accepted_kinds[0]) begin
        void'(accepted_kinds.pop_front());
      end
      if (aw_handshake) begin
        aw_taken = 1;
      end
      if (w_handshake) begin
        w_taken = 1;
      end
      if (aw_taken && w_taken) begin
        accepted_kinds.push_back(1);
        aw_taken = 0;
        w_taken = 0;
      end
      if (ar_handshake) begin
        accepted_kinds.push_back(0);
      end
    end else begin
      aw_taken = 0;
      w_taken = 0;
      accepted_kinds.delete();
    end
    if (trace_axi) begin
      $display("AXI %s aw %b%b %04h w %b%b %08h %h b %b%b %b ar %b%b %04h r %b%b %08h %b rst %b", at(core_edge),
               s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb,
               s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid,
               s_axi_rready, s_axi_rdata, s_axi_rresp, rst_cfg_n);
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
  end

  // AXI MASTER
  expect_t axi_expect;

  function automatic longint next_cfg_edge();
    return core_edge % 2 == 0 ? core_edge + 2 : core_edge + 1;
  endfunction

  task automatic axi_write_timed(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, input int b_delay, output logic [1:0] resp,
                                 output bit dropped, output longint finish);
    access_t access;
    int aw_count;
    int w_count;
    int b_count;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_handshake;
    bit w_handshake;
    bit bvalid_seen;
    int guard;
    access.is_write = 1;
    access.address = address;
    access.wdata = data;
    access.strb = strb;
    access.rdata = '0;
    access.resp = '0;
    access.dropped = 0;
    access.expect_mode = axi_expect;
    access.start = next_cfg_edge() - 1;
    access.finish = 0;
    aw_count = aw_delay;
    w_count = w_delay;
    b_count = b_delay;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    dropped = 0;
    resp = 2'bxx;
    if (aw_count == 0) begin
      s_axi_awvalid = 1;
      s_axi_awaddr = address;
    end
    if (w_count == 0) begin
      s_axi_wvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
    end
    s_axi_bready = b_count == 0;
    guard = 0;
    while (!b_done && !dropped) begin
      @(posedge clk_cfg);
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      bvalid_seen = s_axi_bvalid;
      if (!rst_cfg_n) begin
        dropped = 1;
      end else if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        access.finish = core_edge;
        b_done = 1;
      end
      #(drive_ns);
      if (dropped) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        break;
      end
      if (aw_handshake) begin
        aw_done = 1;
        s_axi_awvalid = 0;
      end
      if (w_handshake) begin
        w_done = 1;
        s_axi_wvalid = 0;
      end
      if (!aw_done && !s_axi_awvalid) begin
        aw_count--;
        if (aw_count <= 0) begin
          s_axi_awvalid = 1;
          s_axi_awaddr = address;
        end
      end
      if (!w_done && !s_axi_wvalid) begin
        w_count--;
        if (w_count <= 0) begin
          s_axi_wvalid = 1;
          s_axi_wdata = data;
          s_axi_wstrb = strb;
        end
      end
      if (b_done) begin
        s_axi_bready = 0;
      end else if (!s_axi_bready && bvalid_seen) begin
        b_count--;
        if (b_count <= 0) begin
          s_axi_bready = 1;
        end
      end
      guard++;
      if (guard > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write %04h presented at %s got no response", address, at(access.start + 1)));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        finish_run();
      end
    end
    access.resp = resp;
    access.dropped = dropped;
    if (dropped) begin
      access.finish = core_edge;
    end
    finish = access.finish;
    void'(sb.access_done(access));
  endtask

  task automatic axi_read_timed(input logic [15:0] address, input int r_delay, output logic [31:0] data,
                                output logic [1:0] resp, output bit dropped, output longint start,
                                output longint finish);
    access_t access;
    int r_count;
    bit ar_handshake;
    bit rvalid_seen;
    bit r_done;
    int guard;
    access.is_write = 0;
    access.address = address;
    access.wdata = '0;
    access.strb = 4'hF;
    access.rdata = '0;
    access.resp = '0;
    access.dropped = 0;
    access.expect_mode = axi_expect;
    access.start = next_cfg_edge() - 1;
    access.finish = 0;
    r_count = r_delay;
    r_done = 0;
    dropped = 0;
    data = 'x;
    resp = 2'bxx;
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_rready = r_count == 0;
    guard = 0;
    while (!r_done && !dropped) begin
      @(posedge clk_cfg);
      ar_handshake = s_axi_arvalid && s_axi_arready;
      rvalid_seen = s_axi_rvalid;
      if (!rst_cfg_n) begin
        dropped = 1;
      end else if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        access.finish = core_edge;
        r_done = 1;
      end
      #(drive_ns);
      if (dropped) begin
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        break;
      end
      if (ar_handshake) begin
        s_axi_arvalid = 0;
      end
      if (r_done) begin
        s_axi_rready = 0;
      end else if (!s_axi_rready && rvalid_seen) begin
        r_count--;
        if (r_count <= 0) begin
          s_axi_rready = 1;
        end
      end
      guard++;
      if (guard > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read %04h presented at %s got no response", address, at(access.start + 1)));
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        finish_run();
      end
    end
    access.rdata = data;
    access.resp = resp;
    access.dropped = dropped;
    if (dropped) begin
      access.finish = core_edge;
    end
    start = access.start;
    finish = access.finish;
    void'(sb.access_done(access));
  endtask

  // Every access goes through one server process, so that the bus code exists once.
  axi_request_t axi_request;
  axi_result_t axi_result;
  int axi_issued = 0;
  int axi_served = 0;

  initial begin
    axi_request_t request;
    axi_result_t result;
    forever begin
      wait (axi_issued > axi_served);
      request = axi_request;
      result.write_resp = 2'bxx;
      result.write_dropped = 0;
      result.read_data = 'x;
      result.read_resp = 2'bxx;
      result.read_dropped = 0;
      result.write_finish = 0;
      result.read_start = 0;
      result.read_finish = 0;
      fork
        begin
          if (request.do_write) begin
            axi_write_timed(request.write_address, request.write_data, request.strb, request.aw_delay,
                            request.w_delay, request.b_delay, result.write_resp, result.write_dropped,
                            result.write_finish);
          end
        end
        begin
          if (request.do_read) begin
            if (request.read_delay > 0) begin
              repeat (request.read_delay) @(posedge clk_cfg);
              #(drive_ns);
            end
            axi_read_timed(request.read_address, request.r_delay, result.read_data, result.read_resp,
                           result.read_dropped, result.read_start, result.read_finish);
          end
        end
      join
      axi_result = result;
      axi_served++;
    end
  end

  task automatic axi_do(input axi_request_t request, output axi_result_t result);
    axi_request = request;
    axi_issued++;
    wait (axi_served == axi_issued);
    result = axi_result;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    axi_result_t result;
    axi_do(write_request(address, data), result);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_do(read_request(address), result);
    data = result.read_data;
  endtask

  // WAITS
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(drive_ns);
  endtask

  task automatic cfg_align();
    @(posedge clk_cfg);
    #(drive_ns);
  endtask

  task automatic stop_sources();
    for (int p = 0; p < PORTS; p++) begin
      source_mode[p] = SOURCE_OFF;
    end
  endtask

  // Waits until every offered event is taken and every verdict is back.
  task automatic drain(input int limit_cycles = 1000);
    int cycles;
    bit busy;
    cycles = 0;
    do begin
      core_wait(1);
      cycles++;
      busy = sb.outstanding_count() > 0;
      for (int p = 0; p < PORTS; p++) begin
        if (offered[p] || source_mode[p] == SOURCE_QUEUE && queue_data[p].size() > 0) begin
          busy = 1;
        end
      end
    end while (busy && cycles < limit_cycles);
    if (busy) begin
      fail($sformatf("events still without verdicts %0d cycles into the drain at %s (%0d outstanding)",
                     limit_cycles, at(core_edge), sb.outstanding_count()));
    end
  endtask

  task automatic quiesce();
    stop_sources();
    drain();
  endtask

  // CONFIGURATION HELPERS
  task automatic read_record(input int record);
    logic [31:0] data;
    read_register(record_address(record, 0), data);
    read_register(record_address(record, 1), data);
  endtask

  task automatic set_enable(input bit enable);
    write_register(ADDR_CONTROL, {31'd0, enable});
  endtask

  task automatic position_clear(input bit enable_after);
    logic [31:0] status;
    int polls;
    write_register(ADDR_CONTROL, {29'd0, 1'b1, 1'b0, enable_after});
    polls = 0;
    do begin
      core_wait(16);
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0]) begin
      fail($sformatf("position clear still busy at %s", at(core_edge)));
    end
    sb.clear_finished();
  endtask

  // Maps eight instruments of every port over two underlyings of every bank, writes the
  // limits of four accounts on them, clears the positions and enables checking.
  task automatic standard_setup(input int long_limit, input int short_limit);
    logic [31:0] entry;
    for (int p = 0; p < PORTS; p++) begin
      for (int slot = 0; slot < 8; slot++) begin
        entry = stim.standard_entry(p, slot);
        stim.note_map(p, stim.instrument_id(p, slot), entry);
        write_register(map_address(p, stim.instrument_id(p, slot)), entry);
      end
    end
    stim.fill_record_pool();
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < 4; a++) begin
        for (int side = 0; side < 2; side++) begin
          for (int pair = 0; pair < 2; pair++) begin
            write_register(limit_address(b, side, stim.account_set[a], 30 * pair),
                           side ? {16'(short_limit), 16'(short_limit)} : {16'(long_limit), 16'(long_limit)});
          end
        end
      end
    end
    position_clear(1'b0);
    set_enable(1'b1);
  endtask

  task automatic read_pool_records();
    foreach (stim.record_pool[i]) begin
      read_record(stim.record_pool[i]);
    end
  endtask

  task automatic read_pool_counters();
    logic [31:0] data;
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < 4; a++) begin
        read_register(counter_address(b, stim.account_set[a]), data);
      end
    end
  endtask

  function automatic void start_generators(int profile, int idle, int contracts);
    stim.profile = profile;
    stim.max_contracts = contracts;
    for (int p = 0; p < PORTS; p++) begin
      stim.idle_percent[p] = idle;
      stim.fixed_bank[p] = -1;
      source_mode[p] = SOURCE_GENERATOR;
    end
  endfunction

  // Queues one event on a port, to be offered no earlier than the given edge.
  function automatic void queue_event(int port, logic [63:0] data, longint earliest_edge);
    source_mode[port] = SOURCE_QUEUE;
    queue_data[port].push_back(data);
    queue_edge[port].push_back(earliest_edge);
  endfunction

  // RESULT
  task automatic finish_run();
    if (run_finished) begin
      return;
    end
    run_finished = 1;
    $display("SUMMARY test %s: %0d events taken, %0d verdicts checked (%0d by banks), %0d accepted", test_name,
             taken_total, sb.verdicts_checked, sb.bank_events_checked, accepted_total);
    if (dropped_total > 0) begin
      $display("SUMMARY test %s: %0d events dropped by resets, %0d of them found booked",
               test_name, dropped_total, sb.dropped_applied);
    end
    $display("SUMMARY test %s: %0d accesses, %0d record words and %0d counter reads checked", test_name,
             sb.accesses_checked, sb.record_reads_checked, sb.counter_reads_checked);
    $display("FIGURE cycles %0d", core_edge);
    if (sb.errors == 0 && sb.outstanding_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      if (sb.outstanding_count() > 0) begin
        $display("ERROR: %0d events without verdicts at the end", sb.outstanding_count());
      end
      $display("BENCH FAIL (%0d errors)", sb.errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (settings_ready);
    #(period_ns * real'(run_limit_cycles));
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, run_limit_cycles));
    finish_run();
  end

  // STEP LISTS
  typedef struct {
    bit accepted;
    logic [3:0] reason;
    string label;
    longint edge_number;
  } expectation_t;

  longint step_base_edge;
  int group_first;
  expectation_t expectations[PORTS][$];
  int directed_count;

  function automatic void check_expectations();
    int seen[PORTS];
    event_t entry;
    expectation_t expected;
    for (int p = 0; p < PORTS; p++) begin
      seen[p] = 0;
    end
    for (int i = group_first; i < sb.events.size(); i++) begin
      entry = sb.events[i];
      if (seen[entry.port] < expectations[entry.port].size()) begin
        expected = expectations[entry.port][seen[entry.port]];
        directed_count++;
        if (entry.taken != expected.edge_number && expected.edge_number > step_base_edge) begin
          fail($sformatf("%s: %s taken later than offered (%s), so its spacing was not tested", expected.label,
                         sb.event_text(i), at(expected.edge_number)));
        end
        if (!entry.has_verdict) begin
          fail($sformatf("%s: %s has no verdict", expected.label, sb.event_text(i)));
        end else if (entry.verdict[16] != expected.accepted || entry.verdict[20:17] != expected.reason) begin
          fail($sformatf("%s: %s got %s, expected %s reason %0d", expected.label, sb.event_text(i),
                         verdict_text(entry.verdict), expected.accepted ? "accepted" : "rejected", expected.reason));
        end
      end
      seen[entry.port]++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (seen[p] < expectations[p].size()) begin
        fail($sformatf("%s: port %0d took %0d events, %0d were queued", expectations[p][0].label, p, seen[p],
                       expectations[p].size()));
      end
      expectations[p].delete();
    end
  endfunction

  function automatic void check_accept_count(int expected, string label);
    int count;
    count = 0;
    for (int i = group_first; i < sb.events.size(); i++) begin
      if (sb.events[i].has_verdict && sb.events[i].verdict[16]) begin
        count++;
      end
    end
    if (count != expected) begin
      fail($sformatf("%s: %0d events accepted, expected %0d", label, count, expected));
    end
  endfunction

  function automatic void check_step_result(step_t action, axi_result_t result);
    if (!action.check) begin
      return;
    end
    if (action.request.do_write && result.write_resp != action.resp) begin
      fail($sformatf("%s: write %04h data %08h strb %b got response %b, expected %b", action.label,
                     action.request.write_address, action.request.write_data, action.request.strb, result.write_resp,
                     action.resp));
    end
    if (action.request.do_read &&
        (result.read_resp != action.resp || (result.read_data & action.mask) != (action.value & action.mask))) begin
      fail($sformatf("%s: read %04h got %08h response %b, expected %08h response %b", action.label,
                     action.request.read_address, result.read_data, result.read_resp, action.value, action.resp));
    end
  endfunction

  function automatic void begin_group(longint offset);
    step_base_edge = core_edge + offset;
    group_first = sb.events.size();
    for (int p = 0; p < PORTS; p++) begin
      expectations[p].delete();
    end
  endfunction

  function automatic void queue_step(step_t action);
    expectation_t expected;
    queue_event(action.port, action.data, step_base_edge + action.offset);
    if (action.check) begin
      expected.accepted = action.accepted;
      expected.reason = action.reason;
      expected.label = action.label;
      expected.edge_number = step_base_edge + action.offset;
      expectations[action.port].push_back(expected);
    end
  endfunction

  // Runs the stimulus's step list.
  task automatic run_steps();
    step_t action;
    axi_result_t result;
    while (stim.steps.size() > 0) begin
      action = stim.steps.pop_front();
      case (action.kind)
        STEP_BASE: begin_group(action.offset);
        STEP_QUEUE: queue_step(action);
        STEP_DRAIN: begin
          drain();
          check_expectations();
        end
        STEP_WAIT: core_wait(action.count);
        STEP_AXI: begin
          axi_do(action.request, result);
          check_step_result(action, result);
        end
        STEP_ACCEPT_COUNT: check_accept_count(action.count, action.label);
        default: sb.settle();
      endcase
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint window_cycles;
    real rate;
    real random_rate;
    longint count;
    standard_setup(10, 10);
    stim.rotate_banks = 1;
    start_generators(PROFILE_STEADY, 0, 40);
    window_start = core_edge + 300;
    window_cycles = 2500;
    window_end = window_start + window_cycles;
    core_wait(int'(window_end - core_edge) + 1);
    rate = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      rate += real'(taken_in_window[p]);
      taken_in_window[p] = 0;
    end
    rate = rate / real'(window_cycles);

    // the same traffic with each event's bank drawn at random
    stim.rotate_banks = 0;
    window_start = core_edge + 100;
    window_end = window_start + 1000;
    core_wait(int'(window_end - core_edge) + 1);
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      count += taken_in_window[p];
    end
    random_rate = real'(count) / 1000.0;
    quiesce();
    read_pool_counters();
    for (int i = 0; i < stim.record_pool.size(); i += 4) begin
      read_record(stim.record_pool[i]);
    end
    sb.settle();
    $display("FIGURE events_per_cycle %0.3f", rate);
    $display("FIGURE random_bank_events_per_cycle %0.3f", random_rate);
    $display("FIGURE workload_accepted_share %0.3f", real'(accepted_total) / real'(verdicts_total));
    if (rate < 3.96) begin
      fail($sformatf("sustained workload gives %0.3f events per cycle, less than 3.96", rate));
    end
  endtask

  // LATENCY
  task automatic test_latency();
    standard_setup(65535, 65535);
    latency_exact_check = 1;
    latency_bound_check = 1;
    stim.build_latency();
    run_steps();
    $display("FIGURE latency_cycles %0d", latency_max_bank);
    $display("FIGURE port_reject_latency_cycles %0d", latency_max_port_reject);
    if (latency_max_bank > 13) begin
      fail($sformatf("uncontended latency %0d cycles, more than 13", latency_max_bank));
    end
  endtask

  // ONE VENUE PER BANK
  task automatic measure_banked(input int ports[$], input int banks[$], input int cycles, output real rate);
    longint count;
    stim.forget_orders();
    stim.profile = PROFILE_STEADY;
    stim.max_contracts = 40;
    foreach (ports[i]) begin
      taken_in_window[ports[i]] = 0;
      stim.fixed_bank[ports[i]] = banks[i];
      stim.idle_percent[ports[i]] = 0;
      source_mode[ports[i]] = SOURCE_GENERATOR;
    end
    window_start = core_edge + 100;
    window_end = window_start + cycles;
    core_wait(int'(window_end - core_edge) + 1);
    quiesce();
    count = 0;
    foreach (ports[i]) begin
      count += taken_in_window[ports[i]];
    end
    rate = real'(count) / real'(cycles);
    $display("one venue per bank: ports %p on banks %p took %0d events in %0d cycles", ports, banks, count, cycles);
    if (count != cycles * ports.size()) begin
      fail($sformatf("ports %p each streaming to banks %p took %0.3f events per cycle, expected %0d", ports, banks,
                     rate, ports.size()));
    end
  endtask

  // ROUND ROBIN SHARE
  // Streams the given venues into one bank and counts each venue's verdicts over the window
  // and over each fifth of it. The order in which a bank checks the events of different
  // venues is not seen at the ports, because their verdicts may come back in any order, so the
  // bound of seven events of other venues between two of a venue's own is not checked here.
  task automatic measure_share(input int ports[$], input int bank, input int cycles);
    longint share;
    longint part_share;
    longint count;
    string counts;
    int port;
    stim.forget_orders();
    stim.profile = PROFILE_STEADY;
    stim.max_contracts = 40;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < SHARE_PARTS; k++) begin
        verdicts_in_part[p][k] = 0;
      end
    end
    foreach (ports[i]) begin
      stim.fixed_bank[ports[i]] = bank;
      stim.idle_percent[ports[i]] = 0;
      source_mode[ports[i]] = SOURCE_GENERATOR;
    end
    window_start = core_edge + 100;
    window_end = window_start + cycles;
    core_wait(int'(window_end - core_edge) + 1);
    quiesce();
    share = cycles / ports.size();
    part_share = share / SHARE_PARTS;
    counts = "";
    foreach (ports[i]) begin
      port = ports[i];
      count = 0;
      for (int k = 0; k < SHARE_PARTS; k++) begin
        count += verdicts_in_part[port][k];
        if (verdicts_in_part[port][k] < part_share - 2 || verdicts_in_part[port][k] > part_share + 2) begin
          fail($sformatf("ports %p into bank %0d: port %0d got %0d verdicts in cycles %0d to %0d, expected %0d",
                         ports, bank, port, verdicts_in_part[port][k], k * cycles / SHARE_PARTS,
                         (k + 1) * cycles / SHARE_PARTS, part_share));
        end
      end
      if (count < share - 2 || count > share + 2) begin
        fail($sformatf("ports %p into bank %0d: port %0d got %0d verdicts in %0d cycles, expected %0d",
                       ports, bank, port, count, cycles, share));
      end
      counts = {counts, $sformatf(" %0d:%0d", port, count)};
    end
    $display("round robin on bank %0d over %0d cycles, verdicts of each port:%s", bank, cycles, counts);
  endtask

  // PORT REJECTS BESIDE A FLOODED BANK
  // Every other venue streams into the bank. This venue offers port rejects alone, then among
  // its own events for a quiet bank, then among its own events for the flooded bank. Checking
  // is disabled for a while at the end, so that every venue gets disabled rejects while the
  // bank works off its backlog.
  task automatic flood_rejects(input int bank, input int venue);
    logic [63:0] data;
    logic [31:0] entry;
    int instrument;
    int guard;
    entry = make_map(1'b0, 7'(bank * LOCALS + 5), 12'd1);
    stim.note_map(venue, FLOOD_UNMAPPED, entry);
    write_register(map_address(venue, FLOOD_UNMAPPED), entry);
    entry = make_map(1'b1, 7'(bank * LOCALS + stim.local_set[0]), 12'd4095);
    stim.note_map(venue, FLOOD_OVERSIZE, entry);
    write_register(map_address(venue, FLOOD_OVERSIZE), entry);
    stim.forget_orders();
    stim.profile = PROFILE_STEADY;
    stim.max_contracts = 40;
    for (int p = 0; p < PORTS; p++) begin
      if (p != venue) begin
        stim.fixed_bank[p] = bank;
        stim.idle_percent[p] = 0;
        source_mode[p] = SOURCE_GENERATOR;
      end
    end
    core_wait(80);

    // port rejects alone
    for (int k = 0; k < 16; k++) begin
      queue_event(venue, flood_reject(bank, venue, k), core_edge + 6 * k);
    end
    core_wait(110);

    // port rejects among own events
    instrument = stim.first_instrument(venue, (bank + 1) % BANKS);
    for (int k = 0; k < 16; k++) begin
      queue_event(venue, make_event(16'h0, 16'(1 + k), 8'(instrument), 4'(stim.account_set[k % 4]), 1'(k % 2), OP_NEW),
                  core_edge);
      queue_event(venue, flood_reject(bank, venue, k), core_edge);
    end
    core_wait(60);
    for (int k = 0; k < 16; k++) begin
      for (int j = 0; j < 3; j++) begin
        instrument = stim.instruments_of_bank[venue * BANKS + bank][j % 2];
        data = make_event(16'h0, 16'(1 + k), 8'(instrument), 4'(stim.account_set[j]), 1'(k % 2), OP_NEW);
        queue_event(venue, data, core_edge);
      end
      queue_event(venue, flood_reject(bank, venue, k), core_edge);
    end
    core_wait(200);

    // disabled rejects
    set_enable(1'b0);
    core_wait(30);
    set_enable(1'b1);
    guard = 0;
    while ((queue_data[venue].size() > 0 || offered[venue]) && guard < 100) begin
      core_wait(10);
      guard++;
    end
    if (guard == 100) begin
      fail($sformatf("port %0d still offering events beside the flooded bank %0d at %s", venue, bank, at(core_edge)));
    end
    quiesce();
  endtask

  function automatic logic [63:0] flood_reject(int bank, int venue, int k);
    logic [63:0] data;
    logic [3:0] account;
    logic [7:0] instrument;
    account = 4'(stim.account_set[(k / 4) % 4]);
    instrument = 8'(stim.first_instrument(venue, bank));
    case (k % 4)
      0: data = make_event(16'h0, 16'd3, instrument, account, 1'b0, OP_RESERVED);
      1: begin
        data = make_event(16'h0, 16'd3, instrument, account, 1'b1, OP_NEW);
        data[47 + k] = 1'b1;
      end
      2: data = make_event(16'h0, 16'd3, 8'(FLOOD_UNMAPPED), account, 1'b0, OP_CANCEL);
      default: data = make_event(16'h0, 16'd300, 8'(FLOOD_OVERSIZE), account, 1'b1, OP_NEW);
    endcase
    return data;
  endfunction

  // MERGE UNDER PRESSURE
  // Every venue streams into all four banks in turn, so that each bank serves eight venues
  // and venue 0's events pile up in every bank. The other venues send fewer events and stop
  // first. Venue 0's backlog then drains at one event per cycle in each bank, faster than its
  // merge passes the verdicts on, which fills its response FIFOs and the banks' output queues.
  // Port rejects among venue 0's events keep its reject source busy as well.
  task automatic merge_pressure();
    logic [63:0] data;
    int length;
    int bank;
    int guard;
    bit busy;
    stim.forget_orders();
    merge_run = 0;
    merge_run_max = 0;
    for (int round = 0; round < 3; round++) begin
      length = 16 + 8 * round;
      for (int p = 1; p < PORTS; p++) begin
        for (int k = 0; k < length; k++) begin
          bank = (k + p) % BANKS;
          data = make_event(16'h0, 16'(1 + k % 5), 8'(stim.first_instrument(p, bank)), 4'(stim.account_set[k % 4]),
                            1'(k % 2), OP_NEW);
          queue_event(p, data, core_edge);
        end
      end
      for (int k = 0; k < 2 * length + 8; k++) begin
        bank = k % BANKS;
        if (k % 5 == 4) begin
          data = flood_reject(0, 0, k % 16);
        end else begin
          data = make_event(16'h0, 16'(1 + k % 7), 8'(stim.first_instrument(0, bank)),
                            4'(stim.account_set[(k / 4) % 4]), 1'(k % 2), OP_NEW);
        end
        queue_event(0, data, core_edge);
      end
      guard = 0;
      do begin
        core_wait(10);
        guard++;
        busy = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (offered[p] || queue_data[p].size() > 0) begin
            busy = 1;
          end
        end
      end while (busy && guard < 100);
      drain();
    end
    stop_sources();
    $display("merge under pressure: port 0 gave verdicts in up to %0d cycles in a row", merge_run_max);
    if (merge_run_max < 8) begin
      fail($sformatf("bench: port 0 gave verdicts in at most %0d cycles in a row, so its merge was never crowded",
                     merge_run_max));
    end
  endtask

  task automatic test_banked();
    real rate[4];
    int ports[4][$];
    int banks[4][$];
    standard_setup(65535, 65535);
    latency_bound_check = 1;
    ports[0] = '{0};
    banks[0] = '{0};
    ports[1] = '{7};
    banks[1] = '{3};
    ports[2] = '{0, 1, 2, 3};
    banks[2] = '{0, 1, 2, 3};
    ports[3] = '{4, 5, 6, 7};
    banks[3] = '{3, 2, 1, 0};
    for (int i = 0; i < 4; i++) begin
      measure_banked(ports[i], banks[i], i < 2 ? 400 : 600, rate[i]);
    end
    read_pool_counters();
    sb.settle();
    $display("FIGURE single_venue_events_per_cycle %0.3f", rate[0] < rate[1] ? rate[0] : rate[1]);
    $display("FIGURE banked_events_per_cycle %0.3f", rate[2] < rate[3] ? rate[2] : rate[3]);
    $display("FIGURE banked_latency_max_cycles %0d", latency_max_bank);

    // several venues on one bank
    // Queues build up behind a shared bank, so the 13-cycle bound, which holds without
    // contention, is off from here on.
    latency_bound_check = 0;
    for (int b = 0; b < BANKS; b++) begin
      measure_share('{0, 1, 2, 3, 4, 5, 6, 7}, b, 480);
    end
    measure_share('{1, 4, 6}, 1, 480);
    measure_share('{0, 5, 7}, 2, 480);
    measure_share('{2, 3, 6}, 3, 480);
    measure_share('{0, 4, 7}, 0, 480);
    flood_rejects(0, 0);
    flood_rejects(2, 5);
    merge_pressure();
    $display("port rejects behind earlier events of their venue: %0d over 10 cycles, at most %0d", rejects_held,
             rejects_held_max);
    read_pool_counters();
    sb.settle();
  endtask

  // CHECKS
  task automatic test_checks();
    latency_bound_check = 1;
    latency_exact_check = 1;
    standard_setup(100, 100);
    stim.build_checks();
    run_steps();
    stim.build_counter_isolation();
    run_steps();
    counter_carry();
    $display("checks: %0d directed verdicts compared", directed_count);
  endtask

  // REJECT COUNTER CARRY
  // Counters can only be cleared, never preset, so a high bit is reached by rejects alone, at
  // one a cycle in each bank. Venue b + 4 streams new orders into bank b on the counter
  // instrument, whose limits the counter isolation left at zero, and one account of each bank
  // goes past 2^14. Each bank serves one venue, so every verdict still takes exactly 10 cycles.
  task automatic counter_carry();
    int account[BANKS] = '{9, 6, 12, 3};
    logic [31:0] data;
    for (int b = 0; b < BANKS; b++) begin
      write_register(counter_address(b, account[b]), 32'h0);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < CARRY_REJECTS; k++) begin
        queue_event(b + 4, make_event(16'h0, 16'(1 + k % 3), 8'(COUNTER_INSTRUMENT), 4'(account[b]), 1'(k % 2), OP_NEW),
                    core_edge);
      end
    end
    drain(CARRY_REJECTS + 1000);
    for (int b = 0; b < BANKS; b++) begin
      read_register(counter_address(b, account[b]), data);
      if (data != 32'(CARRY_REJECTS)) begin
        fail($sformatf("reject counter of bank %0d account %0d reads %0d after %0d rejects", b, account[b], data,
                       CARRY_REJECTS));
      end
    end
    sb.settle();
    $display("counter carry: %0d rejects counted in one account of each bank", CARRY_REJECTS);
  endtask

  // REJECT COUNTER RANGE
  // The same streams as the carry run, but 2^18 - 1 rejects long, so that bits 17 to 0 of one
  // counter in every bank read as ones. One more reject must carry into bit 18 alone, and a
  // clear must then zero the counter from there.
  task automatic test_counter_range();
    int account[BANKS] = '{6, 3, 9, 12};
    logic [31:0] entry;
    latency_bound_check = 1;
    latency_exact_check = 1;
    for (int b = 0; b < BANKS; b++) begin
      entry = make_map(1'b1, 7'(b * LOCALS + COUNTER_LOCAL), 12'd1);
      stim.note_map(b + BANKS, COUNTER_INSTRUMENT, entry);
      write_register(map_address(b + BANKS, COUNTER_INSTRUMENT), entry);
      write_register(limit_address(b, 0, account[b], COUNTER_LOCAL), 32'h0);
      write_register(limit_address(b, 1, account[b], COUNTER_LOCAL), 32'h0);
    end
    position_clear(1'b1);
    for (int b = 0; b < BANKS; b++) begin
      write_register(counter_address(b, account[b]), 32'h0);
    end

    // Settling here leaves each record with one venue's events alone, which the scoreboard
    // checks in their own order. With the setup's accesses among them it would search.
    sb.settle();
    counter_stream(account, RANGE_REJECTS - 1, 32'h0003_FFFF);
    counter_stream(account, 1, 32'h0004_0000);
    for (int b = 0; b < BANKS; b++) begin
      write_register(counter_address(b, account[b]), 32'h0);
    end
    counter_stream(account, 3, 32'h0000_0003);
    $display("counter range: %0d rejects counted in one account of each bank before the clear", RANGE_REJECTS);
  endtask

  // Streams the given number of rejects into each bank, then reads every counter once the
  // verdicts are back, when no reject is in flight and the count is exact.
  task automatic counter_stream(input int account[BANKS], input int rejects, input logic [31:0] expected);
    logic [31:0] data;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < rejects; k++) begin
        queue_event(b + BANKS, make_event(16'h0, 16'(1 + k % 3), 8'(COUNTER_INSTRUMENT), 4'(account[b]), 1'(k % 2),
                                          OP_NEW), core_edge);
      end
    end
    drain(rejects + 1000);
    for (int b = 0; b < BANKS; b++) begin
      read_register(counter_address(b, account[b]), data);
      if (data != expected) begin
        fail($sformatf("reject counter of bank %0d account %0d reads %08h, expected %08h", b, account[b], data,
                       expected));
      end
    end
    sb.settle();
  endtask

  // FORWARDING
  task automatic test_forwarding();
    standard_setup(65535, 65535);
    stim.build_forwarding();
    run_steps();
    $display("forwarding: %0d directed verdicts compared", directed_count);
  endtask

  // CONFIGURATION RACES
  task automatic test_config_race();
    int first;
    longint first_take;
    longint last_take;
    int count;
    standard_setup(65535, 65535);
    stim.build_config_race();
    run_steps();

    // full ingress queue
    // Port 0's burst must have been held back, else its queue never filled.
    first = sb.events.size();
    stim.build_full_ingress();
    run_steps();
    count = 0;
    first_take = 0;
    last_take = 0;
    for (int i = first; i < sb.events.size(); i++) begin
      if (sb.events[i].port == 0) begin
        if (count == 0) begin
          first_take = sb.events[i].taken;
        end
        last_take = sb.events[i].taken;
        count++;
      end
    end
    $display("full ingress queue: port 0 took its %0d events over %0d cycles", count, last_take - first_take + 1);
    if (count != 24 || last_take - first_take < 2 * count) begin
      fail($sformatf("bench: port 0 took %0d events over %0d cycles, so its ingress queue did not fill", count,
                     last_take - first_take + 1));
    end
    slot_share();
  endtask

  // ISSUE SLOTS OF CONFIGURATION ACCESSES
  // Venues b and b + 4 keep bank b busy in every cycle with new orders and their cancels.
  // Limit and record accesses to one bank then run back to back, and each of them takes exactly
  // one issue slot of that bank, so the bank's events fall short of one a cycle by the number of
  // accesses and the other banks lose none. Three cycles are allowed for the ends of the
  // stretch. Record word 0 is staged beforehand, so that every access in the stretch is one
  // that takes a slot.
  task automatic slot_share();
    logic [31:0] data;
    logic [63:0] order;
    longint taken[BANKS];
    longint start_edge;
    longint cycles;
    longint allowed;
    int record;
    int first;
    for (int b = 0; b < BANKS; b++) begin
      write_register(record_address(record_index(b, 2, 20), 0), 32'h0000_0000);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 500; k++) begin
        order = make_event(16'h0, 16'(1 + k % 5), 8'(stim.first_instrument(p, p % BANKS)),
                           4'(stim.account_set[(k / 2) % 4]), 1'(k % 2), OP_NEW);
        queue_event(p, order, core_edge);
        order[46:45] = OP_CANCEL;
        queue_event(p, order, core_edge);
      end
    end
    core_wait(100);
    for (int b = 0; b < BANKS; b++) begin
      record = record_index(b, 2, 20);
      first = sb.events.size();
      start_edge = core_edge;
      for (int k = 0; k < SLOT_ACCESSES; k++) begin
        case (k % 5)
          0: read_register(limit_address(b, (k / 5) % 2, 2, 20), data);
          1: read_register(record_address(record, 0), data);
          2: write_register(record_address(record, 1), 32'(k * 256));
          3: write_register(limit_address(b, (k / 5) % 2, 2, 20), {16'(100 + k), 16'(200 + k)});
          default: read_register(record_address(record, 1), data);
        endcase
      end
      cycles = core_edge - start_edge;
      for (int other = 0; other < BANKS; other++) begin
        taken[other] = 0;
      end
      for (int i = first; i < sb.events.size(); i++) begin
        if (sb.events[i].taken >= start_edge && sb.events[i].taken < core_edge) begin
          taken[sb.events[i].port % BANKS]++;
        end
      end
      $display("issue slots: %0d accesses to bank %0d over %0d cycles, events taken by banks 0 to 3: %0d %0d %0d %0d",
               SLOT_ACCESSES, b, cycles, taken[0], taken[1], taken[2], taken[3]);
      for (int other = 0; other < BANKS; other++) begin
        allowed = cycles - 3 - (other == b ? SLOT_ACCESSES : 0);
        if (taken[other] < allowed) begin
          fail($sformatf("bank %0d took %0d events in %0d cycles of %0d accesses to bank %0d, expected at least %0d",
                         other, taken[other], cycles, SLOT_ACCESSES, b, allowed));
        end
      end
    end
    stop_sources();
    for (int p = 0; p < PORTS; p++) begin
      queue_data[p].delete();
      queue_edge[p].delete();
    end
    drain();
    read_record(record_index(0, 2, 20));
    sb.settle();
  endtask

  // AXI
  task automatic test_axi();
    standard_setup(60, 60);
    stim.rotate_banks = 1;
    start_generators(PROFILE_STEADY, 40, 30);
    stim.build_axi();
    run_steps();
    quiesce();
    read_pool_records();
    sb.settle();
  endtask

  // CORE RESET
  // Resets the core in mid-traffic and returns with checking enabled again.
  task automatic core_reset_pass(input real fall_phase, input bit access_at_fall);
    logic [31:0] data;
    axi_result_t result;
    longint fall_edge;
    longint release_edge;
    stim.rotate_banks = 1;
    start_generators(PROFILE_STEADY, 0, 40);

    // staging registers loaded before the reset
    for (int b = 0; b < BANKS; b++) begin
      write_register(record_address(record_index(b, 3, 6), 0), 32'hA5C3_0F00 | 32'(b + 1));
    end
    core_wait(200);
    if (access_at_fall) begin
      axi_expect = EXPECT_CORE_RESET_MAYBE;
      axi_request = write_request(limit_address(3, 0, 2, 4), 32'h0055_00AA);
      axi_issued++;
    end
    #(period_ns * (fall_phase - 0.25));
    rst_core_n = 0;
    if (access_at_fall) begin
      wait (axi_served == axi_issued);
    end
    core_wait(10);
    axi_expect = EXPECT_CORE_RESET;
    read_register(limit_address(0, 0, 0, 0), data);
    read_register(ADDR_CONTROL, data);
    core_wait(40 - int'(core_edge - core_reset_fall_edge));
    axi_expect = EXPECT_NORMAL;
    #(period_ns * 0.3);
    rst_core_n = 1;
    fall_edge = core_reset_fall_edge;
    release_edge = core_edge + 1;
    sb.core_reset(fall_edge, release_edge);
    stim.forget_orders();

    // first access allowed after the reset
    #(period_ns * 4.0);
    read_register(ADDR_CONTROL, data);
    if (data != 32'h0) begin
      fail($sformatf("control reads %08h after the core reset", data));
    end
    write_register(limit_address(3, 1, 2, 4), 32'h0066_0077);
    read_register(limit_address(3, 1, 2, 4), data);
    read_pool_counters();
    core_wait(60);
    for (int p = 0; p < PORTS; p++) begin
      if (first_event_index[p] < 0) begin
        fail($sformatf("port %0d: no event taken in the first ready cycle after the core reset", p));
      end
    end
    quiesce();
    read_pool_records();
    read_record(record_index(3, 2, 4));
    read_register(limit_address(3, 0, 2, 4), data);

    // staging registers zeroed by the reset
    for (int b = 0; b < BANKS; b++) begin
      write_register(record_address(record_index(b, 3, 6), 1), 32'h0000_1234 + 32'(b));
      read_register(record_address(record_index(b, 3, 6), 0), data);
      if (data != 32'h0) begin
        fail($sformatf("bank %0d: record word 0 reads %08h after a word 1 write following the core reset", b, data));
      end
      read_register(record_address(record_index(b, 3, 6), 1), data);
      if (data != 32'h0000_1234 + 32'(b)) begin
        fail($sformatf("bank %0d: record word 1 reads %08h after its write following the core reset", b, data));
      end
    end
    sb.settle();
    set_enable(1'b1);
  endtask

  // BOOKING AT A CORE RESET
  // One new buy per reset on a record of its own, with rst_core_n falling one cycle later
  // after the take each time. With the two to three edges of the synchronizer, the logic
  // enters reset at every edge from 5 to 11 after the take. The open buy spans both record
  // words, so a partial booking shows.
  task automatic core_reset_sweep();
    logic [31:0] entry;
    logic [31:0] low_word;
    logic [31:0] high_word;
    longint open_buy;
    longint taken_edge;
    longint scaled;
    int instrument;
    int record;
    int first;
    string seen;
    instrument = stim.free_instrument(0, 120);
    for (int u = 10; u < 18; u += 2) begin
      write_register(limit_address(2, 0, 3, u), 32'hFFFF_FFFF);
      write_register(limit_address(2, 1, 3, u), 32'hFFFF_FFFF);
    end
    scaled = 46501 * 13;
    for (int fall = 3; fall <= 10; fall++) begin
      record = record_index(2, 3, 7 + fall);
      entry = make_map(1'b1, 7'(2 * LOCALS + 7 + fall), 12'd13);
      stim.note_map(0, instrument, entry);
      write_register(map_address(0, instrument), entry);
      first = sb.events.size();
      queue_event(0, make_event(16'h0, 16'd46501, 8'(instrument), 4'd3, 1'b0, OP_NEW), core_edge);
      while (sb.events.size() == first) begin
        core_wait(1);
      end
      source_mode[0] = SOURCE_OFF;
      taken_edge = sb.events[first].taken;

      // rst_core_n falls half a cycle before edge taken + fall
      core_wait(int'(taken_edge + fall - 1 - core_edge));
      #(period_ns * 0.25);
      rst_core_n = 0;
      core_wait(12);
      #(period_ns * 0.3);
      rst_core_n = 1;
      sb.core_reset(core_reset_fall_edge, core_edge + 1);
      core_wait(8);

      // record read back
      read_register(record_address(record, 0), low_word);
      read_register(record_address(record, 1), high_word);
      open_buy = longint'({high_word[7:0], low_word[31:20]});
      seen = sb.events[first].has_verdict ? verdict_text(sb.events[first].verdict) : "no verdict";
      $display("core reset %0d cycles after the take: open buy %0d, %s", fall, open_buy, seen);
      if (high_word[31:8] != '0 || low_word[19:0] != '0 || open_buy != 0 && open_buy != scaled) begin
        fail($sformatf("core reset %0d cycles after a new buy of %0d: record reads %08h_%08h, partly booked", fall,
                       scaled, high_word, low_word));
      end
      if (sb.events[first].has_verdict && sb.events[first].verdict[16] && open_buy != scaled) begin
        fail($sformatf("core reset %0d cycles after a new buy of %0d: accepted, but open buy reads %0d", fall, scaled,
                       open_buy));
      end
      if (sb.events[first].has_verdict && !sb.events[first].verdict[16] && open_buy != 0) begin
        fail($sformatf("core reset %0d cycles after a new buy of %0d: rejected, but open buy reads %0d", fall, scaled,
                       open_buy));
      end
      set_enable(1'b1);
    end
    sb.settle();
  endtask

  task automatic test_core_reset();
    standard_setup(60, 60);
    core_reset_pass(0.37, 0);
    core_reset_pass(0.81, 1);
    stim.rotate_banks = 1;
    start_generators(PROFILE_STEADY, 0, 40);
    core_wait(150);
    quiesce();
    read_pool_records();
    sb.settle();
    core_reset_sweep();
  endtask

  // CONFIGURATION RESET
  task automatic test_cfg_reset();
    logic [15:0] first_word;
    logic [15:0] second_word;
    logic [31:0] data;
    axi_request_t request;
    axi_result_t result;
    standard_setup(60, 60);
    stim.rotate_banks = 1;
    start_generators(PROFILE_STEADY, 0, 40);
    core_wait(100);
    for (int i = 0; i < 9; i++) begin
      first_word = limit_address(i % BANKS, i % 2, 3, 2 * i);
      second_word = i % 2 ? limit_address(i % BANKS, i % 2, 4, 2 * i) : first_word;
      cfg_align();
      fork
        write_register(first_word, 32'h1111_0000 + 32'(i));
        begin
          #(period_ns * (real'(i) + 0.5));
          rst_cfg_n = 0;
        end
      join
      core_wait(1 + 2 * (i % 3));
      #(period_ns * 0.4);
      rst_cfg_n = 1;
      request = write_request(second_word, 32'h2222_0000 + 32'(i));
      request.do_read = 1;
      request.read_address = second_word;
      axi_do(request, result);
      if (result.write_resp != RESP_OKAY || result.read_resp != RESP_OKAY || result.read_data != 32'h2222_0000 + 32'(i))
          begin
        fail($sformatf("after configuration reset %0d: write %b, read %08h %b, expected 2222%04h", i,
                       result.write_resp, result.read_data, result.read_resp, i));
      end
      read_register(first_word, data);
      read_register(ADDR_CONTROL, data);
      core_wait(10);
    end
    quiesce();
    read_pool_records();
    sb.settle();
  endtask

  // POSITION CLEAR
  task automatic test_clear();
    logic [31:0] data;
    axi_result_t result;
    longint command_edge;
    longint last_busy_start;
    longint idle_finish;
    bit second_sent;
    int polls;
    standard_setup(60, 60);
    stim.rotate_banks = 1;
    start_generators(PROFILE_STEADY, 0, 40);
    core_wait(150);
    clear_watch = 1;
    axi_do(write_request(ADDR_CONTROL, 32'h5), result);
    command_edge = result.write_finish;
    stop_sources();
    stim.forget_orders();

    // accesses during the clear
    axi_expect = EXPECT_CLEARING;
    read_register(ADDR_STATUS, data);
    if (data != 32'h1) begin
      fail($sformatf("status reads %08h right after the clear command", data));
    end
    read_register(map_address(2, stim.instrument_id(2, 1)), data);
    write_register(map_address(2, stim.instrument_id(2, 1)), 32'h0);
    read_register(limit_address(1, 0, 5, 0), data);
    write_register(limit_address(1, 0, 5, 0), 32'h0);
    read_register(counter_address(1, 5), data);
    write_register(counter_address(1, 5), 32'h0);
    read_register(ADDR_CONTROL, data);
    read_register(record_address(stim.record_pool[5], 1), data);
    write_register(record_address(stim.record_pool[5], 0), 32'h1);
    axi_expect = EXPECT_CLEARING_MAYBE;
    last_busy_start = -1;
    second_sent = 0;
    polls = 0;
    do begin
      if (!second_sent && core_edge > command_edge + 100) begin
        write_register(ADDR_CONTROL, 32'h5);
        second_sent = 1;
      end
      axi_do(read_request(ADDR_STATUS), result);
      if (result.read_data[0]) begin
        last_busy_start = result.read_start;
      end
      polls++;
      core_wait(4);
    end while (result.read_data[0] && polls < 200);
    idle_finish = result.read_finish;
    axi_expect = EXPECT_NORMAL;
    sb.clear_finished();
    clear_watch = 0;
    $display("FIGURE clear_busy_cycles %0d", idle_finish - command_edge);
    if (idle_finish - command_edge < 128) begin
      fail($sformatf("position clear busy for fewer than 128 cycles (%s to %s)", at(command_edge), at(idle_finish)));
    end
    if (result.read_start > command_edge + 230) begin
      fail($sformatf("position clear still busy at %s; the second command at %s may have restarted it",
                     at(result.read_start), at(command_edge + 100)));
    end
    foreach (ready_edges_in_clear[i]) begin
      if (ready_edges_in_clear[i] > command_edge && ready_edges_in_clear[i] <= last_busy_start + 1) begin
        fail($sformatf("ev_ready high at %s during the position clear", at(ready_edges_in_clear[i])));
        break;
      end
    end

    // records are zero, then traffic books on them again
    drain();
    read_register(map_address(2, stim.instrument_id(2, 1)), data);
    read_register(limit_address(1, 0, 5, 0), data);
    read_pool_records();
    start_generators(PROFILE_STEADY, 0, 40);
    core_wait(100);
    quiesce();
    read_pool_records();
    read_pool_counters();
    sb.settle();
    clear_behind_stream();
  endtask

  // CLEAR BEHIND ONE STREAM
  // One venue streams into bank 1 alone, so the bank has no queue and its last events are
  // still in flight when the command arrives. A record read of that bank is presented with the
  // command and served after it, so it must end with SLVERR.
  task automatic clear_behind_stream();
    axi_request_t request;
    axi_result_t result;
    logic [31:0] status;
    int polls;
    stim.forget_orders();
    stim.profile = PROFILE_STEADY;
    stim.fixed_bank[3] = 1;
    stim.idle_percent[3] = 0;
    source_mode[3] = SOURCE_GENERATOR;
    core_wait(40);
    request = write_request(ADDR_CONTROL, 32'h5);
    request.do_read = 1;
    request.read_address = record_address(record_index(1, stim.account_set[1], stim.local_set[0]), 1);
    axi_expect = EXPECT_CLEARING_MAYBE;
    axi_do(request, result);
    axi_expect = EXPECT_NORMAL;
    stop_sources();
    if (result.write_resp != RESP_OKAY || result.read_resp != RESP_SLVERR) begin
      fail($sformatf("clear command with a record read presented together: write %b, read %b, expected 00 and 10",
                     result.write_resp, result.read_resp));
    end
    polls = 0;
    do begin
      core_wait(16);
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 40);
    if (status[0]) begin
      fail($sformatf("position clear behind one stream still busy at %s", at(core_edge)));
    end
    sb.clear_finished();
    drain();
    foreach (stim.record_pool[i]) begin
      if (record_bank(stim.record_pool[i]) == 1) begin
        read_record(stim.record_pool[i]);
      end
    end
    sb.settle();
  endtask

  // RANDOM MIX
  task automatic test_random();
    int operation;
    int record;
    int port;
    int slot;
    int instrument;
    int bank;
    logic [31:0] entry;
    logic [31:0] data;
    longint stop_edge;
    axi_request_t request;
    axi_result_t result;
    standard_setup(20, 20);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 2; k++) begin
        instrument = stim.free_instrument(p, 150 + 11 * p + k);
        entry = make_map(1'b0, 7'(stim.random_below(128)), 12'(stim.random_below(4096)));
        stim.note_map(p, instrument, entry);
        write_register(map_address(p, instrument), entry);
        stim.unmapped_instruments[p].push_back(instrument);
        instrument = stim.free_instrument(p, 180 + 7 * p + k);
        entry = make_map(1'b1, 7'(32 * k + stim.local_set[p % 4]), 12'd4095);
        stim.note_map(p, instrument, entry);
        write_register(map_address(p, instrument), entry);
        stim.oversize_instruments[p].push_back(instrument);
      end
    end
    foreach (stim.record_pool[i]) begin
      if (stim.chance(30)) begin
        record = stim.record_pool[i];
        write_register(limit_address(record_bank(record), stim.random_below(2), record_account(record),
                                     record_local(record)), {16'(stim.random_below(60)), 16'(stim.random_below(60))});
      end
    end
    stim.rotate_banks = 0;
    start_generators(PROFILE_MIXED, 0, 40);
    for (int p = 0; p < PORTS; p++) begin
      stim.idle_percent[p] = stim.random_below(50);
    end
    stop_edge = core_edge + 2500;
    while (core_edge < stop_edge) begin
      operation = stim.random_below(100);
      record = stim.record_pool[stim.random_below(stim.record_pool.size())];
      request = read_request(record_address(record, stim.random_below(2)));
      if (operation < 20) begin
        request = write_request(limit_address(record_bank(record), stim.random_below(2), record_account(record),
                                              record_local(record)),
                                stim.chance(10) ? 32'hFFFF_0000 :
                                                  {16'(stim.random_below(60)), 16'(stim.random_below(60))});
      end else if (operation < 30) begin
        request = read_request(limit_address(record_bank(record), stim.random_below(2), record_account(record),
                                             record_local(record)));
      end else if (operation < 40) begin
        request = read_request(counter_address(record_bank(record), record_account(record)));
      end else if (operation < 45) begin
        request = write_request(counter_address(record_bank(record), record_account(record)), '0);
      end else if (operation < 52) begin
        request = write_request(record_address(record, 0), {12'(stim.random_below(200)), 20'(stim.random_below(200))});
        axi_do(request, result);
        request = write_request(record_address(record, 1), {24'(stim.random_below(2000) - 1000), 8'h0});
      end else if (operation < 62) begin
        port = stim.random_below(PORTS);
        slot = stim.random_below(8);
        instrument = stim.instrument_id(port, slot);
        bank = (stim.underlying(port, instrument) / LOCALS + 1 + stim.random_below(3)) % BANKS;
        entry = make_map(stim.chance(85), 7'(bank * LOCALS + stim.underlying(port, instrument) % LOCALS),
                         12'(stim.multiplier(port, instrument)));
        request = write_request(map_address(port, instrument), entry);
        stim.note_map(port, instrument, entry);
      end else if (operation < 65) begin
        axi_do(write_request(ADDR_CONTROL, 32'h0), result);
        core_wait(5 + stim.random_below(20));
        request = write_request(ADDR_CONTROL, 32'h1);
      end else if (operation < 70) begin
        request = read_request(ADDR_STATUS);
      end
      axi_do(request, result);
      core_wait(stim.random_below(12));
    end
    quiesce();
    read_pool_records();
    read_pool_counters();
    sb.settle();
  endtask

  // POWER-UP
  task automatic power_up();
    rst_core_n = 0;
    rst_cfg_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ev_valid = '0;
    ev_data = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    core_wait(10);
    #(period_ns * 0.3);
    rst_core_n = 1;
    rst_cfg_n = 1;
    core_wait(12);
    cfg_align();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    drive_ns = period_ns / 4.0;
    trace_axi = $test$plusargs("trace_axi");
    case (test_name)
      "checks": run_limit_cycles = CHECKS_WATCHDOG_CYCLES;
      "counter_range": run_limit_cycles = RANGE_WATCHDOG_CYCLES;
      default: run_limit_cycles = WATCHDOG_CYCLES;
    endcase
    sb = new(period_ns);
    stim = new(seed, test_name);
    run_finished = 0;
    taken_total = 0;
    dropped_total = 0;
    accepted_total = 0;
    verdicts_total = 0;
    window_start = -1;
    window_end = -1;
    latency_max_bank = 0;
    latency_max_port_reject = 0;
    latency_exact_check = 0;
    latency_bound_check = 0;
    rejects_held = 0;
    rejects_held_max = 0;
    core_reset_fall_edge = -1;
    core_reset_release_edge = -1;
    core_in_reset = 0;
    clear_watch = 0;
    merge_run = 0;
    merge_run_max = 0;
    cfg_reset_fall = -1;
    cfg_reset_release = -1;
    cfg_in_reset = 0;
    cfg_edges = -1;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = '0;
    last_rvalid = 0;
    last_rready = 0;
    last_rdata = '0;
    last_rresp = '0;
    aw_taken = 0;
    w_taken = 0;
    axi_expect = EXPECT_NORMAL;
    directed_count = 0;
    step_base_edge = 0;
    group_first = 0;
    for (int p = 0; p < PORTS; p++) begin
      source_mode[p] = SOURCE_OFF;
      offered[p] = 0;
      offer_data[p] = '0;
      next_tag[p] = 16'(p * 8191 + seed * 977);
      taken_in_window[p] = 0;
      verdict_known[p] = 0;
      last_verdict[p] = '0;
      waiting_first_ready[p] = 0;
      first_ready_edge[p] = -1;
      first_event_index[p] = -1;
    end
    settings_ready = 1;
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "banked": test_banked();
      "checks": test_checks();
      "counter_range": test_counter_range();
      "forwarding": test_forwarding();
      "config_race": test_config_race();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "clear": test_clear();
      "axi": test_axi();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
