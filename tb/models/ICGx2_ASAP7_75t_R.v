// Behavioural model of the ASAP7 integrated clock gating cell.
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
