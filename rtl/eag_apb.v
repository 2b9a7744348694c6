// APB3 register slave with the pclk end of the control and status crossings.
module eag_apb #(
  parameter LANES = 8
) (
  input         pclk,
  input         preset_n,
  input         port_reset_n,     // released reset of the pready gating alone
  input         psel,
  input         penable,
  input         pwrite,
  input  [11:0] paddr,
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,
  input         core_reset_n,         // the core's synchronized reset
  output        control_request,
  output [2:0]  control_word,         // {CLEAR_FLAGS, CLEAR_BANKS, BIST_INVERT}
  input         control_acknowledge,
  input         control_refused,      // held by the core with control_acknowledge
  input         status_request,
  input  [39:0] status_word,          // {PASS_COUNT, BIST_MASK, STATUS[18:3]}
  output        status_acknowledge
);

  localparam [9:0] CONFIG = 10'd0;
  localparam [9:0] CONTROL = 10'd1;
  localparam [9:0] COMMAND = 10'd2;
  localparam [9:0] STATUS = 10'd3;
  localparam [9:0] BIST_MASK = 10'd4;
  localparam [9:0] PASS_COUNT = 10'd5;

  reg        ready_reg;
  reg [31:0] read_reg;
  reg        error_reg;
  reg        bist_invert;
  reg        command_busy;
  reg        clear_refused;
  reg [1:0]  end_guard;
  reg        control_pending;
  reg [1:0]  command_pending;
  reg        request_reg;
  reg [2:0]  word_reg;
  reg        acknowledge_reg;
  reg        core_answered;
  reg [32:0] status_reg;           // {PASS_COUNT, BIST_MASK, STATUS[18:16], STATUS[8:3]}

  // CROSSING INPUTS
  wire core_reset_seen_n;
  wire control_acknowledge_sync;
  wire status_request_sync;

  eag_sync #(.WIDTH(3)) u_sync (
    .clk (pclk),
    .d   ({core_reset_n, control_acknowledge, status_request}),
    .q   ({core_reset_seen_n, control_acknowledge_sync, status_request_sync})
  );

  // CROSSING RESET
  // The APB end restarts with the core end and then waits two more cycles, so that nothing the core end
  // sent before its reset is still in the synchronizers.
  wire end_reset_n = preset_n & core_reset_seen_n;
  wire end_active = end_guard[1];

  always @(posedge pclk) begin
    if (!end_reset_n)
      end_guard <= 2'b00;
    else
      end_guard <= {end_guard[0], 1'b1};
  end

  wire core_reset = ~core_reset_seen_n | ~core_answered;

  // A command lost in a core reset stops counting as busy at once, although the flag clears a little later
  wire busy = command_busy & ~core_reset;

  // ADDRESS DECODE
  wire [9:0] index = paddr[11:2];
  wire       mapped = (index <= PASS_COUNT);
  wire       writable = (index == CONTROL) | (index == COMMAND);
  wire       access_end = psel & penable & ready_reg;
  wire       write_strobe = access_end & pwrite & ~error_reg;

  wire [15:0] core_flags = core_reset ? 16'd0 : {status_reg[8:6], 7'd0, status_reg[5:0]};
  wire [7:0]  core_mask = core_reset ? 8'd0 : status_reg[16:9];
  wire [15:0] core_passes = core_reset ? 16'd0 : status_reg[32:17];
  wire [7:0]  lanes = LANES;

  reg [31:0] read_value;

  always @(*) begin
    case (index)
      CONFIG: read_value = {16'd256, 4'd0, 4'd4, lanes};
      CONTROL: read_value = {31'd0, bist_invert};
      STATUS: read_value = {13'd0, core_flags, clear_refused, busy, core_reset};
      BIST_MASK: read_value = {24'd0, core_mask};
      PASS_COUNT: read_value = {16'd0, core_passes};
      default: read_value = 32'd0;
    endcase
  end

  wire write_error = ~mapped | ~writable | ((index == COMMAND) & busy);

  // ACCESS
  // Read data and the error are taken at the end of the setup phase, so the access phase
  // drives them from registers and completes without wait states.
  always @(posedge pclk) begin
    if (!preset_n) begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
    end else if (psel & ~access_end) begin
      ready_reg <= 1'b1;
      error_reg <= pwrite ? write_error : ~mapped;
    end else begin
      ready_reg <= 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (psel & ~access_end)
      read_reg <= pwrite ? 32'd0 : read_value;
  end

  assign pready = ready_reg & port_reset_n;
  assign prdata = read_reg;
  assign pslverr = error_reg;

  // CONTROL
  always @(posedge pclk) begin
    if (!preset_n)
      bist_invert <= 1'b0;
    else if (write_strobe & (index == CONTROL))
      bist_invert <= pwdata[0];
  end

  // COMMAND
  // A command written while the core is in reset or has not answered yet is dropped without error.
  wire command_write = write_strobe & (index == COMMAND) & ~core_reset & (pwdata[1:0] != 2'b00);
  wire send = end_active & (request_reg == control_acknowledge_sync) & (control_pending | (command_pending != 2'b00));
  // A core reset forces the acknowledge back to its reset level; that change must not end a transfer, so the
  // end stops taking acknowledges as soon as it sees the reset.
  wire transfer_end = end_active & end_reset_n & (control_acknowledge_sync != acknowledge_reg);

  always @(posedge pclk) begin
    if (!end_active) begin
      command_busy <= 1'b0;
      command_pending <= 2'b00;
    end else begin
      if (command_write) begin
        command_busy <= 1'b1;
        command_pending <= pwdata[1:0];
      end else if (send) begin
        command_pending <= 2'b00;
      end
      if (transfer_end & (word_reg[2:1] != 2'b00))
        command_busy <= 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (!preset_n)
      clear_refused <= 1'b0;
    else if (transfer_end & word_reg[1])
      clear_refused <= control_refused;
  end

  // CONTROL SENDER
  always @(posedge pclk) begin
    if (!end_active) begin
      control_pending <= 1'b1;
      request_reg <= 1'b0;
      acknowledge_reg <= 1'b0;
      word_reg <= 3'd0;
    end else begin
      if (write_strobe & (index == CONTROL))
        control_pending <= 1'b1;
      else if (send)
        control_pending <= 1'b0;
      if (send) begin
        request_reg <= ~request_reg;
        word_reg <= {command_pending, bist_invert};
      end
      acknowledge_reg <= control_acknowledge_sync;
    end
  end

  assign control_request = request_reg;
  assign control_word = word_reg;

  // STATUS RECEIVER
  reg status_taken;

  always @(posedge pclk) begin
    if (!end_active) begin
      status_taken <= 1'b0;
      core_answered <= 1'b0;
    end else if (status_request_sync != status_taken) begin
      status_taken <= status_request_sync;
      core_answered <= 1'b1;
    end
  end

  // STATUS bits 9 to 15 are not defined, so they are not kept
  always @(posedge pclk) begin
    if (end_active & (status_request_sync != status_taken))
      status_reg <= {status_word[39:16], status_word[15:13], status_word[5:0]};
  end

  assign status_acknowledge = status_taken;

endmodule
