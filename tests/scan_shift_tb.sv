`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  // DESIGN
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           ingress_ready;
  wire           egress_valid;
  wire  [255:0]  egress_data;
  wire  [7:0]    egress_node;
  wire  [1:0]    egress_row;
  wire           egress_last;
  wire  [31:0]   prdata;
  wire           pready;
  wire           pslverr;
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
    .egress_ready    (1'b0),
    .egress_data     (egress_data),
    .egress_node     (egress_node),
    .egress_row      (egress_row),
    .egress_last     (egress_last),
    .pclk            (pclk),
    .presetn         (presetn),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .paddr           (12'd0),
    .pwdata          (32'd0),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_enable     (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // SHIFT CLOCKS
  // Both clocks shift at 100 MHz and in phase, as a tester drives them.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // CHAIN TABLE
  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int segment;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) || length[chain] < 1) begin
        $fatal(1, "no length or polarity given for chain %0d", chain);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    segment = longest + 16;
    cycles = 3 * segment;
  end

  // PATTERNS
  // Each chain gets an alternating segment, then a single one walking through zeros, then a single zero
  // walking through ones. The lone bit sits at an offset of its own in each chain, and every segment is
  // longer than the longest chain, so a chain that is one cell short or long cannot match.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < segment)
      return logic'((cycle + chain) % 2);
    if (cycle < 2 * segment)
      return logic'(cycle == segment + chain);
    return logic'(cycle != 2 * segment + chain);
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge and is taken at the next rising edge; scan_out is sampled on the
  // falling edge, so a chain of n cells gives back at cycle t the bit that went in at cycle t - n.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int failed;

  initial begin
    logic expected;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ logic'(inverted[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inverted %0d checked %0d mismatches %0d unknown %0d first_bad %0d",
               chain, length[chain], inverted[chain], checked[chain], mismatches[chain], unknown[chain],
               first_bad[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    if (failed != 0)
      $error("%0d scan chains failed to shift", failed);
    $finish;
  end

endmodule
