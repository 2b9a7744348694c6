`timescale 1ns/1ps

module eag_tb;
  import eag_tb_pkg::*;

  // TIMING
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real CLK_PHASE_NS = 0.37;
  localparam real CLK_DRIVE_NS = 0.1;
  localparam real PCLK_DRIVE_NS = 1.0;
  localparam real SAMPLE_AHEAD_NS = 0.02;      // monitors read the ports this long before each rising edge
  localparam real RESET_MIN_NS = 40.0;

  // BLOCK LIMITS
  localparam int NODES = 256;
  localparam int ROWS = 4;
  localparam int CHANNELS = 8;
  localparam int DRAIN_BEATS = NODES * ROWS;
  localparam int CLEAR_CYCLES = 256;
  localparam int DRAIN_START_LIMIT = 40;
  localparam int BIST_ACCESSES = 5120;
  localparam int BIST_CYCLE_LIMIT = 6000;
  localparam int VIRUS_CYCLE_LIMIT = 50000;

  // REGISTERS
  localparam logic [11:0] CONFIG_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] BIST_MASK_ADDRESS = 12'h010;
  localparam logic [11:0] PASS_COUNT_ADDRESS = 12'h014;
  localparam logic [31:0] CLEAR_BANKS = 32'h1;
  localparam logic [31:0] CLEAR_FLAGS = 32'h2;
  localparam int CORE_RESET_BIT = 0;
  localparam int COMMAND_BUSY_BIT = 1;
  localparam int CLEAR_REFUSED_BIT = 2;
  localparam int PASS_OPEN_BIT = 3;
  localparam int DRAINING_BIT = 4;
  localparam int CLEARING_BIT = 5;
  localparam int BIST_ACTIVE_BIT = 6;
  localparam int BIST_DONE_BIT = 7;
  localparam int BIST_FAIL_BIT = 8;
  localparam int OVERFLOW_BIT = 16;
  localparam int INVALID_BIT = 17;
  localparam int ABANDONED_BIT = 18;
  localparam logic [31:0] CORE_FIELDS = 32'h0007_FFF8;

  // EGRESS READY MODES
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  typedef struct packed {
    logic [7:0] node;
    logic [1:0] row;
    logic last;
    logic [127:0] message;
    logic [127:0] weight;
  } beat_t;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ingress_valid = 1'b0;
  logic ingress_ready;
  logic [127:0] ingress_message = '0;
  logic [127:0] ingress_weight = '0;
  logic [7:0] ingress_node = '0;
  logic [1:0] ingress_row = '0;
  logic ingress_last = 1'b0;
  logic egress_valid;
  logic egress_ready = 1'b1;
  logic [255:0] egress_data;
  logic [7:0] egress_node;
  logic [1:0] egress_row;
  logic egress_last;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic bist_enable = 1'b0;
  logic bist_done;
  logic bist_fail;

  eag dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_message(ingress_message),
    .ingress_weight(ingress_weight),
    .ingress_node(ingress_node),
    .ingress_row(ingress_row),
    .ingress_last(ingress_last),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_node(egress_node),
    .egress_row(egress_row),
    .egress_last(egress_last),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_enable(bist_enable),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // RUN STATE
  string test_name = "";
  bit trace = 1'b0;                            // +trace prints every beat taken at either port
  int errors = 0;
  string first_error = "";
  longint cycle_limit = 250000;
  int lanes = 8;
  real clk_period_ns = 1.111;
  real clk_high_ns = 0.556;
  real clk_low_ns = 0.555;
  longint cycle = 0;                           // samples so far; sample n comes just before rising edge n
  longint pcycle = 0;
  event clk_sample;
  event pclk_sample;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 40) $display("ERROR [%s] %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    if (first_error == "") first_error = message;
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s, first: %s", errors, test_name, first_error);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // Own generators keep the stimulus the same in every simulator and from every seed. Each updates its
  // state directly: Verilator 5.046 loses the update when the state is passed to a function as inout.
  int unsigned stimulus_state = 32'h2545_F491;
  int unsigned egress_state = 32'h9E37_79B9;

  function automatic int unsigned random32();
    stimulus_state = stimulus_state ^ (stimulus_state << 13);
    stimulus_state = stimulus_state ^ (stimulus_state >> 17);
    stimulus_state = stimulus_state ^ (stimulus_state << 5);
    return stimulus_state;
  endfunction

  function automatic int unsigned egress_random32();
    egress_state = egress_state ^ (egress_state << 13);
    egress_state = egress_state ^ (egress_state >> 17);
    egress_state = egress_state ^ (egress_state << 5);
    return egress_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [15:0] random_bf16(input int low, input int high, input int zero_percent);
    int unsigned bits;
    bits = random32();
    if (random_below(100) < zero_percent) return {bits[0], 15'd0};
    return {bits[0], 8'(127 + low + random_below(high - low + 1)), bits[13:7]};
  endfunction

  function automatic beat_t make_beat(input int node, input int row, input logic last);
    beat_t beat;
    beat.node = 8'(node);
    beat.row = 2'(row);
    beat.last = last;
    for (int c = 0; c < CHANNELS; c++) begin
      beat.message[16*c +: 16] = random_bf16(-4, 3, 1);
      beat.weight[16*c +: 16] = random_bf16(-4, 1, 1);
    end
    return beat;
  endfunction

  function automatic beat_t uniform_beat(input int node, input int row, input logic last,
                                         input logic [15:0] message, input logic [15:0] weight);
    beat_t beat;
    beat.node = 8'(node);
    beat.row = 2'(row);
    beat.last = last;
    beat.message = {CHANNELS{message}};
    beat.weight = {CHANNELS{weight}};
    return beat;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    #(CLK_PHASE_NS);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns - SAMPLE_AHEAD_NS);
      cycle = cycle + 1;
      -> clk_sample;
      #(SAMPLE_AHEAD_NS);
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0 - SAMPLE_AHEAD_NS);
      pcycle = pcycle + 1;
      -> pclk_sample;
      #(SAMPLE_AHEAD_NS);
    end
  end

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #(CLK_DRIVE_NS);
  endtask

  task automatic pclk_wait(input int count);
    repeat (count) @(posedge pclk);
    #(PCLK_DRIVE_NS);
  endtask

  // SCOREBOARD
  // Accumulators follow arrival order at the port; a last beat snapshots the drain.
  logic [31:0] accumulator [NODES][ROWS][CHANNELS];
  logic expected_overflow = 1'b0;
  logic expected_invalid = 1'b0;
  logic expected_abandoned = 1'b0;
  bit abandoned_known = 1'b1;
  logic [7:0] expected_bist_mask = 8'h00;
  bit pass_open = 1'b0;
  int pass_beats = 0;
  int passes_drained = 0;
  int drains_pending = 0;
  logic [255:0] expected_egress [$];
  logic [271:0] model_egress [$];
  int egress_index = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;

  // Statistics
  longint accepted_total = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint last_beat_cycle = -1;
  longint stall_samples = 0;
  longint last_take_cycle = -1;
  longint first_offer_cycle = -1;
  longint drain_start_cycle = -1;
  bit drain_waiting = 1'b0;
  bit drain_steady = 1'b0;
  longint core_release_cycle = -100000;
  longint ready_rise_cycle = -1;
  longint ready_fall_cycle = -1;
  logic ready_previous = 1'b0;

  function automatic void clear_accumulators();
    for (int n = 0; n < NODES; n++)
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < CHANNELS; c++)
          accumulator[n][r][c] = 32'd0;
  endfunction

  function automatic void scoreboard_core_reset();
    clear_accumulators();
    expected_overflow = 1'b0;
    expected_invalid = 1'b0;
    expected_abandoned = 1'b0;
    abandoned_known = 1'b1;
    expected_bist_mask = 8'h00;
    pass_open = 1'b0;
    pass_beats = 0;
    passes_drained = 0;
    drains_pending = 0;
    expected_egress.delete();
    model_egress.delete();
    egress_index = 0;
    drain_waiting = 1'b0;
  endfunction

  function automatic void scoreboard_accept(input beat_t beat);
    logic [31:0] sum;
    logic overflow;
    logic invalid;
    for (int c = 0; c < CHANNELS; c++) begin
      lane(beat.message[16*c +: 16], beat.weight[16*c +: 16], accumulator[beat.node][beat.row][c], sum, overflow,
           invalid);
      accumulator[beat.node][beat.row][c] = sum;
      expected_overflow = expected_overflow | overflow;
      expected_invalid = expected_invalid | invalid;
    end
    if (trace) $display("TRACE %0d ingress node %0d row %0d last %0b message %032h weight %032h", cycle, beat.node,
                        beat.row, beat.last, beat.message, beat.weight);
    pass_open = 1'b1;
    pass_beats = pass_beats + 1;
    accepted_total = accepted_total + 1;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    if (beat.last) begin
      for (int n = 0; n < NODES; n++) begin
        for (int r = 0; r < ROWS; r++) begin
          logic [255:0] row_data;
          for (int c = 0; c < CHANNELS; c++) row_data[32*c +: 32] = accumulator[n][r][c];
          expected_egress.push_back(row_data);
        end
      end
      clear_accumulators();
      pass_open = 1'b0;
      pass_beats = 0;
      drains_pending = drains_pending + 1;
      last_beat_cycle = cycle;
      drain_waiting = 1'b1;
      drain_steady = 1'b1;
    end
  endfunction

  // The clear after the memory test empties the banks; an open pass is abandoned.
  function automatic void scoreboard_bist_end();
    if (pass_open) expected_abandoned = 1'b1;
    clear_accumulators();
    pass_open = 1'b0;
    pass_beats = 0;
  endfunction

  function automatic string channel_report(input logic [255:0] expected, input logic [255:0] seen);
    for (int c = 0; c < CHANNELS; c++) begin
      if (expected[32*c +: 32] !== seen[32*c +: 32])
        return $sformatf("channel %0d expected %08h seen %08h", c, expected[32*c +: 32], seen[32*c +: 32]);
    end
    return "";
  endfunction

  function automatic void scoreboard_take();
    logic [255:0] expected;
    logic [7:0] node;
    logic [1:0] row;
    logic last;
    if (expected_egress.size() == 0) begin
      fail($sformatf("egress beat node %0d row %0d taken with no drain due", egress_node, egress_row));
      return;
    end
    expected = expected_egress.pop_front();
    if (trace && expected != 0) $display("TRACE %0d egress node %0d row %0d data %064h expected %064h", cycle, egress_node,
                                       egress_row, egress_data, expected);
    node = 8'(egress_index / ROWS);
    row = 2'(egress_index % ROWS);
    last = (egress_index == DRAIN_BEATS - 1);
    if (egress_node !== node || egress_row !== row || egress_last !== last)
      fail($sformatf("egress beat %0d: expected node %0d row %0d last %0b, seen node %0d row %0d last %0b",
                     egress_index, node, row, last, egress_node, egress_row, egress_last));
    if (egress_data !== expected)
      fail($sformatf("egress node %0d row %0d: %s", node, row, channel_report(expected, egress_data)));
    if (model_egress.size() != 0) begin
      logic [271:0] line;
      line = model_egress.pop_front();
      if (line[271:264] !== node || line[263:260] !== 4'(row) || line[259:256] !== 4'(last))
        fail($sformatf("model egress line %0d out of order", egress_index));
      if (line[255:0] !== expected)
        fail($sformatf("bench and reference model disagree at node %0d row %0d: %s", node, row,
                       channel_report(line[255:0], expected)));
      else if (egress_data !== line[255:0])
        fail($sformatf("egress node %0d row %0d against the model: %s", node, row,
                       channel_report(line[255:0], egress_data)));
    end
    if (egress_index != 0 && drain_steady && cycle != last_take_cycle + 1)
      fail($sformatf("drain left %0d idle cycles before beat %0d with egress_ready held high",
                     cycle - last_take_cycle - 1, egress_index));
    last_take_cycle = cycle;
    egress_index = egress_index + 1;
    if (last) begin
      egress_index = 0;
      drains_pending = drains_pending - 1;
      passes_drained = passes_drained + 1;
    end
  endfunction

  // INGRESS MONITOR
  always begin
    @(clk_sample);
    if (core_armed) begin
      if (rst_n !== 1'b1) begin
        if (ingress_ready !== 1'b0) fail("ingress_ready not low while rst_n is low");
      end else begin
        if ($isunknown(ingress_ready)) fail("ingress_ready unknown");
        if (ingress_ready === 1'b1 && cycle < core_release_cycle + CLEAR_CYCLES)
          fail($sformatf("ingress_ready high %0d cycles after rst_n rose, before the clear", cycle - core_release_cycle));
        if (ingress_ready === 1'b1 && drains_pending != 0) fail("ingress_ready high while a drain is due");
        if (ingress_ready === 1'b1 && ready_previous !== 1'b1) ready_rise_cycle = cycle;
        if (ingress_ready !== 1'b1 && ready_previous === 1'b1) ready_fall_cycle = cycle;
        if (ingress_valid === 1'b1 && ingress_ready !== 1'b1) stall_samples = stall_samples + 1;
        if (ingress_valid === 1'b1 && ingress_ready === 1'b1)
          scoreboard_accept({ingress_node, ingress_row, ingress_last, ingress_message, ingress_weight});
      end
      ready_previous = ingress_ready;
    end
  end

  // EGRESS MONITOR
  logic egress_waiting = 1'b0;
  logic [266:0] egress_held;

  always begin
    @(clk_sample);
    if (!core_armed || rst_n !== 1'b1) begin
      egress_waiting = 1'b0;
      if (core_armed && egress_valid !== 1'b0) fail("egress_valid not low while rst_n is low");
    end else begin
      if ($isunknown(egress_valid)) fail("egress_valid unknown");
      if (drain_waiting) begin
        if (egress_valid === 1'b1) begin
          drain_waiting = 1'b0;
          if (cycle > last_beat_cycle + DRAIN_START_LIMIT + 1)
            fail($sformatf("first egress beat offered %0d cycles after the last beat", cycle - last_beat_cycle - 1));
        end else if (cycle > last_beat_cycle + DRAIN_START_LIMIT + 1) begin
          drain_waiting = 1'b0;
          fail($sformatf("no egress beat offered %0d cycles after the last beat", DRAIN_START_LIMIT));
        end
      end
      if (drains_pending != 0 && egress_ready !== 1'b1) drain_steady = 1'b0;
      if (egress_waiting) begin
        if (egress_valid !== 1'b1)
          fail("egress_valid fell before its beat was taken");
        else if ({egress_data, egress_node, egress_row, egress_last} !== egress_held)
          fail("egress beat changed before it was taken");
      end
      egress_waiting = 1'b0;
      if (egress_valid === 1'b1) begin
        if (egress_ready === 1'b1) begin
          scoreboard_take();
        end else begin
          egress_waiting = 1'b1;
          egress_held = {egress_data, egress_node, egress_row, egress_last};
        end
      end
    end
  end

  // EGRESS READY
  bit random_inputs = 1'b0;
  bit random_bist = 1'b0;
  int egress_mode = READY_HIGH;
  int egress_percent = 50;

  always begin
    @(posedge clk);
    #(CLK_DRIVE_NS);
    if (!random_inputs) case (egress_mode)
      READY_HIGH: egress_ready = 1'b1;
      READY_LOW: egress_ready = 1'b0;
      default: egress_ready = (egress_random32() % 100) < egress_percent;
    endcase
  end

  // MEMORY TEST MONITOR
  longint bist_rise_cycle = -1000000;
  longint bist_fall_cycle = -1000000;
  longint bist_done_cycle = -1;
  bit bist_done_seen = 1'b0;

  always begin
    @(clk_sample);
    if (core_armed && rst_n === 1'b1 && cycle > core_release_cycle + 4) begin
      if (bist_enable === 1'b1) begin
        if (ingress_ready === 1'b1 && cycle >= bist_rise_cycle + 5)
          fail($sformatf("ingress_ready high %0d cycles after bist_enable rose", cycle - bist_rise_cycle));
        if (bist_done === 1'b1 && !bist_done_seen) begin
          bist_done_seen = 1'b1;
          bist_done_cycle = cycle;
          if (cycle < bist_rise_cycle + BIST_ACCESSES)
            fail($sformatf("bist_done rose %0d cycles after bist_enable, fewer than the test's accesses",
                           cycle - bist_rise_cycle));
        end
        if (bist_done_seen && bist_done !== 1'b1) fail("bist_done fell while bist_enable is high");
      end else begin
        if (ingress_ready === 1'b1 && cycle < bist_fall_cycle + CLEAR_CYCLES)
          fail($sformatf("ingress_ready high %0d cycles after bist_enable fell, before the clear",
                         cycle - bist_fall_cycle));
        if (cycle > bist_fall_cycle + 6 && (bist_done !== 1'b0 || bist_fail !== 1'b0))
          fail($sformatf("bist_done %b bist_fail %b with bist_enable low", bist_done, bist_fail));
      end
    end
  end

  task automatic set_bist(input logic level);
    if (level) begin
      bist_rise_cycle = cycle;
      bist_done_seen = 1'b0;
      bist_done_cycle = -1;
    end else begin
      bist_fall_cycle = cycle;
      scoreboard_bist_end();
    end
    bist_enable = level;
  endtask

  // APB MONITOR
  always begin
    @(pclk_sample);
    if (apb_armed) begin
      if (presetn !== 1'b1 && pready !== 1'b0) fail("pready not low while presetn is low");
      if (presetn === 1'b1 && psel === 1'b1 && penable === 1'b1 && $isunknown(pready)) fail("pready unknown");
    end
  end

  // RESETS
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_armed = 1'b1;
    scoreboard_core_reset();
    fork
      begin
        #0.05;
        if (ingress_ready !== 1'b0 || egress_valid !== 1'b0)
          fail($sformatf("ingress_ready %b egress_valid %b not forced low when rst_n fell", ingress_ready,
                         egress_valid));
      end
    join_none
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  logic [31:0] control_value = 32'd0;

  task automatic apb_reset_assert();
    presetn = 1'b0;
    apb_armed = 1'b1;
    control_value = 32'd0;
    fork
      begin
        #0.05;
        if (pready !== 1'b0) fail("pready not forced low when presetn fell");
      end
    join_none
  endtask

  task automatic apb_reset_release();
    presetn = 1'b1;
  endtask

  // APB
  longint apb_complete_cycle = -1;
  longint command_complete_cycle = -1;

  // Waits so that an access started now has its setup phase in the first pclk cycle after a release.
  task automatic first_cycle_start();
    real phase;
    phase = $realtime - PCLK_PHASE_NS;
    phase = phase - PCLK_PERIOD_NS * $floor(phase / PCLK_PERIOD_NS);
    if (PCLK_PERIOD_NS - phase < 1.0) #(PCLK_PERIOD_NS - phase + 1.0);
    else #(0.6);
  endtask
  event apb_completed;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit abandoned,
                            input int allowed_waits);
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : random32();
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    penable = 1'b1;
    waits = 0;
    abandoned = 1'b0;
    forever begin
      @(pclk_sample);
      if (presetn !== 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (pready === 1'b1) break;
      waits = waits + 1;
      if (waits > 20) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    apb_complete_cycle = cycle;
    -> apb_completed;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    if (!abandoned && waits > allowed_waits)
      fail($sformatf("APB access to %03h took %0d wait states", address, waits));
    if (!abandoned && $isunknown({error, write ? 32'd0 : read_data}))
      fail($sformatf("APB access to %03h returned unknown bits", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] ignored;
    logic error;
    bit abandoned;
    pclk_wait(1);
    apb_access(1'b1, address, data, ignored, error, abandoned, 0);
    if (error !== expect_error)
      fail($sformatf("APB write %08h to %03h: pslverr %b, expected %b", data, address, error, expect_error));
    if (!error && address[11:2] == CONTROL_ADDRESS[11:2]) control_value = {31'd0, data[0]};
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error = 1'b0,
                          input int allowed_waits = 0, input bit synchronize = 1'b1);
    logic error;
    bit abandoned;
    if (synchronize) pclk_wait(1);
    apb_access(1'b0, address, 32'd0, data, error, abandoned, allowed_waits);
    if (abandoned) fail($sformatf("APB read of %03h abandoned", address));
    if (error !== expect_error)
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected,
                     mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDRESS, status);
    if (status[CORE_RESET_BIT] === 1'b1 && (status & CORE_FIELDS) !== 32'd0)
      fail($sformatf("STATUS %08h shows core fields with CORE_RESET set", status));
  endtask

  task automatic wait_core_answer(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_status(status);
      if (status[CORE_RESET_BIT] === 1'b0) return;
    end
    fail($sformatf("%s: CORE_RESET still set after 40 reads", what));
  endtask

  task automatic wait_command_done(input string what, output logic refused);
    logic [31:0] status;
    refused = 1'b0;
    for (int attempt = 0; attempt < 30; attempt++) begin
      read_status(status);
      if (status[COMMAND_BUSY_BIT] === 1'b0) begin
        refused = status[CLEAR_REFUSED_BIT];
        return;
      end
    end
    fail($sformatf("%s: COMMAND_BUSY still set after 30 reads", what));
  endtask

  task automatic command(input logic [31:0] bits, input string what, output logic refused);
    apb_write(COMMAND_ADDRESS, bits);
    command_complete_cycle = apb_complete_cycle;
    if (bits[1]) begin
      expected_overflow = 1'b0;
      expected_invalid = 1'b0;
      if (expected_abandoned) abandoned_known = 1'b0;
    end
    wait_command_done(what, refused);
  endtask

  task automatic clear_flags(input string what);
    logic refused;
    command(CLEAR_FLAGS, what, refused);
  endtask

  task automatic check_status(input string what, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, expected, mask));
  endtask

  // The copies of core state settle within 8 pclk cycles.
  task automatic check_idle(input string what);
    logic [31:0] expected;
    logic [31:0] mask;
    pclk_wait(10);
    expected = 32'd0;
    expected[OVERFLOW_BIT] = expected_overflow;
    expected[INVALID_BIT] = expected_invalid;
    expected[ABANDONED_BIT] = expected_abandoned;
    mask = 32'h0003_01FB;
    if (abandoned_known) mask[ABANDONED_BIT] = 1'b1;
    check_status(what, expected, mask);
    apb_check(PASS_COUNT_ADDRESS, 32'(passes_drained & 16'hFFFF), 32'h0000_FFFF, {what, ", PASS_COUNT"});
    apb_check(BIST_MASK_ADDRESS, {24'd0, expected_bist_mask}, 32'h0000_00FF, {what, ", BIST_MASK"});
    apb_check(CONTROL_ADDRESS, control_value, 32'hFFFF_FFFF, {what, ", CONTROL"});
  endtask

  task automatic check_flags(input string what, input logic overflow, input logic invalid);
    logic [31:0] expected;
    logic [31:0] mask;
    pclk_wait(10);
    expected = 32'd0;
    expected[OVERFLOW_BIT] = overflow;
    expected[INVALID_BIT] = invalid;
    mask = 32'd0;
    mask[OVERFLOW_BIT] = 1'b1;
    mask[INVALID_BIT] = 1'b1;
    check_status(what, expected, mask);
  endtask

  task automatic read_config();
    logic [31:0] data;
    apb_read(CONFIG_ADDRESS, data);
    if (data[7:0] != 8'd8 && data[7:0] != 8'd4) fail($sformatf("CONFIG LANES is %0d", data[7:0]));
    if (data[15:8] !== 8'd4 || data[31:16] !== 16'd256) fail($sformatf("CONFIG reads %08h", data));
    lanes = (data[7:0] == 8'd4) ? 4 : 8;
  endtask

  // INGRESS DRIVER
  task automatic drive_beat(input beat_t beat);
    ingress_node = beat.node;
    ingress_row = beat.row;
    ingress_last = beat.last;
    ingress_message = beat.message;
    ingress_weight = beat.weight;
    ingress_valid = 1'b1;
  endtask

  // Offers a beat from now until an edge takes it, and returns just after that edge.
  task automatic send(input beat_t beat);
    drive_beat(beat);
    forever begin
      @(clk_sample);
      if (rst_n === 1'b1 && ingress_ready === 1'b1) break;
    end
    @(posedge clk);
    #(CLK_DRIVE_NS);
    ingress_valid = 1'b0;
  endtask

  task automatic idle(input int count);
    ingress_valid = 1'b0;
    if (count > 0) clk_wait(count);
  endtask

  task automatic wait_ready(input int limit, input string what);
    longint start;
    start = cycle;
    forever begin
      @(clk_sample);
      if (rst_n === 1'b1 && ingress_ready === 1'b1) break;
      if (cycle > start + limit) begin
        fail($sformatf("%s: ingress_ready still low after %0d cycles", what, limit));
        break;
      end
    end
    #(SAMPLE_AHEAD_NS + CLK_DRIVE_NS);
  endtask

  task automatic wait_drained(input int limit, input string what);
    longint start;
    start = cycle;
    while (drains_pending != 0) begin
      @(clk_sample);
      if (cycle > start + limit) begin
        fail($sformatf("%s: drain not finished after %0d cycles (%0d beats taken)", what, limit, egress_index));
        break;
      end
    end
    clk_wait(1);
  endtask

  task automatic wait_egress_index(input int index, input int limit);
    longint start;
    start = cycle;
    while (egress_index < index && drains_pending != 0) begin
      @(clk_sample);
      if (cycle > start + limit) begin
        fail($sformatf("egress beat %0d not reached", index));
        break;
      end
    end
    clk_wait(1);
  endtask

  task automatic send_random_pass(input int count, input int node_span, input logic last);
    int node;
    node = 0;
    for (int edge_index = 0; edge_index < count / ROWS; edge_index++) begin
      node = (node + random_below(node_span)) % NODES;
      for (int row = 0; row < ROWS; row++) send(make_beat(node, row, last && edge_index == count / ROWS - 1 && row == 3));
    end
  endtask

  // POWER-UP
  // Both resets fall after time zero, so that their asynchronous clears see an edge.
  task automatic power_up();
    #(0.2);
    core_reset_assert();
    apb_reset_assert();
    #(63.0);
    apb_reset_release();
    #(7.1);
    core_reset_release();
    wait_ready(400, "power-up");
    wait_core_answer("power-up");
    read_config();
  endtask

  // FILES
  logic [271:0] file_beats [32768];
  logic [271:0] file_egress [3072];
  logic [35:0] file_passes [16];
  logic [99:0] file_arith [1024];
  int file_pass_count = 0;
  int file_beat_count = 0;

  task automatic load_run(input string name);
    foreach (file_passes[i]) file_passes[i] = '1;
    $readmemh({"tests/cases/", name, "_beats.hex"}, file_beats);
    $readmemh({"tests/cases/", name, "_egress.hex"}, file_egress);
    $readmemh({"tests/cases/", name, "_passes.hex"}, file_passes);
    file_pass_count = 0;
    file_beat_count = 0;
    while (file_pass_count < 16 && file_passes[file_pass_count] !== '1) begin
      file_beat_count = file_beat_count + int'(file_passes[file_pass_count][35:4]);
      file_pass_count = file_pass_count + 1;
    end
    if (file_pass_count == 0) fail({"no passes read from tests/cases/", name, "_passes.hex"});
  endtask

  function automatic beat_t file_beat(input int index);
    logic [271:0] line;
    beat_t beat;
    line = file_beats[index];
    beat.node = line[271:264];
    beat.row = line[261:260];
    beat.last = line[256];
    beat.message = line[255:128];
    beat.weight = line[127:0];
    return beat;
  endfunction

  // Sends the passes of a generated run and checks every drain against the model's lines.
  task automatic run_file_passes(input string name, input bit check_flags_each_pass);
    int beat_index;
    beat_index = 0;
    for (int p = 0; p < file_pass_count; p++) begin
      int count;
      count = int'(file_passes[p][35:4]);
      if (check_flags_each_pass) clear_flags({name, " pass start"});
      for (int k = 0; k < DRAIN_BEATS; k++) model_egress.push_back(file_egress[p * DRAIN_BEATS + k]);
      for (int k = 0; k < count; k++) begin
        beat_t beat;
        beat = file_beat(beat_index + k);
        if (beat.last !== (k == count - 1)) fail($sformatf("%s beat %0d: last flag out of place", name, beat_index + k));
        send(beat);
      end
      beat_index = beat_index + count;
      wait_drained(DRAIN_BEATS * 8, $sformatf("%s pass %0d", name, p));
      if (expected_overflow !== file_passes[p][1] || expected_invalid !== file_passes[p][0])
        fail($sformatf("%s pass %0d: bench flags %b%b, model flags %b", name, p, expected_overflow, expected_invalid,
                       file_passes[p][1:0]));
      if (check_flags_each_pass)
        check_flags($sformatf("%s pass %0d flags", name, p), file_passes[p][1], file_passes[p][0]);
    end
  endtask

  // TEST: SUSTAINED
  task automatic test_sustained();
    longint window;
    real stall_pct;
    egress_mode = READY_HIGH;
    accepted_total = 0;
    first_accept_cycle = -1;
    stall_samples = 0;
    for (int batch = 0; batch < 128; batch++) begin
      int nodes [$];
      for (int k = 0; k < 64; k++) nodes.push_back(random_below(NODES));
      nodes.sort();
      foreach (nodes[k]) for (int row = 0; row < ROWS; row++) send(make_beat(nodes[k], row, batch == 127 && k == 63 && row == 3));
    end
    if (lanes == 8 && stall_samples != 0)
      fail($sformatf("sustained traffic stalled the ingress for %0d cycles", stall_samples));
    wait_drained(DRAIN_BEATS * 2, "sustained");
    window = last_take_cycle - first_accept_cycle + 1;
    stall_pct = 100.0 * (1.0 - real'(accepted_total) * 8.0 / (real'(lanes) * real'(window)));
    $display("sustained: %0d beats accepted, %0d cycles from first acceptance to last egress beat, LANES %0d",
             accepted_total, window, lanes);
    $display("FIGURE sustained_stall_pct %0.3f", stall_pct);
    check_idle("sustained end");
  endtask

  // TEST: VIRUS
  task automatic test_virus();
    int edges;
    int node;
    int previous;
    egress_mode = READY_HIGH;
    edges = (lanes == 8) ? 9728 : 4864;
    previous = NODES;
    for (int e = 0; e < edges; e++) begin
      node = random_below(NODES - 1);
      if (node >= previous) node = node + 1;
      previous = node;
      for (int row = 0; row < ROWS; row++) begin
        beat_t beat;
        beat.node = 8'(node);
        beat.row = 2'(row);
        beat.last = (e == edges - 1 && row == 3);
        for (int c = 0; c < CHANNELS; c++) begin
          beat.message[16*c +: 16] = random_bf16(-6, 6, 0);
          beat.weight[16*c +: 16] = random_bf16(-6, 6, 0);
        end
        send(beat);
      end
    end
    wait_drained(DRAIN_BEATS * 2, "virus");
    $display("virus: %0d beats in %0d cycles", edges * ROWS, cycle);
    if (cycle >= VIRUS_CYCLE_LIMIT) fail($sformatf("the power-virus run took %0d cycles", cycle));
    check_idle("virus end");
  endtask

  // TEST: CASES
  // An accumulator value is built from +0 by up to three exact products, one per byte of its significand.
  typedef struct packed {
    logic [15:0] message;
    logic [15:0] weight;
  } step_t;

  localparam logic [15:0] BF16_ONE = 16'h3F80;
  localparam step_t NEGATIVE_ZERO_STEP = {16'h8000, BF16_ONE};

  function automatic int setup_steps(input logic [31:0] target, output step_t steps [3]);
    int count;
    int lead;
    logic [23:0] significand;
    count = 0;
    for (int i = 0; i < 3; i++) steps[i] = NEGATIVE_ZERO_STEP;
    if (target[30:23] == 8'hFF) begin
      steps[0] = {(target[22:0] != 0) ? 16'h7FC0 : {target[31], 15'h7F80}, BF16_ONE};
      return 1;
    end
    if (target[30:0] == 31'd0) begin
      if (!target[31]) return 0;
      steps[0] = {16'h0080, BF16_ONE};
      steps[1] = {16'h80C0, BF16_ONE};
      return 2;
    end
    significand = {1'b1, target[22:0]};
    for (int chunk = 0; chunk < 3; chunk++) begin
      logic [7:0] part;
      int exponent;
      part = significand[23 - 8*chunk -: 8];
      if (part == 8'd0) continue;
      lead = 7;
      while (!part[lead]) lead = lead - 1;
      exponent = int'(target[30:23]) - 127 - 8 * chunk - (7 - lead);
      if (exponent < -126) return -1;
      steps[count] = {target[31], 8'(exponent + 127), 7'(part << (7 - lead)), BF16_ONE};
      count = count + 1;
    end
    return count;
  endfunction

  function automatic bit same_value(input logic [31:0] left, input logic [31:0] right);
    if (left[30:23] == 8'hFF && left[22:0] != 0) return right[30:23] == 8'hFF && right[22:0] != 0;
    return left == right;
  endfunction

  int arith_count = 0;
  int arith_unreachable = 0;

  task automatic check_bench_arithmetic();
    logic [31:0] sum;
    logic overflow;
    logic invalid;
    int bad;
    foreach (file_arith[i]) file_arith[i] = '1;
    $readmemh("tests/cases/arith.hex", file_arith);
    arith_count = 0;
    while (arith_count < 1024 && file_arith[arith_count] !== '1) arith_count = arith_count + 1;
    if (arith_count == 0) fail("no cases read from tests/cases/arith.hex");
    bad = 0;
    for (int i = 0; i < arith_count; i++) begin
      lane(file_arith[i][99:84], file_arith[i][83:68], file_arith[i][67:36], sum, overflow, invalid);
      if (sum !== file_arith[i][35:4] || {overflow, invalid} !== file_arith[i][1:0]) begin
        bad = bad + 1;
        fail($sformatf("bench arithmetic disagrees with the model on case %0d: %04h x %04h + %08h gives %08h %b%b, model %08h %b",
                       i, file_arith[i][99:84], file_arith[i][83:68], file_arith[i][67:36], sum, overflow, invalid,
                       file_arith[i][35:4], file_arith[i][1:0]));
      end
    end
    $display("cases: %0d lane cases read, %0d disagree with the bench arithmetic", arith_count, bad);
  endtask

  // Runs lane cases as one pass, case s * CHANNELS + c in channel c of node s, each from +0 at the ports.
  task automatic run_case_pass(input logic [99:0] members [$], input bit consecutive, input int lane_offset,
                               input string what, output int unreachable);
    int slots;
    int slot_length [$];
    step_t steps_by_slot [$];                      // slot, channel, step
    beat_t beats [$];
    logic pass_overflow;
    logic pass_invalid;
    string order;

    slots = (members.size() + CHANNELS - 1) / CHANNELS;
    pass_overflow = 1'b0;
    pass_invalid = 1'b0;
    unreachable = 0;

    // Per-channel programs: padding, setup, case
    for (int s = 0; s < slots; s++) begin
      step_t setup [CHANNELS][3];
      int counts [CHANNELS];
      step_t cases [CHANNELS];
      int longest;
      longest = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int member;
        step_t steps [3];
        int count;
        member = s * CHANNELS + ((c + lane_offset) % CHANNELS);
        counts[c] = 0;
        cases[c] = NEGATIVE_ZERO_STEP;
        for (int k = 0; k < 3; k++) setup[c][k] = NEGATIVE_ZERO_STEP;
        if (member < members.size()) begin
          logic [99:0] line;
          logic [31:0] value;
          logic [31:0] sum;
          logic overflow;
          logic invalid;
          line = members[member];
          count = setup_steps(line[67:36], steps);
          value = 32'd0;
          for (int k = 0; k < count; k++) begin
            lane(steps[k].message, steps[k].weight, value, sum, overflow, invalid);
            value = sum;
          end
          if (count < 0 || !same_value(value, line[67:36])) begin
            unreachable = unreachable + 1;
          end else begin
            for (int k = 0; k < count; k++) setup[c][k] = steps[k];
            counts[c] = count;
            cases[c] = {line[99:84], line[83:68]};
            pass_overflow = pass_overflow | line[1];
            pass_invalid = pass_invalid | line[0];
          end
        end
        if (counts[c] > longest) longest = counts[c];
      end

      // Padding goes first so that every setup ends just before its case.
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 4; k++) begin
          step_t step;
          step = NEGATIVE_ZERO_STEP;
          if (k == longest) step = cases[c];
          else if (k < longest && k >= longest - counts[c]) step = setup[c][k - (longest - counts[c])];
          steps_by_slot.push_back(step);
        end
      end
      slot_length.push_back(longest + 1);
    end

    // Beats
    beats.delete();
    for (int major = 0; major < (consecutive ? slots : 4); major++) begin
      for (int minor = 0; minor < (consecutive ? 4 : slots); minor++) begin
        int s;
        int k;
        s = consecutive ? major : minor;
        k = consecutive ? minor : major;
        if (k < slot_length[s]) begin
          beat_t beat;
          beat.node = 8'(s);
          beat.row = 2'((s + (consecutive ? 0 : 1)) % ROWS);
          beat.last = 1'b0;
          for (int c = 0; c < CHANNELS; c++) begin
            step_t step;
            step = steps_by_slot[(s * CHANNELS + c) * 4 + k];
            beat.message[16*c +: 16] = step.message;
            beat.weight[16*c +: 16] = step.weight;
          end
          beats.push_back(beat);
        end
      end
    end
    beats[beats.size() - 1].last = 1'b1;

    clear_flags(what);
    foreach (beats[i]) send(beats[i]);
    wait_drained(DRAIN_BEATS * 4, what);
    if (expected_overflow !== pass_overflow || expected_invalid !== pass_invalid)
      fail($sformatf("%s: bench flags %b%b, model flags %b%b", what, expected_overflow, expected_invalid, pass_overflow,
                     pass_invalid));
    check_flags({what, " flags"}, pass_overflow, pass_invalid);
    order = consecutive ? "back to back" : "interleaved";
    $display("cases: %s, %0d cases in %0d beats (%s), %0d not reachable from +0 at the ports",
             what, members.size() - unreachable, beats.size(), order, unreachable);
  endtask

  // Runs one class of the generated cases (0 no flag, 1 overflow alone, 2 invalid) as one pass.
  task automatic run_arith_pass(input int flag_class, input bit consecutive, input int lane_offset);
    logic [99:0] members [$];
    int unreachable;
    for (int i = 0; i < arith_count; i++) begin
      logic [1:0] flags;
      flags = file_arith[i][1:0];
      if ((flag_class == 0 && flags == 2'b00) || (flag_class == 1 && flags == 2'b10) || (flag_class == 2 && flags[0]))
        members.push_back(file_arith[i]);
    end
    run_case_pass(members, consecutive, lane_offset, $sformatf("lane cases class %0d", flag_class), unreachable);
  endtask

  // CANCELLATION SWEEP
  // Adding -1 to 1 + 2**-m or to 1 - 2**-m leaves a sum of magnitude 2**-m, so m leading bits cancel and the
  // leading-zero count of the add takes every value from 2 to 25, with the operands aligned or one place apart.
  task automatic run_cancellation_pass(input bit consecutive);
    logic [99:0] sweep [$];
    logic [99:0] members [$];
    int unreachable;
    for (int m = 1; m <= 24; m++) begin
      for (int sign = 0; sign < 2; sign++) begin
        logic [15:0] opposite_one;
        logic [31:0] above;
        logic [31:0] below;
        opposite_one = {1'(1 - sign), 15'h3F80};
        above = {1'(sign), 8'd127, 23'((24'd1 << (23 - m)) & 24'h7F_FFFF)};
        below = {1'(sign), 8'd126, 23'((24'hFF_FFFF << (24 - m)) & 24'h7F_FFFF)};
        if (m <= 23) begin
          if (m % 2 == 0) sweep.push_back({opposite_one, BF16_ONE, above, 36'd0});
          else sweep.push_back({BF16_ONE, opposite_one, above, 36'd0});
        end
        sweep.push_back({opposite_one, BF16_ONE, below, 36'd0});
      end
    end

    // Every channel meets every case: channel c of node s takes case s + c.
    for (int s = 0; s < sweep.size(); s++)
      for (int c = 0; c < CHANNELS; c++) members.push_back(sweep[(s + c) % sweep.size()]);
    run_case_pass(members, consecutive, 0, "cancellation sweep", unreachable);
    if (unreachable != 0) fail($sformatf("cancellation sweep: %0d cases could not be set up", unreachable));
  endtask

  // Checks the model's expectation of every case in a pass against the design's egress.
  task automatic test_cases();
    egress_mode = READY_HIGH;
    check_bench_arithmetic();
    for (int flag_class = 0; flag_class < 3; flag_class++) run_arith_pass(flag_class, 1'b0, 0);
    for (int flag_class = 0; flag_class < 3; flag_class++) run_arith_pass(flag_class, 1'b1, 3);
    run_cancellation_pass(1'b0);
    run_cancellation_pass(1'b1);
    load_run("directed");
    run_file_passes("directed", 1'b1);
    clear_flags("cases end");
    check_idle("cases end");
  endtask

  // TEST: HAZARDS
  // Longest refusal of one beat offered without a break. Only the hazards run sets the watch, and it has no
  // clear, so a reset and a drain are the only other reasons for a refusal.
  bit refusal_watch = 1'b0;
  int refusal_run = 0;
  int longest_refusal = 0;
  longint longest_refusal_cycle = -1;

  always begin
    @(clk_sample);
    if (refusal_watch && rst_n === 1'b1 && drains_pending == 0 && ingress_valid === 1'b1 && ingress_ready !== 1'b1) begin
      refusal_run = refusal_run + 1;
      if (refusal_run > longest_refusal) begin
        longest_refusal = refusal_run;
        longest_refusal_cycle = cycle;
      end
    end else begin
      refusal_run = 0;
    end
  end

  // Offer sequences
  typedef struct packed {
    logic idle;
    beat_t beat;
  } offer_t;

  // Every channel non-zero, so that each update shows in the sums
  function automatic beat_t live_beat(input int node, input int row);
    beat_t beat;
    beat.node = 8'(node);
    beat.row = 2'(row);
    beat.last = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      beat.message[16*c +: 16] = random_bf16(-4, 3, 0);
      beat.weight[16*c +: 16] = random_bf16(-4, 1, 0);
    end
    return beat;
  endfunction

  function automatic offer_t offer(input int node, input int row);
    offer_t entry;
    entry.idle = 1'b0;
    entry.beat = live_beat(node, row);
    return entry;
  endfunction

  function automatic offer_t idle_offer();
    offer_t entry;
    entry = '0;
    entry.idle = 1'b1;
    return entry;
  endfunction

  // Offers one entry an edge and returns the edge that took each beat, -1 for an idle entry
  task automatic offer_sequence(input offer_t offers [$], output longint taken [$]);
    taken.delete();
    foreach (offers[k]) begin
      if (offers[k].idle) begin
        idle(1);
        taken.push_back(-1);
      end else begin
        send(offers[k].beat);
        taken.push_back(last_accept_cycle);
      end
    end
  endtask

  // One case in a pass of its own. Nodes 1 and 4 get row-0 sums first and the pipeline empties, so that a
  // beat taken with no wait issues in the next cycle and the port cycles of the case are its issue cycles.
  // Entries before in_time must be taken at the edge at which they are first offered.
  task automatic early_read_case(input string what, input offer_t offers [$], input int in_time,
                                 output longint taken [$]);
    int errors_before;
    errors_before = errors;
    send(live_beat(1, 0));
    send(live_beat(4, 0));
    idle(12);
    offer_sequence(offers, taken);
    if (lanes == 8) begin
      for (int k = 1; k < in_time && k < taken.size(); k++)
        if (taken[k] >= 0 && taken[k] != taken[0] + k)
          fail($sformatf("%s: entry %0d taken %0d cycles after the first, not %0d, so the case missed its issue cycles",
                         what, k, taken[k] - taken[0], k));
    end
    idle(12);
    send(make_beat(255, 3, 1'b1));
    wait_drained(DRAIN_BEATS * 2, what);
    $display("hazards: %s, %0d errors", what, errors - errors_before);
  endtask

  // A = (1, 0) issues at i and B at i+7, so B reads bank 0 early at i+8 and A writes node 1 at i+9 while B's
  // word waits in the read register. Two beats to other banks follow B, and neither may wait.
  task automatic early_read_after_write();
    string fills [2] = '{"six beats", "six idle cycles"};
    string shapes [3] = '{"B = (4, 0)", "C = (5, 0) one cycle after A, B = (4, 0)", "B = (1, 0)"};
    for (int fill = 0; fill < 2; fill++) begin
      for (int shape = 0; shape < 3; shape++) begin
        offer_t offers [$];
        longint taken [$];
        offers.delete();
        offers.push_back(offer(1, 0));
        for (int k = 1; k < 7; k++) begin
          if (shape == 1 && k == 1) offers.push_back(offer(5, 0));
          else if (fill == 0) offers.push_back(offer(2 + (k - 1) / 3, 1 + (k - 1) % 3));
          else offers.push_back(idle_offer());
        end
        offers.push_back(offer((shape == 2) ? 1 : 4, 0));
        offers.push_back(offer(6, 1));
        offers.push_back(offer(6, 2));
        early_read_case($sformatf("early read, A = (1, 0), %s, %s", fills[fill], shapes[shape]), offers, offers.size(),
                        taken);
      end
    end
  endtask

  // Eight row-0 beats back to back. The eighth finds bank 0 read by the beat one cycle ahead in its early read
  // cycle, and then written by the beat eight cycles ahead, so it waits seven cycles.
  task automatic early_read_refused();
    offer_t offers [$];
    longint taken [$];

    // Node 7 again after three idle cycles, at distance 3 from the eighth in issue cycles
    for (int node = 0; node < 8; node++) offers.push_back(offer(node, 0));
    for (int k = 0; k < 3; k++) offers.push_back(idle_offer());
    offers.push_back(offer(7, 0));
    early_read_case("eight row-0 beats, node 7 again after three idle cycles", offers, offers.size(), taken);

    // Rows 1 to 3 of node 7 behind the eighth: row 1 fills the input buffer and row 2 is refused while the
    // eighth waits
    offers.delete();
    for (int node = 0; node < 8; node++) offers.push_back(offer(node, 0));
    for (int row = 1; row < ROWS; row++) offers.push_back(offer(7, row));
    early_read_case("eight row-0 beats, then rows 1 to 3 of node 7", offers, 9, taken);
    $display("hazards: row 2 of node 7 taken %0d cycles after it was first offered", taken[9] - taken[0] - 9);

    // The same node and row eight issue cycles apart, with a row-0 beat seven cycles ahead of the second. The
    // early read would meet the first beat's write, so the second waits one cycle and then reads the bank.
    offers.delete();
    offers.push_back(offer(1, 0));
    offers.push_back(offer(4, 0));
    for (int k = 0; k < 6; k++) offers.push_back(offer(2 + k / 3, 1 + k % 3));
    offers.push_back(offer(1, 0));
    offers.push_back(offer(6, 1));
    offers.push_back(offer(6, 2));
    early_read_case("(1, 0) again eight issue cycles later, (4, 0) seven ahead of it", offers, 10, taken);
  endtask

  task automatic test_hazards();
    egress_mode = READY_HIGH;
    longest_refusal = 0;
    refusal_watch = 1'b1;

    // Bank slot and early read
    early_read_after_write();
    early_read_refused();

    // Idle cycles between edges to the same node
    for (int gap = 0; gap < 7; gap++) begin
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        for (int row = 0; row < ROWS; row++) send(make_beat(8 + gap, row, 1'b0));
        idle(gap);
      end
    end

    // One node and row at each issue distance, by idle cycles
    for (int distance = 1; distance <= 9; distance++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        send(make_beat(32 + distance, distance % ROWS, 1'b0));
        idle(distance - 1);
      end
    end

    // The same distances made of other beats
    for (int distance = 1; distance <= 9; distance++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        send(make_beat(64 + distance, (distance + 1) % ROWS, 1'b0));
        for (int other = 1; other < distance; other++) send(make_beat(128 + random_below(8), random_below(ROWS), 1'b0));
      end
    end

    // Runs of one row
    for (int row = 0; row < ROWS; row++) for (int k = 0; k < 6; k++) send(make_beat(160, row, 1'b0));
    send(make_beat(255, 3, 1'b1));
    wait_drained(DRAIN_BEATS * 2, "hazard pass");

    // Random rows and repeats on few nodes, with backpressure on the egress
    egress_mode = READY_RANDOM;
    egress_percent = 50;
    for (int k = 0; k < 1500; k++) begin
      send(make_beat(200 + random_below(4), random_below(ROWS), k == 1499));
      if (random_below(100) < 40) idle(1 + random_below(3));
    end
    wait_drained(DRAIN_BEATS * 8, "random row pass");

    // Sorted batches with idle cycles and a slow egress
    egress_percent = 30;
    for (int batch = 0; batch < 4; batch++) begin
      int nodes [$];
      for (int k = 0; k < 64; k++) nodes.push_back(random_below(NODES));
      nodes.sort();
      foreach (nodes[k]) begin
        for (int row = 0; row < ROWS; row++) begin
          send(make_beat(nodes[k], row, batch == 3 && k == 63 && row == 3));
          if (random_below(100) < 10) idle(1 + random_below(2));
        end
      end
    end
    wait_drained(DRAIN_BEATS * 12, "backpressure pass");

    // Bursts of egress_ready
    egress_percent = 85;
    send_random_pass(256, 3, 1'b1);
    wait_drained(DRAIN_BEATS * 4, "bursty egress pass");
    egress_mode = READY_HIGH;

    // Longest wait of an offered beat
    refusal_watch = 1'b0;
    $display("hazards: longest run of refusals of one offered beat %0d cycles, ending at cycle %0d, LANES %0d",
             longest_refusal, longest_refusal_cycle, lanes);
    if (lanes == 8 && longest_refusal > 7)
      fail($sformatf("a beat offered without a break was refused for %0d cycles in a row, over the seven allowed",
                     longest_refusal));
    if (lanes != 8)
      $display("NOTE: no bound on the refusal run and no issue-cycle checks at LANES %0d, where a beat takes two cycles",
               lanes);
    check_idle("hazards end");
  endtask

  // TEST: ORDERED RATE
  localparam int SPREAD_RANDOM = 0;
  localparam int SPREAD_ONE = 1;               // every edge of a batch to one node
  localparam int SPREAD_TWO = 2;               // two nodes in runs of 32 edges, the same pair in every batch
  localparam int ORDERED_CYCLE_LIMIT = 40000;  // the passes take about 35,500 cycles

  beat_t ordered_beats [$];
  bit refusal_window = 1'b0;
  longint buffer_refusals = 0;
  longint ordered_refusals = 0;
  longint ordered_start = 0;
  int ordered_passes = 0;

  // Outside a reset, a clear and a drain, a refused offer can only come from a full input buffer. A pass
  // opens the window only once ingress_ready is high, so that no clear is still running.
  always begin
    @(clk_sample);
    if (refusal_window && rst_n === 1'b1 && drains_pending == 0 && ingress_valid === 1'b1 && ingress_ready !== 1'b1)
      buffer_refusals = buffer_refusals + 1;
  end

  function automatic string spread_name(input int spread);
    case (spread)
      SPREAD_ONE: return "one node a batch";
      SPREAD_TWO: return "two nodes a batch";
      default: return "random nodes";
    endcase
  endfunction

  // Sorted batches of 64 edges, rows 0 to 3 in order
  function automatic void build_ordered_pass(input int edges, input int spread);
    int pair [2];
    pair[0] = random_below(NODES / 2);
    pair[1] = NODES / 2 + random_below(NODES / 2);
    ordered_beats.delete();
    for (int first = 0; first < edges; first = first + 64) begin
      int nodes [$];
      int single;
      single = random_below(NODES);
      for (int k = first; k < edges && k < first + 64; k++) begin
        if (spread == SPREAD_ONE) nodes.push_back(single);
        else if (spread == SPREAD_TWO) nodes.push_back(pair[(k - first) / 32]);
        else nodes.push_back(random_below(NODES));
      end
      nodes.sort();
      foreach (nodes[k])
        for (int row = 0; row < ROWS; row++)
          ordered_beats.push_back(make_beat(nodes[k], row, first + k == edges - 1 && row == 3));
    end
  endfunction

  // Offers the beats at the edges that the pattern marks with 1, repeating it from the first edge. A refused
  // beat stays offered until it is taken, whatever the pattern says.
  task automatic send_pattern(input int first, input int count, input string pattern);
    int position;
    position = 0;
    for (int k = first; k < first + count; k++) begin
      longint start;
      while (pattern[position % pattern.len()] == "0") begin
        idle(1);
        position = position + 1;
      end
      start = cycle;
      send(ordered_beats[k]);
      position = position + int'(cycle - start);
    end
  endtask

  task automatic send_sparse(input int first, input int count, input int percent);
    for (int k = first; k < first + count; k++) begin
      while (random_below(100) >= percent) idle(1);
      send(ordered_beats[k]);
    end
  endtask

  task automatic start_ordered_pass();
    wait_ready(DRAIN_BEATS, "before an ordered pass");
    buffer_refusals = 0;
    ordered_start = cycle;
    refusal_window = 1'b1;
  endtask

  task automatic end_ordered_pass(input string what);
    refusal_window = 1'b0;
    wait_drained(DRAIN_BEATS * 2, what);
    ordered_passes = ordered_passes + 1;
    ordered_refusals = ordered_refusals + buffer_refusals;
    $display("ordered_rate: %s, %0d beats in %0d cycles, %0d refused for a full input buffer", what,
             ordered_beats.size(), last_accept_cycle - ordered_start, buffer_refusals);
    if (lanes == 8 && buffer_refusals != 0)
      fail($sformatf("%s: ordered traffic refused %0d times for a full input buffer", what, buffer_refusals));
  endtask

  // The first 16 edges at one beat in two cycles, the rest in every cycle
  task automatic ordered_half_then_full(input int edges, input int spread);
    build_ordered_pass(edges, spread);
    start_ordered_pass();
    send_pattern(0, 64, "10");
    send_pattern(64, ordered_beats.size() - 64, "1");
    end_ordered_pass($sformatf("%0d edges, %s, 16 at half rate then full rate", edges, spread_name(spread)));
  endtask

  task automatic ordered_sparse_then_full(input int edges, input int spread);
    int lead;
    int prefix;
    int percent;
    build_ordered_pass(edges, spread);
    lead = random_below(40);
    prefix = 8 + random_below(200);
    percent = 20 + random_below(70);
    start_ordered_pass();
    idle(lead);
    send_sparse(0, prefix, percent);
    send_pattern(prefix, ordered_beats.size() - prefix, "1");
    end_ordered_pass($sformatf("%0d edges, %s, %0d idle cycles, %0d beats offered at %0d%% then full rate", edges,
                               spread_name(spread), lead, prefix, percent));
  endtask

  task automatic ordered_periodic(input int edges, input int spread, input string pattern);
    build_ordered_pass(edges, spread);
    start_ordered_pass();
    send_pattern(0, ordered_beats.size(), pattern);
    end_ordered_pass($sformatf("%0d edges, %s, offered in the pattern %s", edges, spread_name(spread), pattern));
  endtask

  task automatic test_ordered_rate();
    string patterns [4] = '{"1110111000", "11101100111", "10", "110"};
    egress_mode = READY_HIGH;

    // From the idle block after reset
    ordered_half_then_full(128, SPREAD_RANDOM);
    ordered_half_then_full(300, SPREAD_RANDOM);

    // Random lead and prefix
    for (int pass = 0; pass < 3; pass++) ordered_sparse_then_full(128, SPREAD_RANDOM);

    // Idle cycles between beats for the whole pass
    foreach (patterns[p]) ordered_periodic(128, SPREAD_RANDOM, patterns[p]);

    // Long runs of one destination
    for (int spread = SPREAD_ONE; spread <= SPREAD_TWO; spread++) begin
      ordered_half_then_full(128, spread);
      ordered_sparse_then_full(128, spread);
      foreach (patterns[p]) ordered_periodic(64, spread, patterns[p]);
    end

    $display("ordered_rate: %0d passes, %0d refused for a full input buffer, LANES %0d", ordered_passes,
             ordered_refusals, lanes);
    if (lanes != 8)
      $display("NOTE: no bound on refusals at LANES %0d, where the lanes refuse an offer in every other cycle", lanes);
    check_idle("ordered rate end");
  endtask

  // TEST: CORE RESET
  // Releases rst_n and starts an APB read of STATUS in the first pclk cycle after.
  task automatic core_release_and_read(input string what);
    logic [31:0] status;
    logic error;
    bit abandoned;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    core_reset_release();
    first_cycle_start();
    apb_access(1'b0, STATUS_ADDRESS, 32'd0, status, error, abandoned, 0);
    if (error !== 1'b0 || status[CORE_RESET_BIT] !== 1'b1 || (status & CORE_FIELDS) !== 32'd0)
      fail($sformatf("%s: first STATUS read after rst_n rose gives %08h, pslverr %b", what, status, error));
  endtask

  // APB work while the core is in reset; leaves rst_n low.
  task automatic apb_during_core_reset(input string what, input logic [31:0] control);
    logic [31:0] data;
    pclk_wait(4);
    check_status({what, ", STATUS in reset"}, 32'h0000_0001, CORE_FIELDS | 32'h1);
    apb_check(BIST_MASK_ADDRESS, 32'd0, 32'hFFFF_FFFF, {what, ", BIST_MASK in reset"});
    apb_check(PASS_COUNT_ADDRESS, 32'd0, 32'hFFFF_FFFF, {what, ", PASS_COUNT in reset"});
    apb_write(CONTROL_ADDRESS, control);
    apb_check(CONTROL_ADDRESS, control, 32'hFFFF_FFFF, {what, ", CONTROL written in reset"});
    apb_write(COMMAND_ADDRESS, CLEAR_FLAGS);
    check_status({what, ", COMMAND dropped in reset"}, 32'h0000_0001, 32'h0000_0003);
  endtask

  task automatic test_core_reset();
    real phases [3] = '{0.25, 0.5, 0.75};
    logic refused;

    // Mid-pass at three phases of the clock, with an access held from the first cycle after
    for (int trial = 0; trial < 3; trial++) begin
      fork
        begin
          send_random_pass(160, 2, 1'b0);
          send(make_beat(trial, 1, 1'b1));
        end
        begin
          clk_wait(50 + 17 * trial);
          #(phases[trial] * clk_period_ns - CLK_DRIVE_NS);
          core_reset_assert();
          apb_during_core_reset($sformatf("mid-pass reset %0d", trial), 32'(trial & 1));
          core_release_and_read($sformatf("mid-pass reset %0d", trial));
        end
      join
      wait_drained(DRAIN_BEATS * 2, "after mid-pass reset");
      wait_core_answer("after mid-pass reset");
    end
    apb_write(CONTROL_ADDRESS, 32'd0);

    // Mid-drain, with egress_ready high and then low
    for (int trial = 0; trial < 2; trial++) begin
      egress_mode = READY_HIGH;
      send_random_pass(64, 5, 1'b1);
      wait_egress_index(300, DRAIN_BEATS);
      if (trial == 1) begin
        egress_mode = READY_LOW;
        clk_wait(30);
      end
      #(0.4);
      core_reset_assert();
      #(55.0);
      egress_mode = READY_HIGH;
      fork
        send(make_beat(3, 2, 1'b1));
        begin
          core_release_and_read($sformatf("mid-drain reset %0d", trial));
          wait_ready(400, "after mid-drain reset");
        end
      join
      wait_drained(DRAIN_BEATS * 2, "after mid-drain reset");
      wait_core_answer("after mid-drain reset");
    end

    // During the clear that follows a reset
    core_reset_assert();
    #(50.0);
    core_reset_release();
    clk_wait(120);
    #(0.3);
    core_reset_assert();
    #(RESET_MIN_NS + 3.0);
    core_release_and_read("reset during the clear");
    wait_ready(400, "after reset during the clear");
    wait_core_answer("after reset during the clear");

    // Each pclk cycle of a COMMAND crossing into the core
    for (int offset = 0; offset < 6; offset++) begin
      apb_write(COMMAND_ADDRESS, CLEAR_FLAGS);
      #(offset * PCLK_PERIOD_NS + 2.6);
      core_reset_assert();
      #(45.0);
      core_release_and_read($sformatf("reset %0d pclk cycles into a COMMAND", offset));
      wait_ready(400, "after reset in a COMMAND");
      wait_core_answer("after reset in a COMMAND");
      wait_command_done($sformatf("COMMAND interrupted by a core reset, offset %0d", offset), refused);
      command(CLEAR_FLAGS, "CLEAR_FLAGS after a core reset", refused);
    end

    // Each pclk cycle of the status crossing after release
    for (int offset = 1; offset < 6; offset++) begin
      core_reset_assert();
      #(45.0);
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      core_reset_release();
      #(offset * PCLK_PERIOD_NS - 0.3);
      core_reset_assert();
      #(45.0);
      core_release_and_read("second reset after release");
      wait_ready(400, "after reset in the status crossing");
      wait_core_answer("after reset in the status crossing");
    end

    // A refused CLEAR_BANKS keeps its outcome through a core reset, at five phases of pclk. The crossing
    // model found both the held outcome and the acknowledge's own reset rewriting CLEAR_REFUSED here.
    // An extra CONTROL write on every other trial lands the command on either level of the toggle.
    for (int offset = 0; offset < 10; offset++) begin
      if (offset % 2 == 1) begin
        apb_write(CONTROL_ADDRESS, 32'd0);
        pclk_wait(10);
      end
      send(make_beat(offset, 1, 1'b0));
      clk_wait(20);
      command(CLEAR_BANKS, $sformatf("CLEAR_BANKS with a pass open, offset %0d", offset), refused);
      if (refused !== 1'b1)
        fail($sformatf("CLEAR_BANKS with a pass open was accepted, offset %0d", offset));
      #((offset / 2) * 2.1 + 0.7);
      core_reset_assert();
      #(RESET_MIN_NS + 1.0);
      core_release_and_read($sformatf("reset %0d after a refused clear", offset));
      wait_ready(400, "after a reset that follows a refused clear");
      wait_core_answer("after a reset that follows a refused clear");
      check_status($sformatf("CLEAR_REFUSED through a core reset, offset %0d", offset), 32'h4, 32'h4);
    end

    send_random_pass(200, 3, 1'b1);
    wait_drained(DRAIN_BEATS * 2, "core reset end");
    check_idle("core reset end");
  endtask

  // TEST: APB RESET
  // Pulses presetn and starts an APB read of CONTROL in the first pclk cycle after it rises.
  task automatic apb_reset_pulse(input real low_ns, input string what);
    logic [31:0] data;
    logic error;
    bit abandoned;
    apb_reset_assert();
    #(low_ns);
    apb_reset_release();
    first_cycle_start();
    apb_access(1'b0, CONTROL_ADDRESS, 32'd0, data, error, abandoned, 4);
    if (abandoned || error !== 1'b0 || data !== 32'd0)
      fail($sformatf("%s: first CONTROL read after presetn rose gives %08h, pslverr %b", what, data, error));
  endtask

  // Drops presetn part-way through an APB access.
  task automatic apb_reset_in_access(input logic write, input logic [11:0] address, input real delay_ns,
                                     input real low_ns, input string what);
    logic [31:0] data;
    logic error;
    bit abandoned;
    pclk_wait(1);
    fork
      apb_access(write, address, 32'h1, data, error, abandoned, 0);
      begin
        #(delay_ns);
        apb_reset_pulse(low_ns, what);
      end
    join
  endtask

  task automatic test_apb_reset();
    logic refused;
    egress_mode = READY_RANDOM;
    egress_percent = 40;
    apb_write(CONTROL_ADDRESS, 32'h1);

    // APB resets while a pass streams
    fork
      begin
        for (int batch = 0; batch < 6; batch++) begin
          int nodes [$];
          for (int k = 0; k < 64; k++) nodes.push_back(random_below(NODES));
          nodes.sort();
          foreach (nodes[k]) for (int row = 0; row < ROWS; row++) begin
            send(make_beat(nodes[k], row, batch == 5 && k == 63 && row == 3));
            if (random_below(100) < 5) idle(1);
          end
        end
      end
      begin
        pclk_wait(5);
        apb_reset_pulse(RESET_MIN_NS + 5.0, "presetn with the APB idle");
        apb_write(CONTROL_ADDRESS, 32'h1);
        apb_reset_in_access(1'b0, CONFIG_ADDRESS, 4.0, RESET_MIN_NS + 7.0, "presetn in the setup phase of a read");
        apb_write(CONTROL_ADDRESS, 32'h1);
        apb_reset_in_access(1'b0, STATUS_ADDRESS, 13.0, RESET_MIN_NS + 7.0, "presetn in the access phase of a read");
        apb_reset_in_access(1'b1, CONTROL_ADDRESS, 14.0, RESET_MIN_NS + 7.0, "presetn in the access phase of a CONTROL write");
        apb_check(CONTROL_ADDRESS, 32'd0, 32'hFFFF_FFFF, "CONTROL after an abandoned write");
        for (int offset = 0; offset < 6; offset++) begin
          apb_write(COMMAND_ADDRESS, CLEAR_FLAGS);
          #(offset * PCLK_PERIOD_NS + 3.7);
          apb_reset_pulse(RESET_MIN_NS + 2.0, $sformatf("presetn %0d pclk cycles into a COMMAND", offset));
          check_status("STATUS after presetn in a COMMAND", 32'd0, 32'h0000_0006);
          wait_core_answer("after presetn in a COMMAND");
          command(CLEAR_FLAGS, "CLEAR_FLAGS after presetn", refused);
        end
      end
    join

    // During the drain
    wait_egress_index(200, DRAIN_BEATS * 4);
    if (drains_pending == 0) fail("the drain ended before the APB reset meant for it");
    apb_reset_pulse(RESET_MIN_NS + 11.0, "presetn during the drain");
    wait_drained(DRAIN_BEATS * 4, "drain across an APB reset");
    wait_core_answer("after presetn during the drain");
    egress_mode = READY_HIGH;
    check_idle("APB reset end");
  endtask

  // TEST: RESETS AT MINIMUM LENGTH

  always begin
    @(posedge clk);
    #(CLK_DRIVE_NS);
    if (random_inputs) begin
      ingress_valid = random32() % 2;
      ingress_node = 8'(random32());
      ingress_row = 2'(random32());
      ingress_last = random32() % 2;
      ingress_message = {random32(), random32(), random32(), random32()};
      ingress_weight = {random32(), random32(), random32(), random32()};
      egress_ready = random32() % 2;
    end
  end

  always begin
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    if (random_inputs) begin
      psel = random32() % 2;
      penable = random32() % 2;
      pwrite = random32() % 2;
      paddr = 12'(random32());
      pwdata = random32();
      if (random_bist) bist_enable = random32() % 2;
    end
  end

  task automatic hold_random_start(input real length_ns, input bit with_bist);
    random_inputs = 1'b1;
    random_bist = with_bist;
    #(length_ns);
    random_inputs = 1'b0;
    random_bist = 1'b0;
    ingress_valid = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    bist_enable = 1'b0;
  endtask

  // Releases both resets and reads STATUS in the first pclk cycle after.
  task automatic both_release_and_read(input string what);
    logic [31:0] status;
    logic error;
    bit abandoned;
    core_reset_release();
    apb_reset_release();
    first_cycle_start();
    apb_access(1'b0, STATUS_ADDRESS, 32'd0, status, error, abandoned, 4);
    if (abandoned || error !== 1'b0 || status[CORE_RESET_BIT] !== 1'b1 || (status & CORE_FIELDS) !== 32'd0)
      fail($sformatf("%s: first STATUS read after both resets gives %08h, pslverr %b", what, status, error));
  endtask

  task automatic test_reset_min();
    beat_t held;

    // From a random start, both resets together
    rst_n = 1'b1;
    presetn = 1'b1;
    hold_random_start(150.0, 1'b1);
    #(0.43);
    egress_mode = READY_HIGH;
    core_reset_assert();
    apb_reset_assert();
    held = make_beat(17, 2, 1'b1);
    drive_beat(held);
    #(RESET_MIN_NS);
    fork
      send(held);
      both_release_and_read("random start");
    join
    read_config();
    wait_drained(DRAIN_BEATS * 2, "random start");
    wait_core_answer("random start");
    check_idle("random start");

    // Core reset alone at its minimum, in random traffic
    fork
      begin
        for (int k = 0; k < 400; k++) begin
          send(make_beat(40 + random_below(3), random_below(ROWS), k == 399));
          if (random_below(100) < 30) idle(random_below(4));
        end
      end
      begin
        clk_wait(150);
        #(0.61);
        core_reset_assert();
        #(RESET_MIN_NS);
        core_reset_release();
      end
    join
    wait_drained(DRAIN_BEATS * 2, "core reset at its minimum");
    wait_core_answer("core reset at its minimum");
    check_idle("core reset at its minimum");

    // APB reset alone at its minimum, in the access phase of a read and an ingress pass
    fork
      send_random_pass(256, 4, 1'b1);
      begin
        for (int k = 0; k < 3; k++) apb_check(CONFIG_ADDRESS, {16'd256, 8'd4, 8'(lanes)}, 32'hFFFF_FFFF, "CONFIG");
        apb_reset_in_access(1'b0, CONFIG_ADDRESS, 12.7, RESET_MIN_NS, "presetn at its minimum in a read");
        apb_check(CONFIG_ADDRESS, {16'd256, 8'd4, 8'(lanes)}, 32'hFFFF_FFFF, "CONFIG after presetn");
      end
    join
    wait_drained(DRAIN_BEATS * 2, "APB reset at its minimum");
    wait_core_answer("APB reset at its minimum");
    check_idle("APB reset at its minimum");

    // Both at their minimum, staggered, mid-pass
    fork
      begin
        send_random_pass(256, 4, 1'b0);
        send(make_beat(200, 0, 1'b1));
      end
      begin
        clk_wait(90);
        pclk_wait(1);
        #(1.7);
        apb_reset_assert();
        #(13.3);
        core_reset_assert();
        #(RESET_MIN_NS - 13.3);
        apb_reset_release();
        #(13.3);
        core_reset_release();
        begin
          logic [31:0] status;
          logic error;
          bit abandoned;
          first_cycle_start();
          apb_access(1'b0, STATUS_ADDRESS, 32'd0, status, error, abandoned, 4);
          if (abandoned || error !== 1'b0 || status[CORE_RESET_BIT] !== 1'b1 || (status & CORE_FIELDS) !== 32'd0)
            fail($sformatf("first STATUS read after staggered resets gives %08h", status));
        end
      end
    join
    wait_drained(DRAIN_BEATS * 2, "staggered resets");
    wait_core_answer("staggered resets");

    // Both together again after random inputs in the middle of a run
    hold_random_start(80.0, 1'b0);
    #(0.3);
    core_reset_assert();
    apb_reset_assert();
    egress_mode = READY_HIGH;
    #(RESET_MIN_NS);
    both_release_and_read("both resets after random inputs");
    wait_ready(400, "after both resets");
    wait_core_answer("after both resets");
    send_random_pass(128, 7, 1'b1);
    wait_drained(DRAIN_BEATS * 2, "reset min end");
    check_idle("reset min end");
  endtask

  // TEST: CLEAR AND REGISTERS
  task automatic check_registers();
    logic [31:0] data;
    logic [11:0] unmapped [5] = '{12'h018, 12'h01C, 12'h100, 12'h800, 12'hFFC};

    apb_check(CONFIG_ADDRESS, {16'd256, 8'd4, 8'(lanes)}, 32'hFFFF_FFFF, "CONFIG");
    apb_check(CONTROL_ADDRESS, 32'd0, 32'hFFFF_FFFF, "CONTROL at reset");
    apb_write(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    apb_check(CONTROL_ADDRESS, 32'h1, 32'hFFFF_FFFF, "CONTROL after writing ones");
    apb_write(12'h006, 32'h0000_0000);
    apb_check(12'h007, 32'h0, 32'hFFFF_FFFF, "CONTROL at a byte address");
    apb_check(COMMAND_ADDRESS, 32'd0, 32'hFFFF_FFFF, "COMMAND");

    // Read-only registers
    apb_write(CONFIG_ADDRESS, 32'h0000_0000, 1'b1);
    apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    apb_write(BIST_MASK_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    apb_write(PASS_COUNT_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    apb_check(CONFIG_ADDRESS, {16'd256, 8'd4, 8'(lanes)}, 32'hFFFF_FFFF, "CONFIG after a write");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      if (data !== 32'd0) fail($sformatf("unmapped address %03h reads %08h", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_idle("registers after refused writes");
  endtask

  task automatic test_clear();
    logic refused;
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    bit abandoned;
    longint start;
    longint ready_low_from;
    int calibration;
    int same_cycle_hits;
    int refused_count;
    int accepted_count;

    egress_mode = READY_HIGH;
    check_registers();

    // COMMAND while busy: the second write is refused and ignored
    pclk_wait(1);
    apb_access(1'b1, COMMAND_ADDRESS, CLEAR_FLAGS, data, error, abandoned, 0);
    if (error !== 1'b0) fail("first COMMAND write refused");
    apb_access(1'b1, COMMAND_ADDRESS, CLEAR_BANKS, data, error, abandoned, 0);
    if (error !== 1'b1) fail("COMMAND written while COMMAND_BUSY is set completed without pslverr");
    wait_command_done("COMMAND while busy", refused);
    start = cycle;
    while (cycle < start + 400) begin
      @(clk_sample);
      if (ingress_ready !== 1'b1) begin
        fail("a COMMAND written while busy started a clear");
        break;
      end
    end

    // Accepted clear when idle
    clk_wait(1);
    start = cycle;
    command(CLEAR_BANKS, "CLEAR_BANKS when idle", refused);
    if (refused !== 1'b0) fail("CLEAR_BANKS refused while the block is idle");
    if (ingress_ready !== 1'b0) fail("clear not started when COMMAND_BUSY fell");
    pclk_wait(8);
    check_status("STATUS during the clear", 32'h0000_0020, 32'h0000_003B);
    wait_ready(400, "after CLEAR_BANKS");
    if (ready_rise_cycle - ready_fall_cycle < CLEAR_CYCLES)
      fail($sformatf("ingress_ready low for only %0d cycles during CLEAR_BANKS", ready_rise_cycle - ready_fall_cycle));
    calibration = int'(ready_fall_cycle - command_complete_cycle);
    $display("clear: ingress_ready fell %0d cycles after the COMMAND write completed", calibration);

    // Both commands in one write, with both flags raised
    send(uniform_beat(11, 0, 1'b0, 16'h7F00, 16'h4000));
    send(uniform_beat(12, 1, 1'b1, 16'h7FC0, BF16_ONE));
    wait_drained(DRAIN_BEATS * 2, "pass raising both flags");
    check_flags("flags before both commands", 1'b1, 1'b1);
    command(CLEAR_BANKS | CLEAR_FLAGS, "both commands in one write", refused);
    if (refused !== 1'b0) fail("CLEAR_BANKS with CLEAR_FLAGS refused while idle");
    if (ingress_ready !== 1'b0) fail("clear not started when COMMAND_BUSY fell after both commands");
    check_flags("flags after both commands", 1'b0, 1'b0);
    wait_ready(400, "after both commands");

    // Refused while a pass is open, and while draining
    for (int k = 0; k < 40; k++) send(make_beat(90 + k % 3, k % ROWS, 1'b0));
    pclk_wait(9);
    check_status("STATUS with a pass open", 32'h0000_0008, 32'h0000_0038);
    fork
      for (int k = 0; k < 200; k++) send(make_beat(90 + k % 3, k % ROWS, 1'b0));
      begin
        command(CLEAR_BANKS, "CLEAR_BANKS in an open pass", refused);
        if (refused !== 1'b1) fail("CLEAR_BANKS accepted while a pass is open");
      end
    join
    egress_mode = READY_LOW;
    send(make_beat(93, 0, 1'b1));
    clk_wait(120);
    check_status("STATUS while draining", 32'h0000_0010, 32'h0000_0038);
    command(CLEAR_BANKS, "CLEAR_BANKS during a drain", refused);
    if (refused !== 1'b1) fail("CLEAR_BANKS accepted while a drain is due");
    egress_mode = READY_HIGH;
    wait_drained(DRAIN_BEATS * 2, "drain after refused clears");
    check_idle("after refused clears");

    // A beat against the clear's first cycle at each phase
    same_cycle_hits = 0;
    refused_count = 0;
    accepted_count = 0;
    for (int offset = calibration - 5; offset <= calibration + 4; offset++) begin
      longint taken_cycle;
      longint fall_before;
      fall_before = ready_fall_cycle;
      taken_cycle = -1;
      fork
        command(CLEAR_BANKS, "CLEAR_BANKS against a beat", refused);
        begin
          @(apb_completed);
          #(SAMPLE_AHEAD_NS + CLK_DRIVE_NS);
          if (offset > 0) clk_wait(offset);
          send(make_beat(120 + offset, offset & 3, 1'b0));
          taken_cycle = last_accept_cycle;
        end
      join
      if (refused) begin
        refused_count = refused_count + 1;
      end else begin
        accepted_count = accepted_count + 1;
        if (ready_fall_cycle != fall_before && taken_cycle == ready_fall_cycle - 1)
          same_cycle_hits = same_cycle_hits + 1;
      end
      wait_ready(600, "after CLEAR_BANKS against a beat");
      clk_wait(20);
      send(make_beat(250, 1, 1'b1));
      wait_drained(DRAIN_BEATS * 2, "pass after CLEAR_BANKS against a beat");
    end
    $display("clear: beat against CLEAR_BANKS at 10 phases, %0d refused, %0d accepted, %0d taken in the clear's first cycle",
             refused_count, accepted_count, same_cycle_hits);
    if (same_cycle_hits == 0) $display("NOTE: no phase took the beat in the cycle the clear started");
    check_idle("clear end");
  endtask

  // TEST: MEMORY TEST AROUND A DRAIN
  // The limit counts from bist_enable, so a memory test that waits for no drain must end near 5,200 cycles.
  task automatic wait_bist_done(input string what, input int limit);
    while (!bist_done_seen) begin
      @(clk_sample);
      if (cycle > bist_rise_cycle + limit) begin
        fail($sformatf("%s: bist_done not raised %0d cycles after bist_enable", what, cycle - bist_rise_cycle));
        break;
      end
    end
    clk_wait(1);
  endtask

  task automatic bist_stop(input string what);
    set_bist(1'b0);
    wait_ready(CLEAR_CYCLES + 1200, what);
  endtask

  task automatic test_bist_drain();
    // Rise as the last beat is taken, egress_ready low at first
    egress_mode = READY_LOW;
    send_random_pass(200, 4, 1'b1);
    #(0.3);
    set_bist(1'b1);
    clk_wait(200);
    egress_mode = READY_HIGH;
    wait_drained(DRAIN_BEATS * 2, "drain under bist_enable");
    clk_wait(1200);
    check_status("STATUS in a memory test after a drain", 32'h0000_0040, 32'h0004_00F8);
    if (bist_done_seen) fail("bist_done rose before the memory test could finish");
    bist_stop("memory test stopped after a drain");
    check_idle("after the first stopped memory test");
    send_random_pass(64, 9, 1'b1);
    wait_drained(DRAIN_BEATS * 2, "pass after a stopped memory test");

    // Rise in the middle of a drain held by egress_ready low
    egress_mode = READY_HIGH;
    send_random_pass(200, 4, 1'b1);
    wait_egress_index(400, DRAIN_BEATS);
    egress_mode = READY_LOW;
    clk_wait(20);
    #(0.45);
    set_bist(1'b1);
    clk_wait(300);
    egress_mode = READY_RANDOM;
    egress_percent = 50;
    wait_drained(DRAIN_BEATS * 4, "drain interrupted by bist_enable");
    egress_mode = READY_HIGH;
    clk_wait(800);
    bist_stop("memory test stopped after a held drain");
    check_idle("after the second stopped memory test");
    send_random_pass(64, 9, 1'b1);
    wait_drained(DRAIN_BEATS * 2, "pass after the second stopped memory test");

    // Rise at the first beat of a drain with egress_ready high
    send_random_pass(128, 4, 1'b1);
    while (egress_valid !== 1'b1) @(clk_sample);
    #(0.2);
    set_bist(1'b1);
    wait_drained(DRAIN_BEATS * 2, "drain with bist_enable at its first beat");
    clk_wait(300);
    bist_stop("memory test stopped early");
    send_random_pass(256, 3, 1'b1);
    wait_drained(DRAIN_BEATS * 2, "bist drain end");
    check_idle("bist drain end");
  endtask

  // TEST: MEMORY TEST PASSES, A PASS ABANDONED
  task automatic test_bist_pass();
    logic refused;
    longint full_samples;
    bit buffer_full;

    // CONTROL returns to 0 in the APB reset, and the core must get that value
    apb_write(CONTROL_ADDRESS, 32'h1);
    apb_check(CONTROL_ADDRESS, 32'h1, 32'hFFFF_FFFF, "CONTROL");
    pclk_wait(12);
    apb_reset_pulse(60.0, "presetn before the memory test");

    // Abandon a pass with beats waiting in the input buffer
    egress_mode = READY_HIGH;
    buffer_full = 1'b0;
    fork
      begin
        for (int k = 0; k < 300; k++) send(make_beat(77, 2, k == 299));
      end
      begin
        while (accepted_total < 60) @(clk_sample);
        // Repeats of one row stall issue, so a refused offer means the buffer holds two beats.
        forever begin
          @(clk_sample);
          if (ingress_valid === 1'b1 && ingress_ready === 1'b0) break;
        end
        buffer_full = 1'b1;
        #(0.3);
        set_bist(1'b1);
        clk_wait(100);
        command(CLEAR_BANKS, "CLEAR_BANKS in a memory test", refused);
        if (refused !== 1'b1) fail("CLEAR_BANKS accepted during a memory test");
        pclk_wait(10);
        check_status("STATUS in a memory test after an abandoned pass", 32'h0004_0040, 32'h0004_0058);
        wait_bist_done("memory test", BIST_CYCLE_LIMIT);
        if (bist_fail !== 1'b0) fail("bist_fail high in a memory test of good macros");
        pclk_wait(9);
        apb_check(BIST_MASK_ADDRESS, 32'd0, 32'hFFFF_FFFF, "BIST_MASK after a good memory test");
        check_status("STATUS after a good memory test", 32'h0000_0080, 32'h0000_0180);
        clk_wait(200);
        $display("bist: bist_done rose %0d cycles after bist_enable", bist_done_cycle - bist_rise_cycle);
        bist_stop("after a good memory test");
      end
    join
    if (!buffer_full) fail("the input buffer never filled before the memory test");
    wait_drained(DRAIN_BEATS * 2, "pass after an abandoned pass");
    check_idle("after the abandoned pass");

    // A core reset clears the sticky flags
    core_reset_assert();
    #(50.0);
    core_release_and_read("reset after the memory test");
    wait_ready(400, "reset after the memory test");
    wait_core_answer("reset after the memory test");
    check_idle("bist pass end");
  endtask

  // TEST: MEMORY TEST FAILS THROUGH BIST_INVERT
  task automatic test_bist_fail();
    // CONTROL written while the core is in reset
    core_reset_assert();
    apb_during_core_reset("BIST_INVERT written in a core reset", 32'h1);
    core_release_and_read("after BIST_INVERT written in reset");
    wait_ready(400, "after BIST_INVERT written in reset");
    wait_core_answer("after BIST_INVERT written in reset");
    send_random_pass(64, 5, 1'b1);
    wait_drained(DRAIN_BEATS * 2, "pass before the failing memory test");

    set_bist(1'b1);
    wait_bist_done("inverted memory test", BIST_CYCLE_LIMIT);
    if (bist_fail !== 1'b1) fail("bist_fail low with BIST_INVERT set");
    expected_bist_mask = 8'hFF;
    pclk_wait(9);
    apb_check(BIST_MASK_ADDRESS, 32'hFF, 32'hFFFF_FFFF, "BIST_MASK with BIST_INVERT");
    check_status("STATUS after a failing memory test", 32'h0000_0180, 32'h0000_0180);
    $display("bist: bist_done rose %0d cycles after bist_enable", bist_done_cycle - bist_rise_cycle);
    bist_stop("after the failing memory test");
    check_idle("BIST_MASK kept after the memory test");
    send_random_pass(64, 5, 1'b1);
    wait_drained(DRAIN_BEATS * 2, "pass after the failing memory test");

    // The mask clears in a core reset; CONTROL is kept and sent again
    core_reset_assert();
    #(50.0);
    core_release_and_read("reset after the failing memory test");
    wait_ready(400, "reset after the failing memory test");
    wait_core_answer("reset after the failing memory test");
    check_idle("after the reset that clears BIST_MASK");

    // Writes faster than the crossing reach the core in order
    pclk_wait(1);
    begin
      logic [31:0] data;
      logic error;
      bit abandoned;
      apb_access(1'b1, CONTROL_ADDRESS, 32'h0, data, error, abandoned, 0);
      apb_access(1'b1, CONTROL_ADDRESS, 32'h1, data, error, abandoned, 0);
      apb_access(1'b1, CONTROL_ADDRESS, 32'h0, data, error, abandoned, 0);
      control_value = 32'h0;
    end
    set_bist(1'b1);
    wait_bist_done("memory test after quick CONTROL writes", BIST_CYCLE_LIMIT);
    if (bist_fail !== 1'b0) fail("bist_fail high after CONTROL was written back to 0");
    pclk_wait(9);
    apb_check(BIST_MASK_ADDRESS, 32'h0, 32'hFFFF_FFFF, "BIST_MASK after CONTROL was written back to 0");
    bist_stop("after the second memory test");
    send_random_pass(128, 5, 1'b1);
    wait_drained(DRAIN_BEATS * 2, "bist fail end");
    check_idle("bist fail end");
  endtask

  // WATCHDOG
  always begin
    @(clk_sample);
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  // MAIN
  initial begin
    clear_accumulators();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    trace = $test$plusargs("trace");
    cycle_limit = (test_name == "virus") ? VIRUS_CYCLE_LIMIT : 45000;
    if (test_name == "reset_min") begin
      test_reset_min();
    end else begin
      power_up();
      if (test_name == "sustained") cycle_limit = 45000 * 8 / lanes;
      case (test_name)
        "sustained": test_sustained();
        "virus": test_virus();
        "cases": test_cases();
        "hazards": test_hazards();
        "ordered_rate": test_ordered_rate();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "clear": test_clear();
        "bist_drain": test_bist_drain();
        "bist_pass": test_bist_pass();
        "bist_fail": test_bist_fail();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
    end
    clk_wait(20);
    if (expected_egress.size() != 0 || drains_pending != 0) fail("a drain was still due at the end");
    $display("%s: %0d cycles", test_name, cycle);

    // Ordered passes after the named test
    if ($test$plusargs("ordered_rate")) begin
      cycle_limit = cycle_limit + ORDERED_CYCLE_LIMIT;
      test_ordered_rate();
      clk_wait(20);
      if (expected_egress.size() != 0 || drains_pending != 0) fail("a drain was still due after the ordered passes");
      $display("ordered_rate: %0d cycles", cycle);
    end
    finish_run();
  end

endmodule
