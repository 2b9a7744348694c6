// Scaling lane that multiplies a BF16 message by its weight and adds the product into an FP32 accumulator.
module eag_lane (
  input          clk,
  input          reset_n,
  input          scan_en,
  input          issue_valid,
  input  [1:0]   issue_row,
  input  [2:0]   issue_forward,
  input  [15:0]  issue_message,
  input  [15:0]  issue_weight,
  input  [127:0] read_words,
  output [31:0]  sum,
  output         sum_valid,
  output         sum_overflow,
  output         sum_invalid
);

  // FORWARD SOURCES
  localparam [2:0] FORWARD_BANK = 3'd0;
  localparam [2:0] FORWARD_SUM = 3'd1;
  localparam [2:0] FORWARD_HISTORY_1 = 3'd2;
  localparam [2:0] FORWARD_HISTORY_2 = 3'd3;
  localparam [2:0] FORWARD_HISTORY_3 = 3'd4;
  localparam [2:0] FORWARD_HISTORY_4 = 3'd5;

  // VALID PIPELINE
  reg dispatch_valid;
  reg multiply_valid;
  reg product_valid;
  reg operand_valid;
  reg align_valid;
  reg add_valid;
  reg result_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
      operand_valid <= 1'b0;
      align_valid <= 1'b0;
      add_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      dispatch_valid <= issue_valid;
      multiply_valid <= dispatch_valid;
      product_valid <= multiply_valid;
      operand_valid <= product_valid;
      align_valid <= operand_valid;
      add_valid <= align_valid;
      result_valid <= add_valid;
    end
  end

  // STAGE CLOCK GATES
  wire dispatch_clk;
  wire multiply_clk;
  wire product_clk;
  wire operand_clk;
  wire align_clk;
  wire add_clk;
  wire result_clk;

  eag_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  eag_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (dispatch_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  eag_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  eag_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  eag_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  eag_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  eag_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // DISPATCH
  reg [1:0]  dispatch_row;
  reg [2:0]  dispatch_forward;
  reg [15:0] dispatch_message;
  reg [15:0] dispatch_weight;

  always @(posedge dispatch_clk) begin
    dispatch_row <= issue_row;
    dispatch_forward <= issue_forward;
    dispatch_message <= issue_message;
    dispatch_weight <= issue_weight;
  end

  // MULTIPLY 1
  wire [15:0] significand_product;

  assign significand_product = {1'b1, dispatch_message[6:0]} * {1'b1, dispatch_weight[6:0]};

  reg [1:0]  multiply_row;
  reg [2:0]  multiply_forward;
  reg [15:0] multiply_significand;
  reg        multiply_sign;
  reg [7:0]  multiply_message_exponent;
  reg        multiply_message_fraction_zero;
  reg [7:0]  multiply_weight_exponent;
  reg        multiply_weight_fraction_zero;

  always @(posedge multiply_clk) begin
    multiply_row <= dispatch_row;
    multiply_forward <= dispatch_forward;
    multiply_significand <= significand_product;
    multiply_sign <= dispatch_message[15] ^ dispatch_weight[15];
    multiply_message_exponent <= dispatch_message[14:7];
    multiply_message_fraction_zero <= ~|dispatch_message[6:0];
    multiply_weight_exponent <= dispatch_weight[14:7];
    multiply_weight_fraction_zero <= ~|dispatch_weight[6:0];
  end

  // MULTIPLY 2
  wire [31:8] packed_product;
  wire        packed_overflow;

  eag_bf16_product u_product (
    .significand_product   (multiply_significand),
    .sign                  (multiply_sign),
    .message_exponent      (multiply_message_exponent),
    .message_fraction_zero (multiply_message_fraction_zero),
    .weight_exponent       (multiply_weight_exponent),
    .weight_fraction_zero  (multiply_weight_fraction_zero),
    .product               (packed_product),
    .overflow              (packed_overflow)
  );

  reg [1:0]  product_row;
  reg [2:0]  product_forward;
  reg [31:8] product_value;
  reg        product_overflow;

  always @(posedge product_clk) begin
    product_row <= multiply_row;
    product_forward <= multiply_forward;
    product_value <= packed_product;
    product_overflow <= packed_overflow;
  end

  // OPERAND
  reg [31:0] bank_word;

  always @(*) begin
    case (product_row)
      2'd0: bank_word = read_words[31:0];
      2'd1: bank_word = read_words[63:32];
      2'd2: bank_word = read_words[95:64];
      default: bank_word = read_words[127:96];
    endcase
  end

  reg [31:0] operand_bank;
  reg [31:8] operand_product;
  reg        operand_product_overflow;
  reg        operand_select_bank;
  reg        operand_select_sum;
  reg        operand_select_history_1;
  reg        operand_select_history_2;
  reg        operand_select_history_3;

  reg  [31:0] history_3;

  // A sum seven cycles older is one step past the history, so it enters here in place of the stale bank word.
  always @(posedge operand_clk) begin
    operand_bank <= (product_forward == FORWARD_HISTORY_4) ? history_3 : bank_word;
    operand_product <= product_value;
    operand_product_overflow <= product_overflow;
    operand_select_bank <= (product_forward == FORWARD_BANK) | (product_forward == FORWARD_HISTORY_4);
    operand_select_sum <= product_forward == FORWARD_SUM;
    operand_select_history_1 <= product_forward == FORWARD_HISTORY_1;
    operand_select_history_2 <= product_forward == FORWARD_HISTORY_2;
    operand_select_history_3 <= product_forward == FORWARD_HISTORY_3;
  end

  // FORWARD SELECT
  reg  [31:0] result_value;
  reg  [31:0] history_1;
  reg  [31:0] history_2;
  wire [31:0] accumulator;

  // The select is one-hot from the operand register, so an AND-OR keeps the loop from the sum register short.
  assign accumulator = ({32{operand_select_bank}} & operand_bank)
                     | ({32{operand_select_sum}} & result_value)
                     | ({32{operand_select_history_1}} & history_1)
                     | ({32{operand_select_history_2}} & history_2)
                     | ({32{operand_select_history_3}} & history_3);

  // ALIGN
  wire [23:0] aligned_large;
  wire [26:0] aligned_small;
  wire [7:0]  aligned_exponent;
  wire        aligned_sign;
  wire        aligned_subtract;
  wire        aligned_nan;
  wire        aligned_infinite;

  eag_fp32_align u_align (
    .accumulator       (accumulator),
    .product           ({operand_product, 8'd0}),
    .large_significand (aligned_large),
    .small_significand (aligned_small),
    .exponent          (aligned_exponent),
    .sign              (aligned_sign),
    .subtract          (aligned_subtract),
    .nan               (aligned_nan),
    .infinite          (aligned_infinite)
  );

  reg [23:0] align_large;
  reg [26:0] align_small;
  reg [7:0]  align_exponent;
  reg        align_sign;
  reg        align_subtract;
  reg        align_nan;
  reg        align_infinite;
  reg        align_product_overflow;

  always @(posedge align_clk) begin
    align_large <= aligned_large;
    align_small <= aligned_small;
    align_exponent <= aligned_exponent;
    align_sign <= aligned_sign;
    align_subtract <= aligned_subtract;
    align_nan <= aligned_nan;
    align_infinite <= aligned_infinite;
    align_product_overflow <= operand_product_overflow;
  end

  // ADD
  wire [26:0] added_total;
  wire [4:0]  added_leading_zeros;
  wire        added_zero;

  eag_fp32_add u_add (
    .large_significand (align_large),
    .small_significand (align_small),
    .subtract          (align_subtract),
    .total             (added_total),
    .leading_zeros     (added_leading_zeros),
    .total_zero        (added_zero)
  );

  reg [26:0] add_total;
  reg [4:0]  add_leading_zeros;
  reg        add_zero;
  reg [7:0]  add_exponent;
  reg        add_sign;
  reg        add_subtract;
  reg        add_nan;
  reg        add_infinite;
  reg        add_product_overflow;

  always @(posedge add_clk) begin
    add_total <= added_total;
    add_leading_zeros <= added_leading_zeros;
    add_zero <= added_zero;
    add_exponent <= align_exponent;
    add_sign <= align_sign;
    add_subtract <= align_subtract;
    add_nan <= align_nan;
    add_infinite <= align_infinite;
    add_product_overflow <= align_product_overflow;
  end

  // NORMALIZE
  wire [31:0] normalized_value;
  wire        normalized_overflow;
  wire        normalized_invalid;

  eag_fp32_normalize u_normalize (
    .total            (add_total),
    .leading_zeros    (add_leading_zeros),
    .total_zero       (add_zero),
    .exponent         (add_exponent),
    .sign             (add_sign),
    .subtract         (add_subtract),
    .nan              (add_nan),
    .infinite         (add_infinite),
    .product_overflow (add_product_overflow),
    .value            (normalized_value),
    .overflow         (normalized_overflow),
    .invalid          (normalized_invalid)
  );

  // SUM REGISTER
  reg result_overflow;
  reg result_invalid;

  always @(posedge result_clk) begin
    result_value <= normalized_value;
    result_overflow <= normalized_overflow;
    result_invalid <= normalized_invalid;
  end

  // HISTORY
  // The history shifts on the free-running clock, so an entry's age counts cycles, not sums.
  always @(posedge clk) begin
    history_1 <= result_value;
    history_2 <= history_1;
    history_3 <= history_2;
  end

  assign sum = result_value;
  assign sum_valid = result_valid;
  assign sum_overflow = result_overflow;
  assign sum_invalid = result_invalid;

endmodule
