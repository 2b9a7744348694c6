// Core end of the control and status crossings to the APB registers.
module eag_link_core (
  input         clk,
  input         reset_n,
  input         apb_reset_n,          // the APB side's synchronized reset
  input         control_request,
  input  [2:0]  control_word,         // {CLEAR_FLAGS, CLEAR_BANKS, BIST_INVERT}
  output        control_acknowledge,
  output        control_refused,
  output        status_request,
  output [39:0] status_word,          // {PASS_COUNT, BIST_MASK, STATUS[18:3]}
  input         status_acknowledge,
  output        bist_invert,
  output        command_valid,        // one cycle per command
  output        command_clear_banks,
  output        command_clear_flags,
  input         command_done,         // in or after the command_valid cycle
  input         command_refused,      // with command_done
  input  [15:0] status_flags,         // STATUS[18:3]
  input  [7:0]  bist_mask,
  input  [15:0] pass_count
);

  reg        invert_reg;
  reg [1:0]  end_guard;
  reg        acknowledge_reg;
  reg        valid_reg;
  reg [1:0]  command_reg;
  reg        command_wait;
  reg        refused_reg;
  reg        request_reg;
  reg [39:0] status_reg;

  // CROSSING INPUTS
  wire apb_reset_seen_n;
  wire control_request_sync;
  wire status_acknowledge_sync;

  eag_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   ({apb_reset_n, control_request, status_acknowledge}),
    .q   ({apb_reset_seen_n, control_request_sync, status_acknowledge_sync})
  );

  // CROSSING RESET
  // The core end restarts with the APB end and then waits two more cycles, so that nothing the APB end
  // sent before its reset is still in the synchronizers.
  wire end_reset_n = reset_n & apb_reset_seen_n;
  wire end_active = end_guard[1];

  always @(posedge clk) begin
    if (!end_reset_n)
      end_guard <= 2'b00;
    else
      end_guard <= {end_guard[0], 1'b1};
  end

  // CONTROL RECEIVER
  // A word with a command is acknowledged only when the command is done, with its outcome held beside.
  wire word_arrived = end_active & (control_request_sync != acknowledge_reg) & ~command_wait;
  wire word_command = (control_word[2:1] != 2'b00);

  always @(posedge clk) begin
    if (!reset_n)
      invert_reg <= 1'b0;
    else if (word_arrived)
      invert_reg <= control_word[0];
  end

  always @(posedge clk) begin
    if (!end_active) begin
      acknowledge_reg <= 1'b0;
      valid_reg <= 1'b0;
      command_wait <= 1'b0;
    end else begin
      valid_reg <= word_arrived & word_command;
      if (word_arrived & word_command)
        command_wait <= 1'b1;
      else if (command_wait & command_done)
        command_wait <= 1'b0;
      if (word_arrived & ~word_command)
        acknowledge_reg <= control_request_sync;
      else if (command_wait & command_done)
        acknowledge_reg <= ~acknowledge_reg;
    end
  end

  always @(posedge clk) begin
    if (word_arrived)
      command_reg <= control_word[2:1];
  end

  // The outcome is held data of the acknowledge, so no reset touches it: a core reset while the APB end is
  // still taking the acknowledge would otherwise change CLEAR_REFUSED.
  always @(posedge clk) begin
    if (command_wait & command_done)
      refused_reg <= command_refused;
  end

  assign control_acknowledge = acknowledge_reg;
  assign control_refused = refused_reg;
  assign bist_invert = invert_reg;
  assign command_valid = valid_reg;
  assign command_clear_banks = command_reg[0];
  assign command_clear_flags = command_reg[1];

  // STATUS SENDER
  // The status is sent again as soon as the previous word is acknowledged.
  wire status_send = end_active & (request_reg == status_acknowledge_sync);

  always @(posedge clk) begin
    if (!end_active)
      request_reg <= 1'b0;
    else if (status_send)
      request_reg <= ~request_reg;
  end

  always @(posedge clk) begin
    if (status_send)
      status_reg <= {pass_count, bist_mask, status_flags};
  end

  assign status_request = request_reg;
  assign status_word = status_reg;

endmodule
