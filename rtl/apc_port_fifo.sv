// Three-entry response FIFO of one bank at one venue port.
module apc_port_fifo #(
  parameter int WIDTH = 23
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head
);

  logic [2:0]            write_slot;   // one-hot
  logic [2:0]            read_slot;    // one-hot
  logic [1:0]            count;
  logic [2:0]            entry_clock;
  logic [2:0][WIDTH-1:0] entry;

  // ENTRIES
  for (genvar i = 0; i < 3; i++) begin : g_entry
    apc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry[i] <= push_data;
    end
  end

  // POINTERS
  // Credits bound the occupancy at three, so a push never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 3'b001;
      read_slot <= 3'b001;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (pop) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // HEAD
  assign nonempty = count != 2'd0;
  assign head = ({WIDTH{read_slot[0]}} & entry[0])
              | ({WIDTH{read_slot[1]}} & entry[1])
              | ({WIDTH{read_slot[2]}} & entry[2]);

endmodule
