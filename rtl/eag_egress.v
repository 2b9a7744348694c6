// Egress buffer at the east edge whose head register drives the egress ports.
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
  localparam SLOTS = DEPTH - 1;     // the two-bit pointers hold four slots

  // OCCUPANCY
  // The store holds every row that the head has not taken yet. A push is always written into the store,
  // and a head that takes it in the same cycle consumes it at once, so no store enable depends on
  // egress_ready. Only the head's clock gate and the pointers see that late input.
  reg  [2:0] store_count;
  reg  [1:0] write_pointer;
  reg  [1:0] read_pointer;
  reg        head_valid;
  wire       pop;
  wire       store_empty;
  wire       head_open;
  wire       head_load;

  assign egress_valid = head_valid & port_reset_n;
  assign pop = egress_valid & egress_ready;
  assign store_empty = store_count == 3'd0;
  assign head_open = pop | ~head_valid;
  assign head_load = head_open & (push_valid | ~store_empty);

  always @(posedge clk) begin
    if (!reset_n) begin
      store_count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      store_count <= store_count + {2'b00, push_valid} - {2'b00, head_load};
      if (push_valid)
        write_pointer <= write_pointer + 2'd1;
      if (head_load)
        read_pointer <= read_pointer + 2'd1;
      if (head_open)
        head_valid <= push_valid | ~store_empty;
    end
  end

  // STORE
  wire [WIDTH-1:0] push_entry;
  wire [WIDTH-1:0] slot [0:SLOTS-1];

  assign push_entry = {push_last, push_row, push_node, push_data};

  genvar index;
  generate
    for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
      wire             slot_clk;
      reg  [WIDTH-1:0] value;

      eag_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_valid & (write_pointer == index)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        value <= push_entry;
      end

      assign slot[index] = value;
    end
  endgenerate

  // HEAD
  wire             head_clk;
  wire [WIDTH-1:0] head_next;
  reg  [WIDTH-1:0] head;

  assign head_next = store_empty ? push_entry : slot[read_pointer];

  eag_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head <= head_next;
  end

  // PORTS
  assign count = store_count + {2'b00, head_valid};
  assign egress_data = head[255:0];
  assign egress_node = head[263:256];
  assign egress_row = head[265:264];
  assign egress_last = head_valid & head[266];
  assign last_taken = pop & egress_last;

endmodule
