// Ingress of one port: boundary register, request queue and credit return.
module apc_bank_ingress
  import apc_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     scan_en,

  input  logic                     request_valid,
  input  logic [REQUEST_WIDTH-1:0] request_data,

  output logic                     head_valid,
  output logic [REQUEST_WIDTH-1:0] head_data,
  input  logic                     pop,             // head issued

  output logic                     credit_return
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(QUEUE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(QUEUE_DEPTH);

  logic                     boundary_valid;
  logic [REQUEST_WIDTH-1:0] boundary_data;
  logic                     boundary_clock;

  logic [REQUEST_WIDTH-1:0] entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   entry_load;
  logic [QUEUE_DEPTH-1:0]   entry_clock;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   count;

  logic queue_empty;
  logic pop_queue;
  logic pop_boundary;
  logic push;

  // HEAD
  assign queue_empty = (count == '0);
  assign head_valid = !queue_empty || boundary_valid;
  assign head_data = queue_empty ? boundary_data : entry[read_pointer];

  // MOVES
  assign pop_queue = pop && !queue_empty;
  assign pop_boundary = pop && queue_empty;
  assign push = boundary_valid && !pop_boundary && ((count != FULL) || pop_queue);

  // BOUNDARY REGISTER
  // The credit count keeps a request from arriving while the boundary entry still waits for room
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= request_valid || (boundary_valid && !pop_boundary && !push);
    end
  end

  apc_clock_gate u_boundary_gate (
    .clk      (clk_core),
    .enable   (request_valid),
    .scan_en  (scan_en),
    .gated_clk(boundary_clock)
  );

  always_ff @(posedge boundary_clock) begin
    boundary_data <= request_data;
  end

  // QUEUE ENTRIES
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic [REQUEST_WIDTH-1:0] stored;

    assign entry_load[index] = push && (write_pointer == POINTER_WIDTH'(index));

    apc_clock_gate u_entry_gate (
      .clk      (clk_core),
      .enable   (entry_load[index]),
      .scan_en  (scan_en),
      .gated_clk(entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      stored <= boundary_data;
    end

    assign entry[index] = stored;
  end

  // POINTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop_queue) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (push && !pop_queue) begin
        count <= count + 1'b1;
      end else if (pop_queue && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule
