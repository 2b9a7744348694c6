// Orders the accumulator and the product by magnitude and shifts the smaller one into place with a sticky bit.
module eag_fp32_align (
  input  [31:0] accumulator,
  input  [31:0] product,
  output [23:0] large_significand,
  output [26:0] small_significand,
  output [7:0]  exponent,
  output        sign,
  output        subtract,
  output        nan,
  output        infinite
);

  // OPERAND FIELDS
  wire [7:0]  accumulator_exponent;
  wire [7:0]  product_exponent;
  wire        accumulator_normal;
  wire        product_normal;
  wire [23:0] accumulator_significand;
  wire [23:0] product_significand;

  assign accumulator_exponent = accumulator[30:23];
  assign product_exponent = product[30:23];
  assign accumulator_normal = |accumulator_exponent;
  assign product_normal = |product_exponent;

  // An accumulator with exponent 0 counts as zero, whatever its fraction holds.
  assign accumulator_significand = {accumulator_normal, accumulator[22:0] & {23{accumulator_normal}}};
  assign product_significand = {product_normal, product[22:0]};

  // SPECIAL OPERANDS
  wire accumulator_special;
  wire accumulator_fraction_zero;
  wire accumulator_nan;
  wire accumulator_infinite;
  wire product_special;
  wire product_fraction_zero;
  wire product_nan;
  wire product_infinite;

  assign accumulator_special = &accumulator_exponent;
  assign accumulator_fraction_zero = ~|accumulator[22:0];
  assign accumulator_nan = accumulator_special & ~accumulator_fraction_zero;
  assign accumulator_infinite = accumulator_special & accumulator_fraction_zero;
  assign product_special = &product_exponent;
  assign product_fraction_zero = ~|product[22:0];
  assign product_nan = product_special & ~product_fraction_zero;
  assign product_infinite = product_special & product_fraction_zero;

  assign subtract = accumulator[31] ^ product[31];
  assign nan = accumulator_nan | product_nan | (accumulator_infinite & product_infinite & subtract);
  assign infinite = accumulator_infinite | product_infinite;

  // MAGNITUDE ORDER
  wire       accumulator_larger;
  wire [8:0] accumulator_lead;
  wire [7:0] product_lead;
  wire [7:0] shift;
  wire       large_sign;
  wire       infinite_sign;

  assign accumulator_larger = accumulator[30:0] >= product[30:0];
  assign accumulator_lead = {1'b0, accumulator_exponent} - {1'b0, product_exponent};
  assign product_lead = product_exponent - accumulator_exponent;
  assign shift = accumulator_lead[8] ? product_lead : accumulator_lead[7:0];

  assign large_significand = accumulator_larger ? accumulator_significand : product_significand;
  assign exponent = accumulator_larger ? accumulator_exponent : product_exponent;
  assign large_sign = accumulator_larger ? accumulator[31] : product[31];
  assign infinite_sign = accumulator_infinite ? accumulator[31] : product[31];
  assign sign = infinite ? infinite_sign : large_sign;

  // RIGHT SHIFT
  wire [23:0] small_operand;
  wire [25:0] small_field;
  wire [25:0] shifted_1;
  wire [25:0] shifted_2;
  wire [25:0] shifted_4;
  wire [25:0] shifted_8;
  wire [25:0] shifted_16;
  wire [25:0] aligned;

  assign small_operand = accumulator_larger ? product_significand : accumulator_significand;
  assign small_field = {small_operand, 2'b00};
  assign shifted_1 = shift[0] ? {1'd0, small_field[25:1]} : small_field;
  assign shifted_2 = shift[1] ? {2'd0, shifted_1[25:2]} : shifted_1;
  assign shifted_4 = shift[2] ? {4'd0, shifted_2[25:4]} : shifted_2;
  assign shifted_8 = shift[3] ? {8'd0, shifted_4[25:8]} : shifted_4;
  assign shifted_16 = shift[4] ? {16'd0, shifted_8[25:16]} : shifted_8;
  assign aligned = (|shift[7:5]) ? 26'd0 : shifted_16;

  // STICKY
  wire [25:0] lost_mask;
  wire        sticky;

  assign lost_mask = ~({26{1'b1}} << shift);
  assign sticky = |(small_field & lost_mask);

  assign small_significand = {aligned, sticky};

endmodule
