--- a/rtl/eag.v
+++ b/rtl/eag.v
@@ -115,6 +115,7 @@
   wire [7:0]   head_node;
   wire [1:0]   head_row;
   wire         buffer_empty;
+  wire         stall;
 
   eag_ingress u_ingress (
     .clk             (clk),
@@ -128,6 +129,7 @@
     .ingress_row     (ingress_row),
     .ingress_last    (ingress_last),
     .ingress_ready   (ingress_ready),
+    .stall           (stall),
     .accept_next     (accept_next),
     .pop             (pop),
     .take            (take),
@@ -451,7 +453,7 @@
   wire        control_acknowledge;
   wire        control_refused;
   wire        status_request;
-  wire [39:0] status_word;
+  wire [63:0] status_word;
   wire        status_acknowledge;
 
   eag_link_core u_link (
@@ -473,7 +475,8 @@
     .command_refused     (command_refused),
     .status_flags        (status_flags),
     .bist_mask           (status_mask),
-    .pass_count          (status_pass_count)
+    .pass_count          (status_pass_count),
+    .stall               (stall)
   );
 
   // APB REGISTERS
--- a/rtl/eag_apb.v
+++ b/rtl/eag_apb.v
@@ -19,7 +19,7 @@
   input         control_acknowledge,
   input         control_refused,      // held by the core with control_acknowledge
   input         status_request,
-  input  [39:0] status_word,          // {PASS_COUNT, BIST_MASK, STATUS[18:3]}
+  input  [63:0] status_word,          // {STALL_CYCLES, PASS_COUNT, BIST_MASK, STATUS[18:3]}
   output        status_acknowledge
 );
 
@@ -29,6 +29,8 @@
   localparam [9:0] STATUS = 10'd3;
   localparam [9:0] BIST_MASK = 10'd4;
   localparam [9:0] PASS_COUNT = 10'd5;
+  localparam [9:0] STALL_CYCLES = 10'd6;
+  localparam [3:0] REVISION = 4'd1;
 
   reg        ready_reg;
   reg [31:0] read_reg;
@@ -43,7 +45,7 @@
   reg [2:0]  word_reg;
   reg        acknowledge_reg;
   reg        core_answered;
-  reg [32:0] status_reg;           // {PASS_COUNT, BIST_MASK, STATUS[18:16], STATUS[8:3]}
+  reg [56:0] status_reg;           // {STALL_CYCLES, PASS_COUNT, BIST_MASK, STATUS[18:16], STATUS[8:3]}
 
   // CROSSING INPUTS
   wire core_reset_seen_n;
@@ -76,7 +78,7 @@
 
   // ADDRESS DECODE
   wire [9:0] index = paddr[11:2];
-  wire       mapped = (index <= PASS_COUNT);
+  wire       mapped = (index <= STALL_CYCLES);
   wire       writable = (index == CONTROL) | (index == COMMAND);
   wire       access_end = psel & penable & ready_reg;
   wire       write_strobe = access_end & pwrite & ~error_reg;
@@ -84,17 +86,19 @@
   wire [15:0] core_flags = core_reset ? 16'd0 : {status_reg[8:6], 7'd0, status_reg[5:0]};
   wire [7:0]  core_mask = core_reset ? 8'd0 : status_reg[16:9];
   wire [15:0] core_passes = core_reset ? 16'd0 : status_reg[32:17];
+  wire [23:0] core_stalls = core_reset ? 24'd0 : status_reg[56:33];
   wire [7:0]  lanes = LANES;
 
   reg [31:0] read_value;
 
   always @(*) begin
     case (index)
-      CONFIG: read_value = {16'd256, 4'd0, 4'd4, lanes};
+      CONFIG: read_value = {16'd256, REVISION, 4'd4, lanes};
       CONTROL: read_value = {31'd0, bist_invert};
       STATUS: read_value = {13'd0, core_flags, clear_refused, busy, core_reset};
       BIST_MASK: read_value = {24'd0, core_mask};
       PASS_COUNT: read_value = {16'd0, core_passes};
+      STALL_CYCLES: read_value = {8'd0, core_stalls};
       default: read_value = 32'd0;
     endcase
   end
@@ -203,7 +207,7 @@
   // STATUS bits 9 to 15 are not defined, so they are not kept
   always @(posedge pclk) begin
     if (end_active & (status_request_sync != status_taken))
-      status_reg <= {status_word[39:16], status_word[15:13], status_word[5:0]};
+      status_reg <= {status_word[63:16], status_word[15:13], status_word[5:0]};
   end
 
   assign status_acknowledge = status_taken;
--- a/rtl/eag_ingress.v
+++ b/rtl/eag_ingress.v
@@ -11,6 +11,7 @@
   input  [1:0]   ingress_row,
   input          ingress_last,
   output         ingress_ready,
+  output         stall,            // a beat was offered and refused at the previous edge
   input          accept_next,      // control lets beats in during the next cycle
   input          pop,              // head leaves for issue at this edge
   output         take,
@@ -63,6 +64,20 @@
     end
   end
 
+  // STALL SAMPLE
+  // The one register on ingress_valid. It reads the ready register and not the port, so that the
+  // port path keeps its single load; the count therefore lags the port by one cycle.
+  reg stall_reg;
+
+  always @(posedge clk) begin
+    if (!reset_n)
+      stall_reg <= 1'b0;
+    else
+      stall_reg <= ingress_valid & ~ready_reg;
+  end
+
+  assign stall = stall_reg;
+
   // CAPTURE CLOCK GATES
   wire slot0_clk;
   wire slot1_clk;
--- a/rtl/eag_link_core.v
+++ b/rtl/eag_link_core.v
@@ -8,7 +8,7 @@
   output        control_acknowledge,
   output        control_refused,
   output        status_request,
-  output [39:0] status_word,          // {PASS_COUNT, BIST_MASK, STATUS[18:3]}
+  output [63:0] status_word,          // {STALL_CYCLES, PASS_COUNT, BIST_MASK, STATUS[18:3]}
   input         status_acknowledge,
   output        bist_invert,
   output        command_valid,        // one cycle per command
@@ -18,7 +18,8 @@
   input         command_refused,      // with command_done
   input  [15:0] status_flags,         // STATUS[18:3]
   input  [7:0]  bist_mask,
-  input  [15:0] pass_count
+  input  [15:0] pass_count,
+  input         stall                 // a refused beat, one cycle late
 );
 
   reg        invert_reg;
@@ -29,7 +30,8 @@
   reg        command_wait;
   reg        refused_reg;
   reg        request_reg;
-  reg [39:0] status_reg;
+  reg [63:0] status_reg;
+  reg [23:0] stall_count;
 
   // CROSSING INPUTS
   wire apb_reset_seen_n;
@@ -104,6 +106,17 @@
   assign command_clear_banks = command_reg[0];
   assign command_clear_flags = command_reg[1];
 
+  // STALL COUNT
+  // It clears at the same edge as the sticky flags, and a refusal sampled at that edge still counts.
+  always @(posedge clk) begin
+    if (!reset_n)
+      stall_count <= 24'd0;
+    else if (valid_reg & command_reg[1])
+      stall_count <= 24'd0;
+    else if (stall & ~&stall_count)
+      stall_count <= stall_count + 24'd1;
+  end
+
   // STATUS SENDER
   // The status is sent again as soon as the previous word is acknowledged.
   wire status_send = end_active & (request_reg == status_acknowledge_sync);
@@ -117,7 +130,7 @@
 
   always @(posedge clk) begin
     if (status_send)
-      status_reg <= {pass_count, bist_mask, status_flags};
+      status_reg <= {stall_count, pass_count, bist_mask, status_flags};
   end
 
   assign status_request = request_reg;
