// Drain engine that streams and zeroes every row, and the clear engine that zeroes all banks.
module eag_drain #(
  parameter DEPTH = 5
) (
  input        clk,
  input        reset_n,
  input        scan_en,
  input        drain_start,
  input        clear_start,
  input  [2:0] egress_count,
  output       drain_read_valid,
  output [7:0] drain_read_node,
  output [1:0] drain_read_row,
  output       drain_write_valid,
  output [7:0] drain_write_node,
  output [1:0] drain_write_row,
  output       push_valid,
  output [7:0] push_node,
  output [1:0] push_row,
  output       push_last,
  output       clear_valid,
  output [7:0] clear_address,
  output       clear_done
);

  // ENGINE STATE
  reg reading;
  reg clearing;
  reg tag1_valid;
  reg tag2_valid;
  reg tag3_valid;

  // CREDIT CHECK
  // A read goes out only when the egress buffer has room for it and for every read still in flight.
  wire [2:0] in_flight;
  wire [3:0] committed;
  wire       read_now;

  assign in_flight = {2'b00, tag1_valid} + {2'b00, tag2_valid} + {2'b00, tag3_valid};
  assign committed = {1'b0, egress_count} + {1'b0, in_flight};
  assign read_now = reading & (committed < DEPTH);

  // ENGINE CLOCK GATE
  wire engine_clk;

  eag_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (~reset_n | reading | clearing | drain_start | clear_start | tag1_valid | tag2_valid),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // COUNTERS AND TAGS
  reg [9:0] read_address;        // node in [9:2], row in [1:0]
  reg [7:0] clear_counter;
  reg [9:0] tag1_address;
  reg [9:0] tag2_address;
  reg [9:0] tag3_address;

  always @(posedge engine_clk) begin
    if (!reset_n || clear_start)
      clear_counter <= 8'd0;
    else if (clearing)
      clear_counter <= clear_counter + 8'd1;

    if (drain_start)
      read_address <= 10'd0;
    else if (read_now)
      read_address <= read_address + 10'd1;

    tag1_address <= read_address;
    tag2_address <= tag1_address;
    tag3_address <= tag2_address;
  end

  // Every core reset starts a clear, so the clear engine leaves reset running
  assign clear_done = clearing & (clear_counter == 8'd255);

  always @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      clearing <= 1'b1;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
    end else begin
      if (drain_start)
        reading <= 1'b1;
      else if (read_now && read_address == 10'd1023)
        reading <= 1'b0;

      if (clear_start)
        clearing <= 1'b1;
      else if (clear_done)
        clearing <= 1'b0;

      tag1_valid <= read_now;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
    end
  end

  // BANK REQUESTS
  assign drain_read_valid = read_now;
  assign drain_read_node = read_address[9:2];
  assign drain_read_row = read_address[1:0];

  // Each row is zeroed two cycles after its read, when the drain reads another bank
  assign drain_write_valid = tag2_valid;
  assign drain_write_node = tag2_address[9:2];
  assign drain_write_row = tag2_address[1:0];

  assign clear_valid = clearing;
  assign clear_address = clear_counter;

  // EGRESS PUSH
  assign push_valid = tag3_valid;
  assign push_node = tag3_address[9:2];
  assign push_row = tag3_address[1:0];
  assign push_last = tag3_address == 10'd1023;

endmodule
