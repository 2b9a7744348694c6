package eag_tb_pkg;

  // FORMATS
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_FINITE = 2'd1;
  localparam logic [1:0] KIND_INFINITY = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  // Alignment beyond this many bits keeps only a sticky one, which rounds the same way.
  localparam int ALIGN_LIMIT = 60;

  // DECODE
  function automatic void decode_bf16(input logic [15:0] bits, output logic [1:0] kind, output logic sign,
                                      output longint significand, output int exponent);
    sign = bits[15];
    significand = 0;
    exponent = 0;
    if (bits[14:7] == 8'd0) begin
      kind = KIND_ZERO;
    end else if (bits[14:7] == 8'hFF) begin
      kind = (bits[6:0] != 7'd0) ? KIND_NAN : KIND_INFINITY;
    end else begin
      kind = KIND_FINITE;
      significand = longint'({1'b1, bits[6:0]});
      exponent = int'(bits[14:7]) - 127 - 7;
    end
  endfunction

  function automatic void decode_fp32(input logic [31:0] bits, output logic [1:0] kind, output logic sign,
                                      output longint significand, output int exponent);
    sign = bits[31];
    significand = 0;
    exponent = 0;
    if (bits[30:23] == 8'd0) begin
      kind = KIND_ZERO;
    end else if (bits[30:23] == 8'hFF) begin
      kind = (bits[22:0] != 23'd0) ? KIND_NAN : KIND_INFINITY;
    end else begin
      kind = KIND_FINITE;
      significand = longint'({1'b1, bits[22:0]});
      exponent = int'(bits[30:23]) - 127 - 23;
    end
  endfunction

  // ROUND AND RANGE
  // magnitude * 2**exponent, magnitude above zero, to FP32 with flush and saturation
  function automatic void round_to_fp32(input logic sign, input logic [127:0] magnitude, input int exponent,
                                        output logic [31:0] result, output logic overflow);
    int length;
    int shift;
    int unbiased;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;

    length = 0;
    for (int i = 127; i >= 0; i--) begin
      if (magnitude[i] && length == 0) length = i + 1;
    end
    shift = length - 24;
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 128'd1;
        if (kept[24]) begin
          kept = kept >> 1;
          shift = shift + 1;
        end
      end
    end else begin
      kept = magnitude << (-shift);
    end

    unbiased = exponent + shift + 23;
    overflow = 1'b0;
    if (unbiased < -126) begin
      result = {sign, 31'd0};
    end else if (unbiased > 127) begin
      result = {sign, 8'hFF, 23'd0};
      overflow = 1'b1;
    end else begin
      result = {sign, 8'(unbiased + 127), kept[22:0]};
    end
  endfunction

  // MULTIPLY
  function automatic void multiply(input logic [15:0] message, input logic [15:0] weight,
                                   output logic [31:0] product, output logic overflow);
    logic [1:0] left_kind;
    logic [1:0] right_kind;
    logic left_sign;
    logic right_sign;
    longint left_significand;
    longint right_significand;
    int left_exponent;
    int right_exponent;
    logic sign;

    decode_bf16(message, left_kind, left_sign, left_significand, left_exponent);
    decode_bf16(weight, right_kind, right_sign, right_significand, right_exponent);
    sign = left_sign ^ right_sign;
    overflow = 1'b0;
    if (left_kind == KIND_NAN || right_kind == KIND_NAN) begin
      product = CANONICAL_NAN;
    end else if (left_kind == KIND_INFINITY || right_kind == KIND_INFINITY) begin
      if (left_kind == KIND_ZERO || right_kind == KIND_ZERO) product = CANONICAL_NAN;
      else product = {sign, 8'hFF, 23'd0};
    end else if (left_kind == KIND_ZERO || right_kind == KIND_ZERO) begin
      product = {sign, 31'd0};
    end else begin
      round_to_fp32(sign, 128'(left_significand * right_significand), left_exponent + right_exponent,
                    product, overflow);
    end
  endfunction

  // ADD
  function automatic void add(input logic [31:0] accumulator, input logic [31:0] product,
                              output logic [31:0] sum, output logic overflow);
    logic [1:0] left_kind;
    logic [1:0] right_kind;
    logic left_sign;
    logic right_sign;
    longint left_significand;
    longint right_significand;
    int left_exponent;
    int right_exponent;
    logic high_sign;
    logic low_sign;
    longint high_significand;
    longint low_significand;
    int high_exponent;
    int low_exponent;
    int distance;
    logic signed [127:0] total;
    logic signed [127:0] high_term;
    logic signed [127:0] low_term;

    decode_fp32(accumulator, left_kind, left_sign, left_significand, left_exponent);
    decode_fp32(product, right_kind, right_sign, right_significand, right_exponent);
    overflow = 1'b0;

    // Specials
    if (left_kind == KIND_NAN || right_kind == KIND_NAN) begin
      sum = CANONICAL_NAN;
      return;
    end
    if (left_kind == KIND_INFINITY && right_kind == KIND_INFINITY) begin
      sum = (left_sign != right_sign) ? CANONICAL_NAN : {left_sign, 8'hFF, 23'd0};
      return;
    end
    if (left_kind == KIND_INFINITY) begin
      sum = {left_sign, 8'hFF, 23'd0};
      return;
    end
    if (right_kind == KIND_INFINITY) begin
      sum = {right_sign, 8'hFF, 23'd0};
      return;
    end
    if (left_kind == KIND_ZERO && right_kind == KIND_ZERO) begin
      sum = {left_sign & right_sign, 31'd0};
      return;
    end

    // Exact sum on the smaller exponent
    if (left_kind == KIND_ZERO || (right_kind == KIND_FINITE && right_exponent > left_exponent)) begin
      high_sign = right_sign;
      high_significand = right_significand;
      high_exponent = right_exponent;
      low_sign = left_sign;
      low_significand = (left_kind == KIND_ZERO) ? 0 : left_significand;
      low_exponent = (left_kind == KIND_ZERO) ? right_exponent : left_exponent;
    end else begin
      high_sign = left_sign;
      high_significand = left_significand;
      high_exponent = left_exponent;
      low_sign = right_sign;
      low_significand = (right_kind == KIND_ZERO) ? 0 : right_significand;
      low_exponent = (right_kind == KIND_ZERO) ? left_exponent : right_exponent;
    end
    distance = high_exponent - low_exponent;
    if (distance > ALIGN_LIMIT) begin
      low_significand = 1;
      low_exponent = high_exponent - ALIGN_LIMIT;
      distance = ALIGN_LIMIT;
    end
    high_term = 128'(high_significand) <<< distance;
    low_term = 128'(low_significand);
    if (high_sign) high_term = -high_term;
    if (low_sign) low_term = -low_term;
    total = high_term + low_term;
    if (total == 0) begin
      sum = 32'd0;
      return;
    end
    if (total < 0) round_to_fp32(1'b1, 128'(-total), low_exponent, sum, overflow);
    else round_to_fp32(1'b0, 128'(total), low_exponent, sum, overflow);
  endfunction

  // LANE
  function automatic void lane(input logic [15:0] message, input logic [15:0] weight, input logic [31:0] accumulator,
                               output logic [31:0] sum, output logic overflow, output logic invalid);
    logic [31:0] product;
    logic product_overflow;
    logic sum_overflow;

    multiply(message, weight, product, product_overflow);
    add(accumulator, product, sum, sum_overflow);
    overflow = product_overflow | sum_overflow;
    invalid = (sum == CANONICAL_NAN);
  endfunction

endpackage
