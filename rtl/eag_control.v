// Pass state, bank ownership, memory test sequencing, commands, sticky flags and the status word.
module eag_control (
  input         clk,
  input         reset_n,
  input         take,
  input         take_last,
  input         buffer_empty,
  input         pipeline_empty,
  input         clear_done,
  input         last_taken,
  input         lane_overflow,
  input         lane_invalid,
  input         bist_enable_sync,
  input         command_valid,
  input         command_clear_banks,
  input         command_clear_flags,
  output reg    command_done,
  output reg    command_refused,
  input         bist_finished,
  input         bist_done,
  input         bist_fail,
  input  [7:0]  bist_mask,
  output        bist_start,
  output        bist_stop,
  output        accept_next,
  output        issue_enable,
  output        drain_start,
  output        clear_start,
  output [15:0] status,
  output [7:0]  status_mask,
  output [15:0] status_pass_count
);

  // BANK OWNER
  localparam [2:0] STATE_CLEAR = 3'd0;
  localparam [2:0] STATE_RUN = 3'd1;
  localparam [2:0] STATE_DRAIN = 3'd2;
  localparam [2:0] STATE_BIST_WAIT = 3'd3;
  localparam [2:0] STATE_BIST_RUN = 3'd4;

  reg [2:0] state;
  reg [2:0] state_next;
  reg       pass_open;
  reg       pass_ending;
  reg       bist_pending;
  reg       abandoned;
  reg       bist_stopping;
  reg       overflow;
  reg       invalid;
  reg [15:0] pass_count;

  // IDLE AND EMPTY
  wire idle;
  wire empty;
  wire clear_accepted;

  // A pass that has taken any beat is open or ending, so no beat is in flight when both are low
  assign idle = (state == STATE_RUN) & ~pass_open & ~pass_ending & ~bist_pending & ~bist_enable_sync;
  assign empty = buffer_empty & pipeline_empty;
  assign clear_accepted = command_valid & command_clear_banks & idle;

  // TRANSITIONS
  // Each transition is decoded on its own, so that egress_ready, which arrives late at the east edge, reaches
  // only the state register and neither the start signals nor the ready register at the west edge.
  wire run_to_bist;
  wire run_to_clear;
  wire run_to_drain;
  wire wait_to_drain;
  wire wait_to_test;
  wire wait_to_clear;
  wire test_to_clear;
  wire clear_end;
  wire drain_end;
  wire bist_next;

  assign bist_next = bist_pending | bist_enable_sync;
  assign run_to_bist = (state == STATE_RUN) & bist_enable_sync;
  assign run_to_clear = (state == STATE_RUN) & clear_accepted;
  assign run_to_drain = (state == STATE_RUN) & ~bist_enable_sync & pass_ending & empty;
  assign wait_to_drain = (state == STATE_BIST_WAIT) & empty & pass_ending;
  assign wait_to_test = (state == STATE_BIST_WAIT) & empty & ~pass_ending & bist_enable_sync;
  assign wait_to_clear = (state == STATE_BIST_WAIT) & empty & ~pass_ending & ~bist_enable_sync;
  assign test_to_clear = (state == STATE_BIST_RUN) & bist_stop & bist_finished;
  assign clear_end = (state == STATE_CLEAR) & clear_done;
  assign drain_end = (state == STATE_DRAIN) & last_taken;

  // NEXT OWNER
  always @(*) begin
    state_next = state;
    if (run_to_bist | ((clear_end | drain_end) & bist_next))
      state_next = STATE_BIST_WAIT;
    else if (run_to_clear | wait_to_clear | test_to_clear)
      state_next = STATE_CLEAR;
    else if (run_to_drain | wait_to_drain)
      state_next = STATE_DRAIN;
    else if (wait_to_test)
      state_next = STATE_BIST_RUN;
    else if (clear_end | drain_end)
      state_next = STATE_RUN;
    else if (state > STATE_BIST_RUN)
      state_next = STATE_CLEAR;
  end

  assign drain_start = run_to_drain | wait_to_drain;
  assign clear_start = run_to_clear | wait_to_clear | test_to_clear;

  // Issue goes on while a memory test waits, so that every beat already taken is applied
  assign issue_enable = (state == STATE_RUN) | (state == STATE_BIST_WAIT);

  // Beats are let in only from the cycle after the block returns to RUN
  assign accept_next = (state == STATE_RUN) & ~bist_enable_sync & ~clear_accepted & ~pass_ending;

  // MEMORY TEST HANDSHAKE
  assign bist_start = state == STATE_BIST_RUN;
  // Once bist_enable falls the test is stopped for good, even if the level comes back before it ends
  assign bist_stop = (state == STATE_BIST_RUN) & (bist_stopping | ~bist_enable_sync);

  // OWNER AND PASS REGISTERS
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_CLEAR;
      pass_open <= 1'b0;
      pass_ending <= 1'b0;
      bist_pending <= 1'b0;
      abandoned <= 1'b0;
      bist_stopping <= 1'b0;
    end else begin
      state <= state_next;

      // A pass still open when the memory test waits is abandoned, and its sums are cleared afterwards
      if (state == STATE_BIST_WAIT && pass_open)
        pass_open <= 1'b0;
      else if (take_last)
        pass_open <= 1'b0;
      else if (take)
        pass_open <= 1'b1;

      if (take_last)
        pass_ending <= 1'b1;
      else if (drain_start)
        pass_ending <= 1'b0;

      if (bist_enable_sync)
        bist_pending <= 1'b1;
      else if (clear_start)
        bist_pending <= 1'b0;

      if (state == STATE_BIST_WAIT && pass_open)
        abandoned <= 1'b1;
      else if (command_valid && command_clear_flags)
        abandoned <= 1'b0;

      bist_stopping <= bist_stop & ~test_to_clear;
    end
  end

  // COMMANDS
  always @(posedge clk) begin
    if (!reset_n) begin
      command_done <= 1'b0;
      command_refused <= 1'b0;
    end else begin
      command_done <= command_valid;
      if (command_valid)
        command_refused <= command_clear_banks & ~idle;
    end
  end

  // STICKY FLAGS
  always @(posedge clk) begin
    if (!reset_n) begin
      overflow <= 1'b0;
      invalid <= 1'b0;
    end else begin
      overflow <= lane_overflow | (overflow & ~(command_valid & command_clear_flags));
      invalid <= lane_invalid | (invalid & ~(command_valid & command_clear_flags));
    end
  end

  // PASS COUNT
  always @(posedge clk) begin
    if (!reset_n)
      pass_count <= 16'd0;
    else if (last_taken)
      pass_count <= pass_count + 16'd1;
  end

  // STATUS WORD
  // Bits 0 to 15 are STATUS bits 3 to 18; the unused positions read 0.
  assign status = {abandoned, invalid, overflow, 7'd0, bist_fail, bist_done, state == STATE_BIST_RUN,
                   state == STATE_CLEAR, state == STATE_DRAIN, pass_open};
  assign status_mask = bist_mask;
  assign status_pass_count = pass_count;

endmodule
