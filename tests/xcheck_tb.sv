`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real RESET_MIN = 40.0;
  localparam real SETTLE = 0.05;            // outputs forced by a reset are read this long after it
  localparam int  IDLE_CYCLES = 20;         // clk cycles from X before the resets
  localparam int  RUN_CYCLES = 500;         // clk cycles after the release, past the clear
  localparam int  OUTPUTS = 8;

  // DESIGN
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic [11:0]   paddr = '0;
  wire           ingress_ready;
  wire           egress_valid;
  wire  [255:0]  egress_data;
  wire  [7:0]    egress_node;
  wire  [1:0]    egress_row;
  wire           egress_last;
  wire  [31:0]   prdata;
  wire           pready;
  wire           pslverr;
  wire  [15:0]   scan_out;
  wire           bist_done;
  wire           bist_fail;

  eag dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ingress_valid   (1'b0),
    .ingress_ready   (ingress_ready),
    .ingress_message (128'd0),
    .ingress_weight  (128'd0),
    .ingress_node    (8'd0),
    .ingress_row     (2'd0),
    .ingress_last    (1'b0),
    .egress_valid    (egress_valid),
    .egress_ready    (1'b1),
    .egress_data     (egress_data),
    .egress_node     (egress_node),
    .egress_row      (egress_row),
    .egress_last     (egress_last),
    .pclk            (pclk),
    .presetn         (presetn),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (1'b0),
    .paddr           (paddr),
    .pwdata          (32'd0),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .bist_enable     (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // CLOCKS
  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #PCLK_PHASE;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // CHECK WINDOWS
  // A handshake output is forced low as its reset is asserted, so it is read from then on. Every other
  // output is read from the release, when its reset has been held for the specification's minimum.
  // pslverr, bist_fail and egress_last are qualified by pready, bist_done and egress_valid, and are
  // read only while their qualifier is high. scan_out has a meaning only in shift mode. It is checked in
  // the RTL, where it is tied low, and in a netlist its unknown cycles are only counted.
  bit core_forced = 0;
  bit apb_forced = 0;
  bit released = 0;
  bit gates = 0;
  bit ready_seen = 0;
  int ready_cycle = -1;
  int cycle = 0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];             // ns
  int allowed [OUTPUTS];
  string names [OUTPUTS] = '{"ingress_ready", "egress_valid", "egress_last", "pready", "pslverr", "bist_done",
                             "bist_fail", "scan_out"};

  function automatic void sample(int index, logic [15:0] value, bit checked, bit qualified);
    if (!checked)
      return;
    if (!qualified) begin
      if ($isunknown(value))
        allowed[index]++;
      return;
    end
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_unknown[index] < 0)
        first_unknown[index] = $realtime;
    end
  endfunction

  always @(negedge clk) begin
    sample(0, ingress_ready, core_forced, 1'b1);
    sample(1, egress_valid, core_forced, 1'b1);
    sample(2, egress_last, released, egress_valid === 1'b1);
    sample(5, bist_done, released, 1'b1);
    sample(6, bist_fail, released, bist_done === 1'b1);
    sample(7, scan_out, released, !gates);
    if (released) begin
      cycle++;
      if (ingress_ready === 1'b1 && !ready_seen) begin
        ready_seen = 1;
        ready_cycle = cycle;
      end
    end
  end

  always @(negedge pclk) begin
    sample(3, pready, apb_forced, 1'b1);
    sample(4, pslverr, released, pready === 1'b1);
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    paddr = address;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 8; wait_cycle++) begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
    end
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // SEQUENCE
  // The block runs from X for a few cycles, both resets are held for their minimum length, and after the
  // release the run goes past the clear, with one read of STATUS and one of an unmapped address.
  int failed;
  logic [OUTPUTS-1:0] start_unknown;

  initial begin
    if ($test$plusargs("gates"))
      gates = 1;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
      allowed[index] = 0;
    end

    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    start_unknown = {$isunknown(ingress_ready), $isunknown(egress_valid), $isunknown(egress_last),
                     $isunknown(pready), $isunknown(pslverr), $isunknown(bist_done), $isunknown(bist_fail),
                     $isunknown(scan_out)};
    rst_n = 1'b0;
    presetn = 1'b0;
    #SETTLE;
    core_forced = 1;
    apb_forced = 1;
    #(RESET_MIN - SETTLE);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1;

    repeat (100) @(posedge clk);
    apb_read(12'h00C);
    apb_read(12'h100);
    while (cycle < RUN_CYCLES)
      @(posedge clk);

    // RESULTS
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK %s samples %0d unknown %0d first_ns %0.3f unknown_while_unqualified %0d", names[index],
               samples[index], unknown[index], first_unknown[index], allowed[index]);
      if (unknown[index] != 0)
        failed++;
    end
    // A run in which nothing was unknown before the reset would prove nothing.
    $display("XCHECK %0d outputs unknown before the reset", $countones(start_unknown));
    if (start_unknown == '0) begin
      $display("XCHECK the run did not start from X");
      failed++;
    end
    $display("XCHECK ingress_ready rose %0d cycles after the release", ready_cycle);
    if (!ready_seen) begin
      $display("XCHECK ingress_ready never rose, so the run did not reach the end of the clear");
      failed++;
    end
    if (samples[0] == 0 || samples[3] == 0 || samples[4] == 0) begin
      $display("XCHECK an output was never read");
      failed++;
    end
    $display("XCHECK result %s", failed == 0 ? "PASS" : "FAIL");
    if (failed != 0)
      $error("%0d outputs unknown after reset", failed);
    $finish;
  end

endmodule
