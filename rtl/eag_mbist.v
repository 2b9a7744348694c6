// March C- memory test over the eight bank macros in parallel.
module eag_mbist (
  input           clk,
  input           reset_n,
  input           scan_en,
  input           start,            // the core has handed the banks over
  input           stop_request,     // bist_enable has fallen
  input           invert,           // BIST_INVERT
  input  [1023:0] read_data,        // macro m at [128m+127:128m], m = 2 x bank + half
  output          bist_mode,
  output          bist_request,
  output          bist_write,
  output [7:0]    bist_address,
  output [127:0]  bist_write_data,
  output          running,
  output          finished,
  output          done,
  output          fail,
  output [7:0]    fail_mask
);

  localparam IDLE = 3'd0;
  localparam RUN = 3'd1;
  localparam FLUSH = 3'd2;
  localparam DONE = 3'd3;
  localparam STOPPED = 3'd4;

  reg [2:0] state;
  reg [2:0] next_state;
  reg       mode_reg;
  reg       stopping;               // the run ends in STOPPED
  reg       background;             // 0 solid, 1 checkerboard
  reg [2:0] element;
  reg [7:0] address;
  reg       second;                 // write step of a read-write element
  reg       request_reg;
  reg       write_reg;
  reg [7:0] address_reg;
  reg       even_reg;
  reg       odd_reg;
  reg [2:0] check_valid;
  reg [2:0] check_even;
  reg [2:0] check_odd;
  reg       compare_valid;
  reg [7:0] mismatch;
  reg [7:0] mask;
  reg       done_reg;
  reg       fail_reg;

  // CLOCK GATE
  wire gated_clk;

  eag_clock_gate u_gate (
    .clk         (clk),
    .enable      (~reset_n | start | (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ELEMENT DECODE
  // Elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0.
  wire single_step = (element == 3'd0) | (element == 3'd5);
  wire step_write = (element == 3'd0) | second;
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire read_value = (element == 3'd2) | (element == 3'd4);
  wire write_value = (element == 3'd1) | (element == 3'd3);
  wire step_value = step_write ? write_value : read_value;
  wire last_step = single_step | second;
  wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
  wire element_end = last_step & last_address;
  wire test_end = element_end & (element == 3'd5) & background;
  wire stop = stop_request | ~start;
  wire pipeline_busy = request_reg | (|check_valid) | compare_valid;

  // Checkerboard rows alternate, so bit 0 of the word follows address bit 0
  wire even_bit = step_value ^ (background & address[0]);
  wire odd_bit = even_bit ^ background;

  // STATE
  always @(*) begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start & stop_request)
          next_state = STOPPED;
        else if (start)
          next_state = RUN;
      end

      RUN: begin
        if (test_end | (element_end & stop))
          next_state = FLUSH;
      end

      FLUSH: begin
        if (!pipeline_busy & (stopping | stop))
          next_state = STOPPED;
        else if (!pipeline_busy)
          next_state = DONE;
      end

      DONE: begin
        if (stop)
          next_state = STOPPED;
      end

      default: begin
        if (!start)
          next_state = IDLE;
      end
    endcase
  end

  always @(posedge gated_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      mode_reg <= 1'b0;
      stopping <= 1'b0;
    end else begin
      state <= next_state;
      mode_reg <= (next_state == RUN) | (next_state == FLUSH);
      if (state == RUN)
        stopping <= ~test_end;
    end
  end

  // SEQUENCER
  always @(posedge gated_clk) begin
    if (!reset_n) begin
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (state != RUN) begin
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (!last_step) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!last_address) begin
        if (descending)
          address <= address - 8'd1;
        else
          address <= address + 8'd1;
      end else if (element == 3'd5) begin
        element <= 3'd0;
        background <= 1'b1;
        address <= 8'd0;
      end else begin
        element <= element + 3'd1;
        if ((element == 3'd2) | (element == 3'd3))
          address <= 8'd255;
        else
          address <= 8'd0;
      end
    end
  end

  // ACCESS REGISTERS
  always @(posedge gated_clk) begin
    if (!reset_n) begin
      request_reg <= 1'b0;
      write_reg <= 1'b0;
    end else begin
      request_reg <= (state == RUN);
      write_reg <= (state == RUN) & step_write;
    end
    address_reg <= address;
    even_reg <= even_bit;
    odd_reg <= odd_bit;
  end

  // EXPECTED WORD PIPELINE
  // A read leaves the access registers at edge A, is sampled by the macro at A+2 and is in the read register after A+3.
  always @(posedge gated_clk) begin
    if (!reset_n)
      check_valid <= 3'd0;
    else
      check_valid <= {check_valid[1:0], request_reg & ~write_reg};
    check_even <= {check_even[1:0], even_reg};
    check_odd <= {check_odd[1:0], odd_reg};
  end

  wire [127:0] expected = {64{check_odd[2], check_even[2]}} ^ {127'd0, invert};

  // COMPARE
  integer macro;

  always @(posedge gated_clk) begin
    if (!reset_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= check_valid[2];
    for (macro = 0; macro < 8; macro = macro + 1)
      mismatch[macro] <= |(read_data[128*macro +: 128] ^ expected);
  end

  // FAIL MASK
  wire done_next = (next_state == DONE);

  always @(posedge gated_clk) begin
    if (!reset_n) begin
      mask <= 8'd0;
      done_reg <= 1'b0;
      fail_reg <= 1'b0;
    end else begin
      if ((state == IDLE) & (next_state == RUN))
        mask <= 8'd0;
      else if (compare_valid)
        mask <= mask | mismatch;
      done_reg <= done_next;
      fail_reg <= done_next & (|mask);
    end
  end

  // OUTPUTS
  assign bist_mode = mode_reg;
  assign running = mode_reg;
  assign finished = (state == DONE) | (state == STOPPED);
  assign bist_request = request_reg;
  assign bist_write = write_reg;
  assign bist_address = address_reg;
  assign bist_write_data = {64{odd_reg, even_reg}};
  assign done = done_reg;
  assign fail = fail_reg;
  assign fail_mask = mask;

endmodule
