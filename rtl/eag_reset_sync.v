// Reset synchronizer with asynchronous assertion and synchronous release.
module eag_reset_sync #(
  parameter TEST_BYPASS = 1         // 0 for the port gates, which need no bypass
) (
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

  // Test-mode bypass as kit cells, so that holding test_mode at 0 cuts the raw reset off structurally
  generate
    if (TEST_BYPASS) begin : g_bypass
      wire functional_mode;

      INVx1_ASAP7_75t_R u_mode_inverter (
        .Y (functional_mode),
        .A (test_mode)
      );

      AO22x1_ASAP7_75t_R u_bypass (
        .Y  (reset_n),
        .A1 (test_mode),
        .A2 (reset_in_n),
        .B1 (functional_mode),
        .B2 (stage2)
      );
    end else begin : g_direct
      assign reset_n = stage2;
    end
  endgenerate

endmodule
