// Verdict output queue, response credits and the bank verdict register.
module apc_bank_verdict
  import apc_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      scan_en,

  input  logic                      verdict_valid,
  input  logic [RESPONSE_WIDTH-1:0] verdict_data,
  output logic [$clog2(DEPTH+1)-1:0] queue_count,

  output logic                      rs_valid,
  output logic [RESPONSE_WIDTH-1:0] rs_data,
  input  logic [PORTS-1:0]          rs_credit
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [1:0] CREDITS = 2'(RESPONSE_CREDITS);

  logic [RESPONSE_WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0]          entry_load;
  logic [DEPTH-1:0]          entry_clock;
  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [POINTER_WIDTH-1:0]  write_pointer;

  logic [PORTS-1:0][1:0]     credit_count;
  logic [PORTS-1:0]          credit_ready;

  logic                      head_valid;
  logic [RESPONSE_WIDTH-1:0] candidate;
  logic                      candidate_valid;
  logic [2:0]                candidate_port;
  logic                      send;
  logic                      push;
  logic                      pop;
  logic                      data_clock;

  // CANDIDATE
  // A verdict passes the queue only while the queue is empty, which keeps each port's order
  assign head_valid = (queue_count != '0);
  assign candidate = head_valid ? entry[read_pointer] : verdict_data;
  assign candidate_valid = head_valid || verdict_valid;
  assign candidate_port = candidate[25:23];

  // CREDITS
  // A credit is spent in the cycle in which it returns
  for (genvar port = 0; port < PORTS; port++) begin : g_credit
    assign credit_ready[port] = (credit_count[port] != 2'd0) || rs_credit[port];

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        credit_count[port] <= CREDITS;
      end else if (rs_credit[port] && !(send && (candidate_port == 3'(port)))) begin
        credit_count[port] <= credit_count[port] + 2'd1;
      end else if (!rs_credit[port] && send && (candidate_port == 3'(port))) begin
        credit_count[port] <= credit_count[port] - 2'd1;
      end
    end
  end

  assign send = candidate_valid && credit_ready[candidate_port];
  assign pop = send && head_valid;
  assign push = verdict_valid && !(send && !head_valid);

  // QUEUE ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [RESPONSE_WIDTH-1:0] stored;

    assign entry_load[index] = push && (write_pointer == POINTER_WIDTH'(index));

    apc_clock_gate u_entry_gate (
      .clk      (clk_core),
      .enable   (entry_load[index]),
      .scan_en  (scan_en),
      .gated_clk(entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      stored <= verdict_data;
    end

    assign entry[index] = stored;
  end

  // POINTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // BANK VERDICT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= send;
    end
  end

  apc_clock_gate u_data_gate (
    .clk      (clk_core),
    .enable   (send),
    .scan_en  (scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    rs_data <= candidate;
  end

endmodule
