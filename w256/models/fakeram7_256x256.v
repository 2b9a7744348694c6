// Simulation model of the 256x256 macro in which a write replaces the word and an idle cycle holds the output.
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:255];

  integer index;

  // An unknown enable, write enable or address loses the whole array
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ((ce_in !== 1'b1) || (^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= {256{1'bx}};
        rd_out <= {256{1'bx}};
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
