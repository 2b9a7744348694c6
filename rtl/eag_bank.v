// One node bank, its two macros and the request multiplexer in front of their port registers.
module eag_bank #(
  parameter LANES = 8,
  parameter BANK  = 0
) (
  input          clk,
  input          scan_en,
  input          early_valid,        // issue read of the waiting beat, one cycle early
  input  [7:0]   early_node,
  input  [1:0]   early_row,
  input          early_half,
  input          read_valid,         // issue read of the beat in the issue register
  input  [7:0]   read_node,
  input  [1:0]   read_row,
  input          read_half,
  input          write_valid,        // lane sums of the beat issued seven cycles earlier
  input  [7:0]   write_node,
  input  [1:0]   write_row,
  input          write_half,
  input  [127:0] write_low,
  input  [127:0] write_high,
  input          drain_read_valid,
  input          drain_write_valid,
  input  [7:0]   drain_read_node,
  input  [7:0]   drain_write_node,
  input  [1:0]   drain_read_row,
  input  [1:0]   drain_write_row,
  input          clear_valid,
  input  [7:0]   clear_address,
  input          bist_mode,
  input          bist_request,
  input          bist_write,
  input  [7:0]   bist_address,
  input  [127:0] bist_write_data,
  output [127:0] read_low,
  output [127:0] read_high
);

  // SOURCE DECODE
  wire early_read;
  wire lane_read;
  wire lane_write;
  wire drain_read;
  wire drain_write;
  wire early_low_half;
  wire early_high_half;
  wire read_low_half;
  wire read_high_half;
  wire write_low_half;
  wire write_high_half;

  assign early_read = early_valid & (early_row == BANK);
  assign lane_read = read_valid & (read_row == BANK);
  assign lane_write = write_valid & (write_row == BANK);
  assign drain_read = drain_read_valid & (drain_read_row == BANK);
  assign drain_write = drain_write_valid & (drain_write_row == BANK);

  // Eight lanes use both macros on every beat; four lanes use one macro per half-beat
  assign early_low_half = (LANES == 8) | ~early_half;
  assign early_high_half = (LANES == 8) | early_half;
  assign read_low_half = (LANES == 8) | ~read_half;
  assign read_high_half = (LANES == 8) | read_half;
  assign write_low_half = (LANES == 8) | ~write_half;
  assign write_high_half = (LANES == 8) | write_half;

  // REQUEST MULTIPLEXER
  // The sources never meet on one macro: issue moves a read that would meet a write one cycle early and
  // stalls when that cycle is taken too, and the drain and the clear run only when the pipeline is empty.
  wire         zero_write;
  wire         low_early_read;
  wire         high_early_read;
  wire         low_lane_read;
  wire         high_lane_read;
  wire         low_lane_write;
  wire         high_lane_write;
  wire         low_write;
  wire         high_write;
  wire         low_request;
  wire         high_request;
  wire [7:0]   zero_address;
  wire [7:0]   low_address;
  wire [7:0]   high_address;
  wire [127:0] low_data;
  wire [127:0] high_data;

  assign zero_write = clear_valid | drain_write;
  assign low_early_read = early_read & early_low_half;
  assign high_early_read = early_read & early_high_half;
  assign low_lane_read = lane_read & read_low_half;
  assign high_lane_read = lane_read & read_high_half;
  assign low_lane_write = lane_write & write_low_half;
  assign high_lane_write = lane_write & write_high_half;
  assign low_write = low_lane_write | zero_write;
  assign high_write = high_lane_write | zero_write;
  assign low_request = low_early_read | low_lane_read | drain_read | low_write;
  assign high_request = high_early_read | high_lane_read | drain_read | high_write;

  assign zero_address = ({8{clear_valid}} & clear_address)
                      | ({8{drain_write}} & drain_write_node)
                      | ({8{drain_read}} & drain_read_node);
  assign low_address = zero_address
                     | ({8{low_lane_write}} & write_node)
                     | ({8{low_lane_read}} & read_node)
                     | ({8{low_early_read}} & early_node);
  assign high_address = zero_address
                      | ({8{high_lane_write}} & write_node)
                      | ({8{high_lane_read}} & read_node)
                      | ({8{high_early_read}} & early_node);

  // The drain and the clear write +0, so only the lane sums need a data path
  assign low_data = {128{low_lane_write}} & write_low;
  assign high_data = {128{high_lane_write}} & write_high;

  // MACROS
  eag_sram u_low (
    .clk             (clk),
    .scan_en         (scan_en),
    .request         (low_request),
    .write           (low_write),
    .address         (low_address),
    .write_data      (low_data),
    .read_data       (read_low),
    .bist_mode       (bist_mode),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  eag_sram u_high (
    .clk             (clk),
    .scan_en         (scan_en),
    .request         (high_request),
    .write           (high_write),
    .address         (high_address),
    .write_data      (high_data),
    .read_data       (read_high),
    .bist_mode       (bist_mode),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

endmodule
