`timescale 1ns/1ps

module eag_stall_saturation_tb;

  // TIMING
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real PCLK_DRIVE_NS = 1.0;
  localparam real CLK_PHASE_NS = 0.37;
  localparam real CLK_DRIVE_NS = 0.1;
  localparam int CYCLE_LIMIT = 200000;

  // REGISTERS
  localparam logic [11:0] CONFIG_ADDRESS = 12'h000;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] STALL_CYCLES_ADDRESS = 12'h018;
  localparam logic [31:0] CLEAR_FLAGS = 32'h2;
  localparam int CORE_RESET_BIT = 0;
  localparam int COMMAND_BUSY_BIT = 1;
  localparam int ABANDONED_BIT = 18;
  localparam logic [23:0] STALL_LIMIT = 24'hFF_FFFF;

  // The count is set this far below the limit, since counting up from 0 takes 16.8 million refused cycles
  localparam int START_BELOW_LIMIT = 200;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ingress_valid = 1'b0;
  logic ingress_ready;
  logic [127:0] ingress_message = '0;
  logic [127:0] ingress_weight = '0;
  logic [7:0] ingress_node = 8'd1;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .bist_enable(bist_enable),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // RUN STATE
  int errors = 0;
  string first_error = "";
  longint cycle = 0;
  longint refusals = 0;
  longint beats_taken = 0;
  real clk_period_ns = 1.111;
  real clk_high_ns = 0.556;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 40) $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (first_error == "") first_error = message;
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in the stall saturation run, first: %s", errors, first_error);
    $finish;
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    #(CLK_PHASE_NS);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_period_ns - clk_high_ns);
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // INGRESS MONITOR
  // Inputs change just after a rising edge and ingress_ready only at one, so the values at the falling edge
  // are those of the next rising edge.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b1 && ingress_valid === 1'b1) begin
      if (ingress_ready === 1'b0) refusals = refusals + 1;
      else beats_taken = beats_taken + 1;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #(CLK_DRIVE_NS);
  endtask

  task automatic wait_ready(input int limit, input string after);
    for (int wait_cycles = 0; ingress_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == limit) begin
        fail($sformatf("ingress_ready still low %0d cycles after %s", limit, after));
        break;
      end
      clk_wait(1);
    end
  endtask

  // Offers a beat at the next edges, each of which must refuse it
  task automatic offer_refused(input int edges, input string what);
    longint refused_before;
    longint taken_before;
    clk_wait(1);
    refused_before = refusals;
    taken_before = beats_taken;
    ingress_valid = 1'b1;
    repeat (edges) @(negedge clk);
    clk_wait(1);
    ingress_valid = 1'b0;
    if (beats_taken != taken_before || refusals != refused_before + edges)
      fail($sformatf("%s: %0d of %0d offers refused", what, refusals - refused_before, edges));
  endtask

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) break;
      waits = waits + 1;
      if (waits > 20) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    read_data = prdata;
    if (pslverr !== 1'b0) fail($sformatf("APB access to %03h completed with pslverr", address));
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  // The copy shows a change within 8 pclk cycles, so every read here waits 10 after the last refusal
  task automatic check_stall_cycles(input logic [23:0] expected, input string what);
    logic [31:0] data;
    repeat (10) @(posedge pclk);
    apb_read(STALL_CYCLES_ADDRESS, data);
    if (data !== {8'd0, expected}) fail($sformatf("%s: STALL_CYCLES reads %08h, expected %08h", what, data, expected));
  endtask

  task automatic check_abandoned(input logic expected, input string what);
    logic [31:0] status;
    repeat (10) @(posedge pclk);
    apb_read(STATUS_ADDRESS, status);
    if (status[CORE_RESET_BIT] !== 1'b0 || status[ABANDONED_BIT] !== expected)
      fail($sformatf("%s: STATUS reads %08h, expected ABANDONED %b", what, status, expected));
  endtask

  // The count is written into the core's register directly, between edges and with no refusal in flight
  task automatic set_count(input logic [23:0] value);
    clk_wait(4);
    @(negedge clk);
    dut.u_link.stall_count = value;
    clk_wait(1);
  endtask

  // POWER-UP
  task automatic power_up();
    logic [31:0] data;
    #(0.2);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(63.0);
    presetn = 1'b1;
    #(7.1);
    rst_n = 1'b1;
    wait_ready(400, "power-up");
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(STATUS_ADDRESS, data);
      if (data[CORE_RESET_BIT] === 1'b0) break;
      if (attempt == 39) fail("CORE_RESET still set after 40 reads");
    end
    apb_read(CONFIG_ADDRESS, data);
    if (data[7:0] !== 8'd8 || data[15:12] !== 4'd1)
      fail($sformatf("CONFIG reads %08h, expected eight lanes and REVISION 1", data));
  endtask

  task automatic clear_flags();
    logic [31:0] status;
    apb_write(COMMAND_ADDRESS, CLEAR_FLAGS);
    for (int attempt = 0; attempt < 30; attempt++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status[COMMAND_BUSY_BIT] === 1'b0) return;
    end
    fail("COMMAND_BUSY still set 30 reads after CLEAR_FLAGS");
  endtask

  // MAIN
  // A memory test held on keeps ingress_ready low, and the beat taken before it leaves an abandoned pass, so
  // that ABANDONED is set beside the count when CLEAR_FLAGS clears both.
  initial begin
    power_up();
    check_stall_cycles(24'd0, "after power-up");

    clk_wait(1);
    ingress_valid = 1'b1;
    @(negedge clk);
    clk_wait(1);
    ingress_valid = 1'b0;
    if (beats_taken != 1) fail($sformatf("%0d beats taken before the memory test, expected 1", beats_taken));
    bist_enable = 1'b1;
    clk_wait(20);
    if (ingress_ready !== 1'b0) fail("ingress_ready high 20 cycles after bist_enable rose");
    check_abandoned(1'b1, "pass abandoned for the memory test");
    check_stall_cycles(24'd0, "memory test with ingress_valid low");

    // Up to the limit
    set_count(STALL_LIMIT - 24'(START_BELOW_LIMIT));
    check_stall_cycles(STALL_LIMIT - 24'(START_BELOW_LIMIT), "count set below the limit");
    offer_refused(START_BELOW_LIMIT - 1, "offers up to one below the limit");
    check_stall_cycles(STALL_LIMIT - 24'd1, "one below the limit");
    offer_refused(1, "the offer that reaches the limit");
    check_stall_cycles(STALL_LIMIT, "at the limit");

    // Held at the limit
    offer_refused(1, "one offer at the limit");
    check_stall_cycles(STALL_LIMIT, "one offer at the limit");
    offer_refused(5000, "offers past the limit");
    check_stall_cycles(STALL_LIMIT, "5000 offers past the limit");
    check_abandoned(1'b1, "ABANDONED kept at the limit");

    // CLEAR_FLAGS clears the count with the sticky flags
    clear_flags();
    check_stall_cycles(24'd0, "CLEAR_FLAGS at the limit");
    check_abandoned(1'b0, "CLEAR_FLAGS at the limit");
    offer_refused(5, "offers after the clear");
    check_stall_cycles(24'd5, "counting again after the clear");

    // Carry into the top bit
    set_count(24'h7F_FFFD);
    check_stall_cycles(24'h7F_FFFD, "count set below bit 23");
    offer_refused(4, "offers across bit 23");
    check_stall_cycles(24'h80_0001, "offers across bit 23");

    bist_enable = 1'b0;
    wait_ready(8000, "bist_enable fell");
    check_stall_cycles(24'h80_0001, "after the memory test and its clear");
    $display("stall_saturation: %0d refusals counted at the ports, %0d cycles", refusals, cycle);
    finish_run();
  end

endmodule
