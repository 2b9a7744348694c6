// Egress buffer at the east edge whose first entry drives the egress ports.
module eag_egress #(
  parameter DEPTH = 5
) (
  input          clk,
  input          reset_n,
  input          port_reset_n,     // released reset of the port gating alone
  input          scan_en,
  input          push_valid,
  input  [255:0] push_data,
  input  [7:0]   push_node,
  input  [1:0]   push_row,
  input          push_last,
  output [2:0]   count,
  output         egress_valid,
  input          egress_ready,
  output [255:0] egress_data,
  output [7:0]   egress_node,
  output [1:0]   egress_row,
  output         egress_last,
  output         last_taken
);

  localparam WIDTH = 267;

  // OCCUPANCY
  reg  [2:0] fill;
  reg        head_valid;
  wire       pop;
  wire [2:0] fill_next;

  // The port sees the valid register only while the core reset is released
  assign egress_valid = head_valid & port_reset_n;
  assign pop = egress_valid & egress_ready;
  assign fill_next = fill - {2'b00, pop} + {2'b00, push_valid};

  always @(posedge clk) begin
    if (!reset_n) begin
      fill <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      fill <= fill_next;
      head_valid <= fill_next != 3'd0;
    end
  end

  // ENTRIES
  // Entries move towards entry 0 on every pop, so the port is driven straight from registers.
  wire [WIDTH-1:0] push_entry;
  wire [WIDTH-1:0] entry [0:DEPTH];

  assign push_entry = {push_last, push_row, push_node, push_data};
  assign entry[DEPTH] = {WIDTH{1'b0}};

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire             take_push;
      wire             take_next;
      wire             entry_clk;
      reg  [WIDTH-1:0] value;

      assign take_push = push_valid & (pop ? (fill == index + 1) : (fill == index));
      assign take_next = pop & (fill > index + 1);

      eag_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_push | take_next),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= take_push ? push_entry : entry[index + 1];
      end

      assign entry[index] = value;
    end
  endgenerate

  // PORTS
  assign count = fill;
  assign egress_data = entry[0][255:0];
  assign egress_node = entry[0][263:256];
  assign egress_row = entry[0][265:264];
  assign egress_last = entry[0][266];
  assign last_taken = pop & egress_last;

endmodule
