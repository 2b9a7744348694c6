// Normalizes the total, rounds it to nearest even, and flushes, saturates or canonicalizes the FP32 sum.
module eag_fp32_normalize (
  input  [26:0] total,
  input  [4:0]  leading_zeros,
  input         total_zero,
  input  [7:0]  exponent,
  input         sign,
  input         subtract,
  input         nan,
  input         infinite,
  input         product_overflow,
  output [31:0] value,
  output        overflow,
  output        invalid
);

  // LEFT SHIFT
  wire [26:0] shifted_1;
  wire [26:0] shifted_2;
  wire [26:0] shifted_4;
  wire [26:0] shifted_8;
  wire [26:0] normalized;

  assign shifted_1 = leading_zeros[0] ? {total[25:0], 1'd0} : total;
  assign shifted_2 = leading_zeros[1] ? {shifted_1[24:0], 2'd0} : shifted_1;
  assign shifted_4 = leading_zeros[2] ? {shifted_2[22:0], 4'd0} : shifted_2;
  assign shifted_8 = leading_zeros[3] ? {shifted_4[18:0], 8'd0} : shifted_4;
  assign normalized = leading_zeros[4] ? {shifted_8[10:0], 16'd0} : shifted_8;

  // ROUND TO NEAREST EVEN
  wire        guard;
  wire        sticky;
  wire        round_up;
  wire        round_carry;
  wire [22:0] fraction;

  assign guard = normalized[3];
  assign sticky = |normalized[2:0];
  assign round_up = guard & (sticky | normalized[4]);
  assign round_carry = round_up & (&normalized[26:4]);
  assign fraction = normalized[26:4] + {22'd0, round_up};

  // EXPONENT AND RANGE
  // Both exponents are formed beside the shift, so the rounding carry only picks one.
  wire [9:0] exponent_plain;
  wire [9:0] exponent_carried;
  wire       plain_high;
  wire       plain_low;
  wire       carried_high;
  wire       carried_low;
  wire       finite_high;
  wire       finite_low;
  wire [7:0] finite_exponent;

  assign exponent_plain = {2'b00, exponent} + 10'd1 - {5'd0, leading_zeros};
  assign exponent_carried = {2'b00, exponent} + 10'd2 - {5'd0, leading_zeros};
  assign plain_high = ~exponent_plain[9] & (exponent_plain[8] | &exponent_plain[7:0]);
  assign plain_low = exponent_plain[9] | ~|exponent_plain[8:0];
  assign carried_high = ~exponent_carried[9] & (exponent_carried[8] | &exponent_carried[7:0]);
  assign carried_low = exponent_carried[9] | ~|exponent_carried[8:0];
  assign finite_high = round_carry ? carried_high : plain_high;
  assign finite_low = round_carry ? carried_low : plain_low;
  assign finite_exponent = round_carry ? exponent_carried[7:0] : exponent_plain[7:0];

  // PACK
  wire finite;
  wire make_infinite;
  wire make_zero;
  wire result_sign;

  assign finite = ~nan & ~infinite;
  assign make_infinite = infinite | (~total_zero & finite_high);
  assign make_zero = total_zero | finite_low;

  // An exact zero from operands of opposite sign is +0.
  assign result_sign = (finite & total_zero) ? (sign & ~subtract) : sign;

  assign value[31] = ~nan & result_sign;
  assign value[30:23] = (nan | make_infinite) ? 8'hff : (make_zero ? 8'h00 : finite_exponent);
  assign value[22:0] = nan ? 23'h400000 : ((make_infinite | make_zero) ? 23'd0 : fraction);
  assign overflow = product_overflow | (finite & ~total_zero & finite_high);
  assign invalid = nan;

endmodule
