// Adds or subtracts the aligned significands and counts the leading zeros of the total.
module eag_fp32_add (
  input  [23:0] large_significand,
  input  [26:0] small_significand,
  input         subtract,
  output [26:0] total,
  output [4:0]  leading_zeros,
  output        total_zero
);

  // ADD OR SUBTRACT
  wire [27:0] large_field;
  wire [27:0] small_field;
  wire [27:0] full_total;

  assign large_field = {1'b0, large_significand, 3'b000};
  assign small_field = {1'b0, small_significand} ^ {28{subtract}};
  assign full_total = large_field + small_field + {27'd0, subtract};

  // The top bit only steers the count, because the normalizing shift drops the leading one.
  assign total = full_total[26:0];

  // LEADING ZERO TREE
  wire [31:0] search;
  wire [15:0] pair_zero;
  wire [15:0] pair_count;
  wire [7:0]  quad_zero;
  wire [15:0] quad_count;
  wire [3:0]  octet_zero;
  wire [11:0] octet_count;
  wire [1:0]  half_zero;
  wire [7:0]  half_count;

  assign search = {full_total, 4'b0000};

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_pair
      assign pair_zero[i] = ~(search[2*i+1] | search[2*i]);
      assign pair_count[i] = ~search[2*i+1];
    end

    for (i = 0; i < 8; i = i + 1) begin : g_quad
      assign quad_zero[i] = pair_zero[2*i+1] & pair_zero[2*i];
      assign quad_count[2*i+1:2*i] = pair_zero[2*i+1] ? {1'b1, pair_count[2*i]} : {1'b0, pair_count[2*i+1]};
    end

    for (i = 0; i < 4; i = i + 1) begin : g_octet
      assign octet_zero[i] = quad_zero[2*i+1] & quad_zero[2*i];
      assign octet_count[3*i+2:3*i] = quad_zero[2*i+1] ? {1'b1, quad_count[4*i+1:4*i]} : {1'b0, quad_count[4*i+3:4*i+2]};
    end

    for (i = 0; i < 2; i = i + 1) begin : g_half
      assign half_zero[i] = octet_zero[2*i+1] & octet_zero[2*i];
      assign half_count[4*i+3:4*i] = octet_zero[2*i+1] ? {1'b1, octet_count[6*i+2:6*i]} : {1'b0, octet_count[6*i+5:6*i+3]};
    end
  endgenerate

  assign leading_zeros = half_zero[1] ? {1'b1, half_count[3:0]} : {1'b0, half_count[7:4]};
  assign total_zero = half_zero[1] & half_zero[0];

endmodule
