// Ingress capture registers at the west edge, two-entry input buffer and the ready register.
module eag_ingress (
  input          clk,
  input          reset_n,
  input          port_reset_n,     // released reset of the port gating alone
  input          scan_en,
  input          ingress_valid,
  input  [127:0] ingress_message,
  input  [127:0] ingress_weight,
  input  [7:0]   ingress_node,
  input  [1:0]   ingress_row,
  input          ingress_last,
  output         ingress_ready,
  input          accept_next,      // control lets beats in during the next cycle
  input          pop,              // head leaves for issue at this edge
  output         take,
  output         take_last,
  output         head_valid,
  output [127:0] head_message,
  output [127:0] head_weight,
  output [7:0]   head_node,
  output [1:0]   head_row,
  output         buffer_empty
);

  // BUFFER STATE
  reg       ready_reg;
  reg [1:0] count;
  reg       write_slot;
  reg       read_slot;

  // The port sees the ready register only while the core reset is released, so ready falls with rst_n at once.
  assign ingress_ready = ready_reg & port_reset_n;
  assign take = ingress_valid & ingress_ready;
  assign take_last = take & ingress_last;

  // READY DECISION
  wire [1:0] remaining;
  wire       room_after_take;
  wire       room_without_take;
  wire       ready_next;

  assign remaining = count - {1'b0, pop};
  assign room_after_take = remaining == 2'd0;
  assign room_without_take = remaining != 2'd2;

  // The late ingress inputs enter at the last gate, ahead of the ready register
  assign ready_next = accept_next & (take ? (room_after_take & ~ingress_last) : room_without_take);

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_reg <= 1'b0;
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      ready_reg <= ready_next;
      count <= remaining + {1'b0, take};
      if (take)
        write_slot <= ~write_slot;
      if (pop)
        read_slot <= ~read_slot;
    end
  end

  // CAPTURE CLOCK GATES
  wire slot0_clk;
  wire slot1_clk;

  eag_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (take & ~write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  eag_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (take & write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  // CAPTURE REGISTERS
  reg [127:0] slot0_message;
  reg [127:0] slot0_weight;
  reg [7:0]   slot0_node;
  reg [1:0]   slot0_row;
  reg [127:0] slot1_message;
  reg [127:0] slot1_weight;
  reg [7:0]   slot1_node;
  reg [1:0]   slot1_row;

  always @(posedge slot0_clk) begin
    slot0_message <= ingress_message;
    slot0_weight <= ingress_weight;
    slot0_node <= ingress_node;
    slot0_row <= ingress_row;
  end

  always @(posedge slot1_clk) begin
    slot1_message <= ingress_message;
    slot1_weight <= ingress_weight;
    slot1_node <= ingress_node;
    slot1_row <= ingress_row;
  end

  // HEAD OF BUFFER
  assign head_valid = count != 2'd0;
  assign buffer_empty = count == 2'd0;
  assign head_message = read_slot ? slot1_message : slot0_message;
  assign head_weight = read_slot ? slot1_weight : slot0_weight;
  assign head_node = read_slot ? slot1_node : slot0_node;
  assign head_row = read_slot ? slot1_row : slot0_row;

endmodule
