// Packs a BF16 significand product into an FP32 value, applying the exponent range and special cases.
module eag_bf16_product (
  input  [15:0] significand_product,
  input         sign,
  input  [7:0]  message_exponent,
  input         message_fraction_zero,
  input  [7:0]  weight_exponent,
  input         weight_fraction_zero,
  output [31:8] product,
  output        overflow
);

  // OPERAND CLASSES
  wire message_zero;
  wire message_special;
  wire message_infinite;
  wire message_nan;
  wire weight_zero;
  wire weight_special;
  wire weight_infinite;
  wire weight_nan;

  assign message_zero = ~|message_exponent;
  assign message_special = &message_exponent;
  assign message_infinite = message_special & message_fraction_zero;
  assign message_nan = message_special & ~message_fraction_zero;
  assign weight_zero = ~|weight_exponent;
  assign weight_special = &weight_exponent;
  assign weight_infinite = weight_special & weight_fraction_zero;
  assign weight_nan = weight_special & ~weight_fraction_zero;

  wire nan;
  wire infinite;
  wire zero;

  assign nan = message_nan | weight_nan | (message_infinite & weight_zero) | (message_zero & weight_infinite);
  assign infinite = message_infinite | weight_infinite;
  assign zero = message_zero | weight_zero;

  // EXPONENT AND RANGE
  wire       carry;
  wire [9:0] exponent;
  wire       exponent_high;
  wire       exponent_low;

  assign carry = significand_product[15];
  assign exponent = {2'b00, message_exponent} + {2'b00, weight_exponent} + {9'd0, carry} - 10'd127;
  assign exponent_high = ~exponent[9] & (exponent[8] | &exponent[7:0]);
  assign exponent_low = exponent[9] | ~|exponent[8:0];

  // FRACTION
  // The product of two 8-bit significands leaves the low 8 fraction bits zero, so they are not formed.
  wire [22:8] fraction;

  assign fraction = carry ? significand_product[14:0] : {significand_product[13:0], 1'b0};

  // PACK
  wire make_infinite;
  wire make_zero;

  assign make_infinite = ~nan & (infinite | (~zero & exponent_high));
  assign make_zero = ~nan & ~infinite & (zero | exponent_low);

  assign product[31] = ~nan & sign;
  assign product[30:23] = (nan | make_infinite) ? 8'hff : (make_zero ? 8'h00 : exponent[7:0]);
  assign product[22:8] = nan ? 15'h4000 : ((make_infinite | make_zero) ? 15'd0 : fraction);
  assign overflow = ~nan & ~infinite & ~zero & exponent_high;

endmodule
