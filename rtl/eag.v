// Damselfish-EAG edge-to-node scatter aggregator.
module eag #(
  parameter LANES = 8
) (
  input          clk,
  input          rst_n,
  input          ingress_valid,
  output         ingress_ready,
  input  [127:0] ingress_message,
  input  [127:0] ingress_weight,
  input  [7:0]   ingress_node,
  input  [1:0]   ingress_row,
  input          ingress_last,
  output         egress_valid,
  input          egress_ready,
  output [255:0] egress_data,
  output [7:0]   egress_node,
  output [1:0]   egress_row,
  output         egress_last,
  input          pclk,
  input          presetn,
  input          psel,
  input          penable,
  input          pwrite,
  input  [11:0]  paddr,
  input  [31:0]  pwdata,
  output [31:0]  prdata,
  output         pready,
  output         pslverr,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          bist_enable,
  output         bist_done,
  output         bist_fail
);

  // A drain read frees its credit five cycles after it leaves, so five entries keep the drain at one row a cycle
  localparam EGRESS_DEPTH = 5;

  // PARAMETER CHECK
  // Any lane count but 4 or 8 instantiates a module that does not exist, which stops elaboration.
  generate
    if (LANES != 4 && LANES != 8) begin : g_lanes_illegal
      eag_lanes_must_be_4_or_8 u_illegal ();
    end
  endgenerate

  // RESETS
  wire reset_n;
  wire preset_n;

  eag_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  eag_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_in_n (presetn),
    .test_mode  (test_mode),
    .reset_n    (preset_n)
  );

  // The handshake outputs fall with their reset at once. Each gets a synchronizer of its own, so that
  // the ready paths do not pass through the reset trees of the whole domain.
  // The ingress and egress ones sit at opposite edges of the die. They need no test bypass: in test mode
  // the gates they feed are still released two clock edges after the reset port, and the handshake
  // registers behind them are scan cells.
  wire ingress_port_reset_n;
  wire egress_port_reset_n;
  wire apb_port_reset_n;

  eag_reset_sync #(.TEST_BYPASS(0)) u_ingress_port_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (ingress_port_reset_n)
  );

  eag_reset_sync #(.TEST_BYPASS(0)) u_egress_port_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (egress_port_reset_n)
  );

  eag_reset_sync #(.TEST_BYPASS(0)) u_apb_port_reset (
    .clk        (pclk),
    .reset_in_n (presetn),
    .test_mode  (test_mode),
    .reset_n    (apb_port_reset_n)
  );

  // BIST REQUEST
  wire bist_enable_sync;

  eag_sync u_bist_sync (
    .clk (clk),
    .d   (bist_enable),
    .q   (bist_enable_sync)
  );

  // INGRESS
  wire         take;
  wire         take_last;
  wire         accept_next;
  wire         pop;
  wire         head_valid;
  wire [127:0] head_message;
  wire [127:0] head_weight;
  wire [7:0]   head_node;
  wire [1:0]   head_row;
  wire         buffer_empty;

  eag_ingress u_ingress (
    .clk             (clk),
    .reset_n         (reset_n),
    .port_reset_n    (ingress_port_reset_n),
    .scan_en         (scan_en),
    .ingress_valid   (ingress_valid),
    .ingress_message (ingress_message),
    .ingress_weight  (ingress_weight),
    .ingress_node    (ingress_node),
    .ingress_row     (ingress_row),
    .ingress_last    (ingress_last),
    .ingress_ready   (ingress_ready),
    .accept_next     (accept_next),
    .pop             (pop),
    .take            (take),
    .take_last       (take_last),
    .head_valid      (head_valid),
    .head_message    (head_message),
    .head_weight     (head_weight),
    .head_node       (head_node),
    .head_row        (head_row),
    .buffer_empty    (buffer_empty)
  );

  // ISSUE
  wire                issue_enable;
  wire                issue_valid;
  wire [1:0]          issue_row;
  wire [2:0]          issue_forward;
  wire [16*LANES-1:0] issue_message;
  wire [16*LANES-1:0] issue_weight;
  wire                early_valid;
  wire [7:0]          early_node;
  wire [1:0]          early_row;
  wire                early_half;
  wire                read_valid;
  wire [7:0]          read_node;
  wire [1:0]          read_row;
  wire                read_half;
  wire                operand_half;
  wire                write_valid;
  wire [7:0]          write_node;
  wire [1:0]          write_row;
  wire                write_half;
  wire                pipeline_empty;

  eag_issue #(.LANES(LANES)) u_issue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .issue_enable   (issue_enable),
    .head_valid     (head_valid),
    .head_message   (head_message),
    .head_weight    (head_weight),
    .head_node      (head_node),
    .head_row       (head_row),
    .pop            (pop),
    .issue_valid    (issue_valid),
    .issue_row      (issue_row),
    .issue_forward  (issue_forward),
    .issue_message  (issue_message),
    .issue_weight   (issue_weight),
    .early_valid    (early_valid),
    .early_node     (early_node),
    .early_row      (early_row),
    .early_half     (early_half),
    .read_valid     (read_valid),
    .read_node      (read_node),
    .read_row       (read_row),
    .read_half      (read_half),
    .operand_half   (operand_half),
    .write_valid    (write_valid),
    .write_node     (write_node),
    .write_row      (write_row),
    .write_half     (write_half),
    .pipeline_empty (pipeline_empty)
  );

  // BANK READ DATA
  wire [127:0] read_low [0:3];
  wire [127:0] read_high [0:3];

  // LANES
  wire [32*LANES-1:0] lane_sum;
  wire [LANES-1:0]    lane_sum_valid;
  wire [LANES-1:0]    lane_sum_overflow;
  wire [LANES-1:0]    lane_sum_invalid;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire         select_high;
      wire [127:0] read_words;

      // Read crossbar: each lane takes its 32-bit slice of every bank and selects the row inside the lane.
      // Four lanes take the low macros for the first half-beat and the high macros for the second.
      assign select_high = (LANES == 8) ? (lane >= 4) : operand_half;
      assign read_words = select_high
                        ? {read_high[3][32*(lane%4) +: 32], read_high[2][32*(lane%4) +: 32],
                           read_high[1][32*(lane%4) +: 32], read_high[0][32*(lane%4) +: 32]}
                        : {read_low[3][32*(lane%4) +: 32], read_low[2][32*(lane%4) +: 32],
                           read_low[1][32*(lane%4) +: 32], read_low[0][32*(lane%4) +: 32]};

      eag_lane u_lane (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .issue_valid   (issue_valid),
        .issue_row     (issue_row),
        .issue_forward (issue_forward),
        .issue_message (issue_message[16*lane +: 16]),
        .issue_weight  (issue_weight[16*lane +: 16]),
        .read_words    (read_words),
        .sum           (lane_sum[32*lane +: 32]),
        .sum_valid     (lane_sum_valid[lane]),
        .sum_overflow  (lane_sum_overflow[lane]),
        .sum_invalid   (lane_sum_invalid[lane])
      );
    end
  endgenerate

  // LANE FLAGS
  reg lane_overflow;
  reg lane_invalid;

  always @(posedge clk) begin
    if (!reset_n) begin
      lane_overflow <= 1'b0;
      lane_invalid <= 1'b0;
    end else begin
      lane_overflow <= |(lane_sum_valid & lane_sum_overflow);
      lane_invalid <= |(lane_sum_valid & lane_sum_invalid);
    end
  end

  // WRITE BROADCAST
  wire [127:0] write_low;
  wire [127:0] write_high;

  generate
    if (LANES == 8) begin : g_write_full
      assign write_low = lane_sum[127:0];
      assign write_high = lane_sum[255:128];
    end else begin : g_write_half
      assign write_low = lane_sum[127:0];
      assign write_high = lane_sum[127:0];
    end
  endgenerate

  // DRAIN AND CLEAR
  wire       drain_start;
  wire       clear_start;
  wire [2:0] egress_count;
  wire       drain_read_valid;
  wire [7:0] drain_read_node;
  wire [1:0] drain_read_row;
  wire       drain_write_valid;
  wire [7:0] drain_write_node;
  wire [1:0] drain_write_row;
  wire       push_valid;
  wire [7:0] push_node;
  wire [1:0] push_row;
  wire       push_last;
  wire       clear_valid;
  wire [7:0] clear_address;
  wire       clear_done;

  eag_drain #(.DEPTH(EGRESS_DEPTH)) u_drain (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .drain_start       (drain_start),
    .clear_start       (clear_start),
    .egress_count      (egress_count),
    .drain_read_valid  (drain_read_valid),
    .drain_read_node   (drain_read_node),
    .drain_read_row    (drain_read_row),
    .drain_write_valid (drain_write_valid),
    .drain_write_node  (drain_write_node),
    .drain_write_row   (drain_write_row),
    .push_valid        (push_valid),
    .push_node         (push_node),
    .push_row          (push_row),
    .push_last         (push_last),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .clear_done        (clear_done)
  );

  // MEMORY TEST
  wire          bist_start;
  wire          bist_stop;
  wire          bist_invert;
  wire          bist_mode;
  wire          bist_request;
  wire          bist_write;
  wire [7:0]    bist_address;
  wire [127:0]  bist_write_data;
  wire          bist_finished;
  wire [7:0]    bist_mask;
  wire [1023:0] bist_read_data;

  eag_mbist u_mbist (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .start           (bist_start),
    .stop_request    (bist_stop),
    .invert          (bist_invert),
    .read_data       (bist_read_data),
    .bist_mode       (bist_mode),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .running         (),
    .finished        (bist_finished),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_mask       (bist_mask)
  );

  // BANKS
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      eag_bank #(.LANES(LANES), .BANK(bank)) u_bank (
        .clk               (clk),
        .scan_en           (scan_en),
        .early_valid       (early_valid),
        .early_node        (early_node),
        .early_row         (early_row),
        .early_half        (early_half),
        .read_valid        (read_valid),
        .read_node         (read_node),
        .read_row          (read_row),
        .read_half         (read_half),
        .write_valid       (write_valid),
        .write_node        (write_node),
        .write_row         (write_row),
        .write_half        (write_half),
        .write_low         (write_low),
        .write_high        (write_high),
        .drain_read_valid  (drain_read_valid),
        .drain_write_valid (drain_write_valid),
        .drain_read_node   (drain_read_node),
        .drain_write_node  (drain_write_node),
        .drain_read_row    (drain_read_row),
        .drain_write_row   (drain_write_row),
        .clear_valid       (clear_valid),
        .clear_address     (clear_address),
        .bist_mode         (bist_mode),
        .bist_request      (bist_request),
        .bist_write        (bist_write),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data),
        .read_low          (read_low[bank]),
        .read_high         (read_high[bank])
      );

      assign bist_read_data[256*bank +: 256] = {read_high[bank], read_low[bank]};
    end
  endgenerate

  // EGRESS
  reg [255:0] push_data;

  // Drain read crossbar: the row of the read in flight picks its bank
  always @(*) begin
    case (push_row)
      2'd0: push_data = {read_high[0], read_low[0]};
      2'd1: push_data = {read_high[1], read_low[1]};
      2'd2: push_data = {read_high[2], read_low[2]};
      default: push_data = {read_high[3], read_low[3]};
    endcase
  end

  wire last_taken;

  eag_egress #(.DEPTH(EGRESS_DEPTH)) u_egress (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (egress_port_reset_n),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_node    (push_node),
    .push_row     (push_row),
    .push_last    (push_last),
    .count        (egress_count),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_node  (egress_node),
    .egress_row   (egress_row),
    .egress_last  (egress_last),
    .last_taken   (last_taken)
  );

  // CONTROL
  wire        command_valid;
  wire        command_clear_banks;
  wire        command_clear_flags;
  wire        command_done;
  wire        command_refused;
  wire [15:0] status_flags;
  wire [7:0]  status_mask;
  wire [15:0] status_pass_count;

  eag_control u_control (
    .clk                 (clk),
    .reset_n             (reset_n),
    .take                (take),
    .take_last           (take_last),
    .buffer_empty        (buffer_empty),
    .pipeline_empty      (pipeline_empty),
    .clear_done          (clear_done),
    .last_taken          (last_taken),
    .lane_overflow       (lane_overflow),
    .lane_invalid        (lane_invalid),
    .bist_enable_sync    (bist_enable_sync),
    .command_valid       (command_valid),
    .command_clear_banks (command_clear_banks),
    .command_clear_flags (command_clear_flags),
    .command_done        (command_done),
    .command_refused     (command_refused),
    .bist_finished       (bist_finished),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_mask           (bist_mask),
    .bist_start          (bist_start),
    .bist_stop           (bist_stop),
    .accept_next         (accept_next),
    .issue_enable        (issue_enable),
    .drain_start         (drain_start),
    .clear_start         (clear_start),
    .status              (status_flags),
    .status_mask         (status_mask),
    .status_pass_count   (status_pass_count)
  );

  // CROSSINGS
  wire        control_request;
  wire [2:0]  control_word;
  wire        control_acknowledge;
  wire        control_refused;
  wire        status_request;
  wire [39:0] status_word;
  wire        status_acknowledge;

  eag_link_core u_link (
    .clk                 (clk),
    .reset_n             (reset_n),
    .apb_reset_n         (preset_n),
    .control_request     (control_request),
    .control_word        (control_word),
    .control_acknowledge (control_acknowledge),
    .control_refused     (control_refused),
    .status_request      (status_request),
    .status_word         (status_word),
    .status_acknowledge  (status_acknowledge),
    .bist_invert         (bist_invert),
    .command_valid       (command_valid),
    .command_clear_banks (command_clear_banks),
    .command_clear_flags (command_clear_flags),
    .command_done        (command_done),
    .command_refused     (command_refused),
    .status_flags        (status_flags),
    .bist_mask           (status_mask),
    .pass_count          (status_pass_count)
  );

  // APB REGISTERS
  eag_apb #(.LANES(LANES)) u_apb (
    .pclk                (pclk),
    .preset_n            (preset_n),
    .port_reset_n        (apb_port_reset_n),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .core_reset_n        (reset_n),
    .control_request     (control_request),
    .control_word        (control_word),
    .control_acknowledge (control_acknowledge),
    .control_refused     (control_refused),
    .status_request      (status_request),
    .status_word         (status_word),
    .status_acknowledge  (status_acknowledge)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are held low.
  assign scan_out = 16'd0;

endmodule
