--- a/tb/eag_tb.sv
+++ b/tb/eag_tb.sv
@@ -30,6 +30,10 @@
   localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
   localparam logic [11:0] BIST_MASK_ADDRESS = 12'h010;
   localparam logic [11:0] PASS_COUNT_ADDRESS = 12'h014;
+  localparam logic [11:0] STALL_CYCLES_ADDRESS = 12'h018;
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam int STALL_LIMIT = 24'hFF_FFFF;
+  localparam int RELEASE_EDGES = 2;            // edges after rst_n rises at which the core is still in reset
   localparam logic [31:0] CLEAR_BANKS = 32'h1;
   localparam logic [31:0] CLEAR_FLAGS = 32'h2;
   localparam int CORE_RESET_BIT = 0;
@@ -224,6 +228,7 @@
       clk = 1'b0;
       #(clk_low_ns - SAMPLE_AHEAD_NS);
       cycle = cycle + 1;
+      clk_sample_ns = $realtime;
       -> clk_sample;
       #(SAMPLE_AHEAD_NS);
     end
@@ -286,6 +291,48 @@
   longint ready_fall_cycle = -1;
   logic ready_previous = 1'b0;
 
+  // STALL REFERENCE
+  // Refused offers as the ports show them, as bounds on STALL_CYCLES. The edge at which a CLEAR_FLAGS acts is
+  // not seen at the ports: from the COMMAND write until COMMAND_BUSY is seen low, the high bound counts on as
+  // if nothing were cleared and the refusals of the window are counted apart. A reset in the window leaves
+  // the bounds wide until the next command.
+  int stall_low = 0;
+  int stall_high = 0;
+  int stall_window = 0;
+  bit stall_clear_pending = 1'b0;
+  realtime stall_change_ns = 0.0;
+  realtime clk_sample_ns = 0.0;
+
+  function automatic int saturated_increment(input int count);
+    return (count < STALL_LIMIT) ? count + 1 : count;
+  endfunction
+
+  function automatic void count_refusal();
+    stall_low = saturated_increment(stall_low);
+    stall_high = saturated_increment(stall_high);
+    stall_window = saturated_increment(stall_window);
+    stall_change_ns = $realtime;
+  endfunction
+
+  function automatic void stall_clear_sent();
+    stall_clear_pending = 1'b1;
+    stall_window = 0;
+  endfunction
+
+  function automatic void stall_clear_seen();
+    if (stall_clear_pending) begin
+      stall_low = 0;
+      stall_high = stall_window;
+      stall_clear_pending = 1'b0;
+    end
+  endfunction
+
+  // The command may or may not have acted
+  function automatic void stall_clear_lost();
+    if (stall_clear_pending) stall_low = 0;
+    stall_clear_pending = 1'b0;
+  endfunction
+
   function automatic void clear_accumulators();
     for (int n = 0; n < NODES; n++)
       for (int r = 0; r < ROWS; r++)
@@ -308,6 +355,9 @@
     model_egress.delete();
     egress_index = 0;
     drain_waiting = 1'b0;
+    stall_low = 0;
+    stall_high = 0;
+    stall_clear_pending = 1'b0;
   endfunction
 
   function automatic void scoreboard_accept(input beat_t beat);
@@ -420,6 +470,8 @@
         if (ingress_ready === 1'b1 && ready_previous !== 1'b1) ready_rise_cycle = cycle;
         if (ingress_ready !== 1'b1 && ready_previous === 1'b1) ready_fall_cycle = cycle;
         if (ingress_valid === 1'b1 && ingress_ready !== 1'b1) stall_samples = stall_samples + 1;
+        if (ingress_valid === 1'b1 && ingress_ready !== 1'b1 && cycle > core_release_cycle + RELEASE_EDGES)
+          count_refusal();
         if (ingress_valid === 1'b1 && ingress_ready === 1'b1)
           scoreboard_accept({ingress_node, ingress_row, ingress_last, ingress_message, ingress_weight});
       end
@@ -549,9 +601,10 @@
     join_none
   endtask
 
+  // A release after a sample is already seen by the edge of that sample
   task automatic core_reset_release();
     rst_n = 1'b1;
-    core_release_cycle = cycle;
+    core_release_cycle = ($realtime - clk_sample_ns < SAMPLE_AHEAD_NS) ? cycle - 1 : cycle;
   endtask
 
   logic [31:0] control_value = 32'd0;
@@ -560,6 +613,7 @@
     presetn = 1'b0;
     apb_armed = 1'b1;
     control_value = 32'd0;
+    stall_clear_lost();
     fork
       begin
         #0.05;
@@ -574,6 +628,7 @@
 
   // APB
   longint apb_complete_cycle = -1;
+  realtime apb_setup_end_ns = 0.0;
   longint command_complete_cycle = -1;
 
   // Waits so that an access started now has its setup phase in the first pclk cycle after a release.
@@ -596,6 +651,7 @@
     paddr = address;
     pwdata = write ? data : random32();
     @(posedge pclk);
+    apb_setup_end_ns = $realtime;
     #(PCLK_DRIVE_NS);
     penable = 1'b1;
     waits = 0;
@@ -616,6 +672,8 @@
     read_data = prdata;
     error = pslverr;
     apb_complete_cycle = cycle;
+    if (write && !abandoned && error === 1'b0 && address[11:2] == COMMAND_ADDRESS[11:2] && data[1])
+      stall_clear_sent();
     -> apb_completed;
     @(posedge pclk);
     #(PCLK_DRIVE_NS);
@@ -663,6 +721,7 @@
     apb_read(STATUS_ADDRESS, status);
     if (status[CORE_RESET_BIT] === 1'b1 && (status & CORE_FIELDS) !== 32'd0)
       fail($sformatf("STATUS %08h shows core fields with CORE_RESET set", status));
+    if (status[CORE_RESET_BIT] === 1'b0 && status[COMMAND_BUSY_BIT] === 1'b0) stall_clear_seen();
   endtask
 
   task automatic wait_core_answer(input string what);
@@ -725,6 +784,36 @@
     apb_check(PASS_COUNT_ADDRESS, 32'(passes_drained & 16'hFFFF), 32'h0000_FFFF, {what, ", PASS_COUNT"});
     apb_check(BIST_MASK_ADDRESS, {24'd0, expected_bist_mask}, 32'h0000_00FF, {what, ", BIST_MASK"});
     apb_check(CONTROL_ADDRESS, control_value, 32'hFFFF_FFFF, {what, ", CONTROL"});
+    check_stall_cycles({what, ", STALL_CYCLES"});
+  endtask
+
+  // Compares a read of STALL_CYCLES, whose data were taken at the end of the setup phase, with the reference.
+  function automatic void compare_stall_cycles(input string what, input logic [31:0] data, input int low,
+                                               input int high);
+    if (data[31:24] !== 8'd0 || data[23:0] < 24'(low) || data[23:0] > 24'(high)) begin
+      if (low == high) fail($sformatf("%s: STALL_CYCLES reads %08h, expected %08h", what, data, low));
+      else fail($sformatf("%s: STALL_CYCLES reads %08h, expected %08h to %08h", what, data, low, high));
+    end
+  endfunction
+
+  // A change shows within 8 pclk cycles, so the read waits that long after the last refusal.
+  task automatic read_stall_cycles(input string what, output logic [31:0] data);
+    int low;
+    for (int attempt = 0; $realtime < stall_change_ns + 8.0 * PCLK_PERIOD_NS; attempt++) begin
+      if (attempt == 100) begin
+        fail($sformatf("%s: ingress still refused after 100 pclk cycles", what));
+        break;
+      end
+      pclk_wait(1);
+    end
+    low = stall_clear_pending ? 0 : stall_low;
+    apb_read(STALL_CYCLES_ADDRESS, data);
+    compare_stall_cycles(what, data, low, stall_high);
+  endtask
+
+  task automatic check_stall_cycles(input string what);
+    logic [31:0] data;
+    read_stall_cycles(what, data);
   endtask
 
   task automatic check_flags(input string what, input logic overflow, input logic invalid);
@@ -740,11 +829,16 @@
     check_status(what, expected, mask);
   endtask
 
+  function automatic logic [31:0] config_value();
+    return {16'd256, REVISION, 4'd4, 8'(lanes)};
+  endfunction
+
   task automatic read_config();
     logic [31:0] data;
     apb_read(CONFIG_ADDRESS, data);
     if (data[7:0] != 8'd8 && data[7:0] != 8'd4) fail($sformatf("CONFIG LANES is %0d", data[7:0]));
-    if (data[15:8] !== 8'd4 || data[31:16] !== 16'd256) fail($sformatf("CONFIG reads %08h", data));
+    if (data[11:8] !== 4'd4 || data[31:16] !== 16'd256) fail($sformatf("CONFIG reads %08h", data));
+    if (data[15:12] !== REVISION) fail($sformatf("CONFIG REVISION is %0d, expected %0d", data[15:12], REVISION));
     lanes = (data[7:0] == 8'd4) ? 4 : 8;
   endtask
 
@@ -921,6 +1015,8 @@
              accepted_total, window, lanes);
     $display("FIGURE sustained_stall_pct %0.3f", stall_pct);
     check_idle("sustained end");
+    $display("sustained: STALL_CYCLES %0d, stall share %0.3f%% of the cycles in which a beat was offered", stall_high,
+             100.0 * real'(stall_high) / real'(stall_high + accepted_total));
   endtask
 
   // TEST: VIRUS
@@ -1277,6 +1373,7 @@
     check_status({what, ", STATUS in reset"}, 32'h0000_0001, CORE_FIELDS | 32'h1);
     apb_check(BIST_MASK_ADDRESS, 32'd0, 32'hFFFF_FFFF, {what, ", BIST_MASK in reset"});
     apb_check(PASS_COUNT_ADDRESS, 32'd0, 32'hFFFF_FFFF, {what, ", PASS_COUNT in reset"});
+    apb_check(STALL_CYCLES_ADDRESS, 32'd0, 32'hFFFF_FFFF, {what, ", STALL_CYCLES in reset"});
     apb_write(CONTROL_ADDRESS, control);
     apb_check(CONTROL_ADDRESS, control, 32'hFFFF_FFFF, {what, ", CONTROL written in reset"});
     apb_write(COMMAND_ADDRESS, CLEAR_FLAGS);
@@ -1580,9 +1677,9 @@
     fork
       send_random_pass(256, 4, 1'b1);
       begin
-        for (int k = 0; k < 3; k++) apb_check(CONFIG_ADDRESS, {16'd256, 8'd4, 8'(lanes)}, 32'hFFFF_FFFF, "CONFIG");
+        for (int k = 0; k < 3; k++) apb_check(CONFIG_ADDRESS, config_value(), 32'hFFFF_FFFF, "CONFIG");
         apb_reset_in_access(1'b0, CONFIG_ADDRESS, 12.7, RESET_MIN_NS, "presetn at its minimum in a read");
-        apb_check(CONFIG_ADDRESS, {16'd256, 8'd4, 8'(lanes)}, 32'hFFFF_FFFF, "CONFIG after presetn");
+        apb_check(CONFIG_ADDRESS, config_value(), 32'hFFFF_FFFF, "CONFIG after presetn");
       end
     join
     wait_drained(DRAIN_BEATS * 2, "APB reset at its minimum");
@@ -1638,9 +1735,9 @@
   // TEST: CLEAR AND REGISTERS
   task automatic check_registers();
     logic [31:0] data;
-    logic [11:0] unmapped [5] = '{12'h018, 12'h01C, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [5] = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
 
-    apb_check(CONFIG_ADDRESS, {16'd256, 8'd4, 8'(lanes)}, 32'hFFFF_FFFF, "CONFIG");
+    apb_check(CONFIG_ADDRESS, config_value(), 32'hFFFF_FFFF, "CONFIG");
     apb_check(CONTROL_ADDRESS, 32'd0, 32'hFFFF_FFFF, "CONTROL at reset");
     apb_write(CONTROL_ADDRESS, 32'hFFFF_FFFF);
     apb_check(CONTROL_ADDRESS, 32'h1, 32'hFFFF_FFFF, "CONTROL after writing ones");
@@ -1653,7 +1750,8 @@
     apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 1'b1);
     apb_write(BIST_MASK_ADDRESS, 32'hFFFF_FFFF, 1'b1);
     apb_write(PASS_COUNT_ADDRESS, 32'hFFFF_FFFF, 1'b1);
-    apb_check(CONFIG_ADDRESS, {16'd256, 8'd4, 8'(lanes)}, 32'hFFFF_FFFF, "CONFIG after a write");
+    apb_write(STALL_CYCLES_ADDRESS, 32'hFFFF_FFFF, 1'b1);
+    apb_check(CONFIG_ADDRESS, config_value(), 32'hFFFF_FFFF, "CONFIG after a write");
 
     // Unmapped addresses
     foreach (unmapped[i]) begin
@@ -1957,6 +2055,236 @@
     check_idle("bist fail end");
   endtask
 
+  // TEST: STALL COUNT
+  // Offers a beat at the next edges, each of which must refuse it, and then withdraws it.
+  task automatic offer_refused(input beat_t beat, input int edges, input string what);
+    longint refused_before;
+    longint taken_before;
+    refused_before = stall_samples;
+    taken_before = accepted_total;
+    drive_beat(beat);
+    repeat (edges) @(clk_sample);
+    @(posedge clk);
+    #(CLK_DRIVE_NS);
+    ingress_valid = 1'b0;
+    if (accepted_total != taken_before || stall_samples != refused_before + edges)
+      fail($sformatf("%s: %0d of %0d offers refused", what, stall_samples - refused_before, edges));
+  endtask
+
+  // Reads STALL_CYCLES with its data taken in the eighth pclk cycle after the count last changed, which is one
+  // clk edge after the last refusal.
+  task automatic check_stall_cycles_in_time(input string what);
+    logic [31:0] data;
+    logic error;
+    bit abandoned;
+    realtime change_ns;
+    change_ns = stall_change_ns + SAMPLE_AHEAD_NS + clk_period_ns;
+    forever begin
+      @(posedge pclk);
+      if ($realtime + 2.0 * PCLK_PERIOD_NS > change_ns + 8.0 * PCLK_PERIOD_NS) break;
+    end
+    #(PCLK_DRIVE_NS);
+    apb_access(1'b0, STALL_CYCLES_ADDRESS, 32'd0, data, error, abandoned, 0);
+    if (apb_setup_end_ns - change_ns > 8.0 * PCLK_PERIOD_NS || apb_setup_end_ns - change_ns <= 7.0 * PCLK_PERIOD_NS)
+      fail($sformatf("%s: read taken %0.2f ns after the change, not in the eighth pclk cycle", what,
+                     apb_setup_end_ns - change_ns));
+    if (error !== 1'b0) fail($sformatf("%s: STALL_CYCLES read with pslverr", what));
+    compare_stall_cycles({what, ", 8 pclk cycles after the change"}, data, stall_low, stall_high);
+  endtask
+
+  task automatic test_stall_count();
+    logic refused;
+    logic [31:0] data;
+    logic error;
+    bit abandoned;
+    beat_t held;
+    int clear_edge;
+    bit zero_seen;
+    bit one_seen;
+    string pattern;
+
+    egress_mode = READY_HIGH;
+    check_stall_cycles("after power-up");
+
+    // Offers in a drain held by egress_ready, each read 8 pclk cycles after the change
+    egress_mode = READY_LOW;
+    send_random_pass(64, 5, 1'b1);
+    clk_wait(30);
+    offer_refused(make_beat(5, 0, 1'b0), 37, "offers in a held drain");
+    check_stall_cycles_in_time("37 refusals in a held drain");
+    clk_wait(3);
+    offer_refused(make_beat(6, 1, 1'b0), 1, "one offer in a held drain");
+    check_stall_cycles_in_time("one refusal in a held drain");
+    egress_mode = READY_HIGH;
+    wait_drained(DRAIN_BEATS * 2, "held drain");
+    check_stall_cycles("after the held drain");
+
+    // ingress_valid low through a clear, a drain and a memory test
+    command(CLEAR_BANKS, "CLEAR_BANKS with ingress_valid low", refused);
+    if (refused !== 1'b0) fail("CLEAR_BANKS refused while the block is idle");
+    wait_ready(400, "after CLEAR_BANKS with ingress_valid low");
+    check_stall_cycles("ingress_valid low through a clear");
+    egress_mode = READY_LOW;
+    send_random_pass(64, 7, 1'b1);
+    clk_wait(40);
+    check_stall_cycles("before a drain with ingress_valid low");
+    egress_mode = READY_RANDOM;
+    egress_percent = 40;
+    wait_drained(DRAIN_BEATS * 4, "drain with ingress_valid low");
+    egress_mode = READY_HIGH;
+    check_stall_cycles("ingress_valid low through a drain");
+    set_bist(1'b1);
+    wait_bist_done("memory test with ingress_valid low", BIST_CYCLE_LIMIT);
+    check_stall_cycles("ingress_valid low through a memory test");
+    bist_stop("memory test with ingress_valid low");
+    check_stall_cycles("ingress_valid low through the clear after a memory test");
+
+    // Beats offered during a clear and during the drain that follows, the last held until taken
+    command(CLEAR_BANKS, "CLEAR_BANKS against offered beats", refused);
+    if (refused !== 1'b0) fail("CLEAR_BANKS refused while the block is idle");
+    offer_refused(make_beat(7, 2, 1'b0), 100, "offers during a clear");
+    check_stall_cycles("100 refusals during a clear");
+    egress_mode = READY_RANDOM;
+    egress_percent = 50;
+    send(make_beat(7, 3, 1'b1));
+    send(make_beat(8, 0, 1'b0));
+    send(make_beat(8, 1, 1'b1));
+    wait_drained(DRAIN_BEATS * 8, "drains with beats offered");
+    egress_mode = READY_HIGH;
+    check_stall_cycles("beats offered through a clear and a drain");
+
+    // Beats offered during a memory test
+    set_bist(1'b1);
+    clk_wait(6);
+    offer_refused(make_beat(9, 0, 1'b0), 1000, "offers during a memory test");
+    check_stall_cycles("1000 refusals during a memory test");
+    wait_bist_done("memory test with beats offered", BIST_CYCLE_LIMIT);
+
+    // A long refusal from zero, read at 0x055555 and at 0x0AAAAA, so that every bit up to bit 19 reads 1 once
+    clear_flags("CLEAR_FLAGS before a long refusal");
+    check_stall_cycles("cleared before a long refusal");
+    offer_refused(make_beat(9, 1, 1'b0), 24'h05_5555, "a long refusal to 0x055555");
+    check_stall_cycles("a long refusal to 0x055555");
+    offer_refused(make_beat(9, 2, 1'b0), 24'h05_5555, "a long refusal to 0x0AAAAA");
+    check_stall_cycles("a long refusal to 0x0AAAAA");
+    if (stall_low != 24'h0A_AAAA || stall_high != 24'h0A_AAAA)
+      fail($sformatf("the long refusal left the reference at %06h to %06h", stall_low, stall_high));
+
+    // CLEAR_FLAGS against refusals. Offers at every edge through the command show the edge at which the
+    // count restarts, counted from the write. Single offers around that edge then fall on either side of it,
+    // and every refusal before it is cleared.
+    drive_beat(make_beat(10, 0, 1'b0));
+    command(CLEAR_FLAGS, "CLEAR_FLAGS against refusals at every edge", refused);
+    clk_wait(4);
+    idle(0);
+    clear_edge = stall_window;
+    read_stall_cycles("refusals at every edge through CLEAR_FLAGS", data);
+    clear_edge = clear_edge - int'(data[23:0]) + 1;
+    $display("stall_count: CLEAR_FLAGS restarted the count at the refusal %0d edges after its write", clear_edge);
+    if (clear_edge < 5 || clear_edge > 200) begin
+      fail($sformatf("CLEAR_FLAGS restarted the count %0d edges after its write, not 5 to 200", clear_edge));
+    end else begin
+      zero_seen = 1'b0;
+      one_seen = 1'b0;
+      pattern = "";
+      for (int edge_index = clear_edge - 3; edge_index <= clear_edge + 3; edge_index++) begin
+        offer_refused(make_beat(11, 1, 1'b0), 5, "offers before CLEAR_FLAGS");
+        clk_wait(20);
+        fork
+          command(CLEAR_FLAGS, "CLEAR_FLAGS against one refusal", refused);
+          begin
+            @(apb_completed);
+            repeat (edge_index - 1) @(clk_sample);
+            @(posedge clk);
+            #(CLK_DRIVE_NS);
+            offer_refused(make_beat(11, 2, 1'b0), 1, "one offer against CLEAR_FLAGS");
+          end
+        join
+        read_stall_cycles($sformatf("one refusal %0d edges after CLEAR_FLAGS", edge_index), data);
+        if (data == 32'd0) zero_seen = 1'b1;
+        if (data == 32'd1) one_seen = 1'b1;
+        pattern = {pattern, $sformatf(" %0d", data)};
+      end
+      $display("stall_count: one refusal 3 edges before to 3 after that edge reads%s", pattern);
+      if (!zero_seen || !one_seen) fail("no single refusal fell on both sides of the edge at which CLEAR_FLAGS acts");
+    end
+
+    // APB reset alone with beats refused: the core keeps counting, and the first read finds CORE_RESET set
+    drive_beat(make_beat(12, 3, 1'b0));
+    clk_wait(10);
+    apb_reset_assert();
+    #(RESET_MIN_NS + 3.0);
+    apb_reset_release();
+    first_cycle_start();
+    apb_access(1'b0, STALL_CYCLES_ADDRESS, 32'd0, data, error, abandoned, 4);
+    if (abandoned || error !== 1'b0 || data !== 32'd0)
+      fail($sformatf("first STALL_CYCLES read after presetn rose gives %08h, pslverr %b", data, error));
+    clk_wait(40);
+    idle(0);
+    wait_core_answer("after presetn with beats refused");
+    check_stall_cycles("beats refused across an APB reset");
+
+    // The clear after the memory test, with the beat held until taken
+    held = make_beat(13, 0, 1'b1);
+    set_bist(1'b0);
+    send(held);
+    wait_drained(DRAIN_BEATS * 2, "pass after the memory test");
+    check_stall_cycles("beats offered through a memory test and its clear");
+
+    // Core reset alone in the middle of refusals. STALL_CYCLES reads 0 while CORE_RESET is set, and the count
+    // starts again after the reset, two edges after rst_n rises.
+    egress_mode = READY_LOW;
+    send_random_pass(32, 5, 1'b1);
+    clk_wait(20);
+    held = make_beat(14, 1, 1'b1);
+    drive_beat(held);
+    clk_wait(25);
+    #(0.4);
+    core_reset_assert();
+    egress_mode = READY_HIGH;
+    drive_beat(held);
+    pclk_wait(4);
+    check_status("STATUS in a core reset", 32'h0000_0001, CORE_FIELDS | 32'h1);
+    apb_check(STALL_CYCLES_ADDRESS, 32'd0, 32'hFFFF_FFFF, "STALL_CYCLES in a core reset");
+    @(posedge pclk);
+    #(PCLK_DRIVE_NS);
+    core_reset_release();
+    first_cycle_start();
+    apb_access(1'b0, STALL_CYCLES_ADDRESS, 32'd0, data, error, abandoned, 0);
+    if (error !== 1'b0 || data !== 32'd0)
+      fail($sformatf("first STALL_CYCLES read after rst_n rose gives %08h, pslverr %b", data, error));
+    send(held);
+    wait_drained(DRAIN_BEATS * 2, "pass after a core reset with a beat offered");
+    wait_core_answer("after a core reset with a beat offered");
+    check_stall_cycles("beat offered through a core reset and its clear");
+
+    // CLEAR_FLAGS with ingress_valid low
+    clear_flags("CLEAR_FLAGS with ingress_valid low");
+    check_stall_cycles("after CLEAR_FLAGS");
+    send_random_pass(64, 5, 1'b1);
+    wait_drained(DRAIN_BEATS * 2, "stall count end");
+    check_idle("stall count end");
+  endtask
+
+  // TEST: STALL COUNT SATURATION
+  // A memory test held on holds ingress_ready low for as long as the count needs to reach its limit.
+  task automatic test_stall_saturation();
+    set_bist(1'b1);
+    clk_wait(6);
+    offer_refused(make_beat(1, 0, 1'b0), STALL_LIMIT - 3, "offers up to three below the limit");
+    check_stall_cycles("three refusals below the limit");
+    offer_refused(make_beat(1, 1, 1'b0), 10, "offers past the limit");
+    check_stall_cycles("held at the limit");
+    clear_flags("CLEAR_FLAGS at the limit");
+    check_stall_cycles("cleared from the limit");
+    offer_refused(make_beat(1, 2, 1'b0), 4, "offers after the clear");
+    check_stall_cycles("counting again after the limit");
+    bist_stop("after the saturation");
+    send_random_pass(32, 5, 1'b1);
+    wait_drained(DRAIN_BEATS * 2, "stall saturation end");
+    check_idle("stall saturation end");
+  endtask
+
   // WATCHDOG
   always begin
     @(clk_sample);
@@ -1972,6 +2300,8 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
     trace = $test$plusargs("trace");
     cycle_limit = (test_name == "virus") ? VIRUS_CYCLE_LIMIT : 45000;
+    if (test_name == "stall_count") cycle_limit = 800000;
+    if (test_name == "stall_saturation") cycle_limit = STALL_LIMIT + 60000;
     if (test_name == "reset_min") begin
       test_reset_min();
     end else begin
@@ -1988,6 +2318,8 @@
         "bist_drain": test_bist_drain();
         "bist_pass": test_bist_pass();
         "bist_fail": test_bist_fail();
+        "stall_count": test_stall_count();
+        "stall_saturation": test_stall_saturation();
         default: fail($sformatf("unknown test '%s'", test_name));
       endcase
     end
