// Config slave of the bank: limits, reject counters and position records.
module apc_bank_config
  import apc_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 scan_en,

  // CONFIG BUS
  input  logic                                 cf_req,
  input  logic                                 cf_write,
  input  logic [BANK_CONFIG_ADDRESS_WIDTH-1:0] cf_addr,
  input  logic [31:0]                          cf_wdata,
  output logic                                 cf_ack,
  output logic [31:0]                          cf_rdata,

  // ISSUE SLOT
  output logic                                 slot_request,
  input  logic                                 slot_taken,
  output logic                                 command_limit,
  output logic                                 command_write,
  output logic                                 command_side,       // 1 short limit
  output logic [3:0]                           command_account,
  output logic [4:0]                           command_underlying,
  output logic [31:0]                          command_data,
  output logic [31:0]                          staging,            // record bits [31:0] of the next word-1 write

  // COMPLETION
  input  logic                                 limit_done,         // limit access leaves the issue register
  input  logic [31:0]                          long_word,
  input  logic [31:0]                          short_word,
  input  logic                                 position_done,      // record access leaves the result register
  input  logic [63:0]                          position_record,

  // REJECT COUNTERS
  output logic                                 counter_clear,
  input  logic [31:0]                          counter_value
);

  logic        command_valid;
  logic        command_issued;
  logic        command_position;
  logic        command_counter;
  logic        command_direct;      // served without an issue slot
  logic        command_word;
  logic        command_clock;

  logic        capture;
  logic        capture_position;
  logic        capture_counter;
  logic        direct_done;
  logic        done;
  logic        read_done;
  logic        rdata_clock;
  logic        staging_load;
  logic        staging_clock;

  // CAPTURE
  // The request is still high in the cycle of the acknowledge, so that cycle starts nothing
  assign capture = cf_req && !command_valid && !cf_ack;
  assign capture_position = cf_addr[11];
  assign capture_counter = !cf_addr[11] && cf_addr[10];

  apc_clock_gate u_command_gate (
    .clk      (clk_core),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_position <= capture_position;
    command_counter <= capture_counter;
    command_write <= cf_write;
    command_side <= cf_addr[8];
    command_word <= cf_addr[0];
    command_direct <= capture_counter || (capture_position && cf_write && !cf_addr[0]);
    command_data <= cf_wdata;
    if (capture_position) begin
      command_account <= cf_addr[9:6];
    end else if (capture_counter) begin
      command_account <= cf_addr[3:0];
    end else begin
      command_account <= cf_addr[7:4];
    end
    command_underlying <= capture_position ? cf_addr[5:1] : {cf_addr[3:0], 1'b0};
  end

  assign command_limit = !command_position && !command_counter;

  // PROGRESS
  assign slot_request = command_valid && !command_direct && !command_issued;
  assign direct_done = command_valid && command_direct;
  assign done = direct_done || limit_done || position_done;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      command_valid <= 1'b0;
      command_issued <= 1'b0;
      cf_ack <= 1'b0;
    end else begin
      if (capture) begin
        command_valid <= 1'b1;
      end else if (done) begin
        command_valid <= 1'b0;
      end
      if (slot_taken) begin
        command_issued <= 1'b1;
      end else if (done) begin
        command_issued <= 1'b0;
      end
      cf_ack <= done;
    end
  end

  // READ DATA
  assign read_done = done && !command_write;

  apc_clock_gate u_rdata_gate (
    .clk      (clk_core),
    .enable   (read_done),
    .scan_en  (scan_en),
    .gated_clk(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (command_position) begin
      cf_rdata <= command_word ? position_record[63:32] : position_record[31:0];
    end else if (command_counter) begin
      cf_rdata <= counter_value;
    end else begin
      cf_rdata <= command_side ? short_word : long_word;
    end
  end

  // REJECT COUNTER CLEAR
  assign counter_clear = direct_done && command_counter && command_write;

  // POSITION STAGING
  assign staging_load = direct_done && command_position;

  apc_clock_gate u_staging_gate (
    .clk      (clk_core),
    .enable   (staging_load || !rst_core_n),
    .scan_en  (scan_en),
    .gated_clk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (!rst_core_n) begin
      staging <= '0;
    end else begin
      staging <= command_data;
    end
  end

endmodule
