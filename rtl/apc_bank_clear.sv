// Position clear: drain the bank, then write zero to every record address.
module apc_bank_clear (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       cf_clear,
  input  logic       drained,          // no event or access queued or in the pipeline
  output logic       cf_busy,
  output logic       sweeping,
  output logic [6:0] sweep_address
);

  logic sweep_end;

  assign sweep_end = sweeping && (sweep_address == 7'd127);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cf_busy <= 1'b0;
      sweeping <= 1'b0;
      sweep_address <= '0;
    end else begin
      if (cf_clear && !cf_busy) begin
        cf_busy <= 1'b1;
      end else if (sweep_end) begin
        cf_busy <= 1'b0;
      end

      if (cf_busy && !sweeping && drained) begin
        sweeping <= 1'b1;
      end else if (sweep_end) begin
        sweeping <= 1'b0;
      end

      if (sweeping) begin
        sweep_address <= sweep_address + 1'b1;
      end
    end
  end

endmodule
