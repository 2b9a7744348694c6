// Issue stage with the hazard compare, the bank slot check and the forward select.
module eag_issue #(
  parameter LANES = 8
) (
  input                   clk,
  input                   reset_n,
  input                   scan_en,
  input                   issue_enable,      // the pipeline owns the banks
  input                   head_valid,
  input  [127:0]          head_message,
  input  [127:0]          head_weight,
  input  [7:0]            head_node,
  input  [1:0]            head_row,
  output                  pop,
  output                  issue_valid,
  output [1:0]            issue_row,
  output [2:0]            issue_forward,
  output [16*LANES-1:0]   issue_message,
  output [16*LANES-1:0]   issue_weight,
  output                  early_valid,       // read of the waiting beat one cycle ahead of issue
  output [7:0]            early_node,
  output [1:0]            early_row,
  output                  early_half,
  output                  read_valid,
  output [7:0]            read_node,
  output [1:0]            read_row,
  output                  read_half,
  output                  operand_half,      // half whose read data the lanes take in this cycle
  output                  write_valid,
  output [7:0]            write_node,
  output [1:0]            write_row,
  output                  write_half,
  output                  pipeline_empty
);

  // HALF-BEATS
  // With four lanes a beat issues twice, low channels first, and the half joins the hazard key and the bank slot.
  reg  half;
  wire head_half;

  assign head_half = (LANES == 4) ? half : 1'b0;

  // HISTORY
  // Entry k holds the beat issued k cycles before the current decision; entry 1 is the issue register itself.
  reg       history_valid [1:8];
  reg [7:0] history_node [1:8];
  reg [1:0] history_row [1:8];
  reg       history_half [1:8];
  reg       issue_early;

  // HAZARD COMPARE
  wire [7:1] match;
  wire [8:1] slot;
  wire       early_blocked;
  wire       stall;
  wire       issue_now;

  genvar distance;
  generate
    for (distance = 1; distance <= 8; distance = distance + 1) begin : g_slot
      assign slot[distance] = history_valid[distance]
                            & (history_row[distance] == head_row)
                            & (history_half[distance] == head_half);
    end

    for (distance = 1; distance <= 7; distance = distance + 1) begin : g_compare
      assign match[distance] = slot[distance] & (history_node[distance] == head_node);
    end
  endgenerate

  // BANK SLOT
  // The beat issued seven cycles ago writes its bank in the cycle this one would read it, so the waiting beat
  // reads in this cycle instead. That read needs the port now and the read register until the lane takes it,
  // so it is refused while the beat one cycle ahead uses the same macro or the beat eight cycles ahead writes it.
  assign early_blocked = slot[1] | slot[8];
  assign early_valid = issue_enable & head_valid & slot[7] & ~early_blocked;
  assign early_node = head_node;
  assign early_row = head_row;
  assign early_half = head_half;

  assign stall = match[1] | match[2] | (slot[7] & early_blocked);
  assign issue_now = issue_enable & head_valid & ~stall;
  assign pop = issue_now & ((LANES == 8) | half);

  // FORWARD SELECT
  reg [2:0] forward_next;

  always @(*) begin
    if (match[3])
      forward_next = 3'd1;
    else if (match[4])
      forward_next = 3'd2;
    else if (match[5])
      forward_next = 3'd3;
    else if (match[6])
      forward_next = 3'd4;
    else if (match[7])
      forward_next = 3'd5;
    else
      forward_next = 3'd0;
  end

  // HISTORY SHIFT
  integer entry;

  always @(posedge clk) begin
    if (!reset_n) begin
      half <= 1'b0;
      issue_early <= 1'b0;
      for (entry = 1; entry <= 8; entry = entry + 1)
        history_valid[entry] <= 1'b0;
    end else begin
      if (issue_now && LANES == 4)
        half <= ~half;
      history_valid[1] <= issue_now;
      issue_early <= issue_now & slot[7];
      for (entry = 2; entry <= 8; entry = entry + 1)
        history_valid[entry] <= history_valid[entry - 1];
    end
  end

  always @(posedge clk) begin
    history_node[1] <= head_node;
    history_row[1] <= head_row;
    history_half[1] <= head_half;
    for (entry = 2; entry <= 8; entry = entry + 1) begin
      history_node[entry] <= history_node[entry - 1];
      history_row[entry] <= history_row[entry - 1];
      history_half[entry] <= history_half[entry - 1];
    end
  end

  // ISSUE DATA
  wire [16*LANES-1:0] lane_message;
  wire [16*LANES-1:0] lane_weight;

  generate
    if (LANES == 4) begin : g_half_select
      assign lane_message = half ? head_message[127:64] : head_message[63:0];
      assign lane_weight = half ? head_weight[127:64] : head_weight[63:0];
    end else begin : g_full_select
      assign lane_message = head_message;
      assign lane_weight = head_weight;
    end
  endgenerate

  wire data_clk;

  eag_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (issue_now),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  reg [2:0]          data_forward;
  reg [16*LANES-1:0] data_message;
  reg [16*LANES-1:0] data_weight;

  always @(posedge data_clk) begin
    data_forward <= forward_next;
    data_message <= lane_message;
    data_weight <= lane_weight;
  end

  // LANE OUTPUTS
  assign issue_valid = history_valid[1];
  assign issue_row = history_row[1];
  assign issue_forward = data_forward;
  assign issue_message = data_message;
  assign issue_weight = data_weight;

  // BANK REQUESTS
  assign read_valid = history_valid[1] & ~issue_early;
  assign read_node = history_node[1];
  assign read_row = history_row[1];
  assign read_half = history_half[1];
  assign operand_half = history_half[4];
  assign write_valid = history_valid[8];
  assign write_node = history_node[8];
  assign write_row = history_row[8];
  assign write_half = history_half[8];

  assign pipeline_empty = ~(history_valid[1] | history_valid[2] | history_valid[3] | history_valid[4]
                          | history_valid[5] | history_valid[6] | history_valid[7] | history_valid[8]);

endmodule
