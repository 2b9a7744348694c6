// Reset synchronizer with asynchronous assertion and synchronous release.
module eag_reset_sync (
  input  clk,
  input  reset_in_n,
  input  test_mode,
  output reset_n
);

  reg stage1;
  reg stage2;

  // Both stages stay outside the scan chains, because scan flops lack the asynchronous clear
  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n = test_mode ? reset_in_n : stage2;

endmodule
