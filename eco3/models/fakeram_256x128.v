// Simulation model of the 256x128 macro in which a write replaces the word, with a read fault the bench can set.
package eag_macro_fault;

  // The macro whose reads fail, counted as BIST_MASK counts, or -1 for none. Only the bench writes it.
  int failing_macro = -1;

endpackage

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  integer word;

  // MACRO NUMBER
  // The instance's place gives its number, as BIST_MASK counts: 2 x bank, plus 1 for the high macro. The
  // hierarchical name ends the same way in the RTL and in a netlist, where it is one escaped name.
  integer macro = -1;
  string place;
  string half;
  string suffix;

  initial begin
    place = $sformatf("%m");
    for (int number = 0; number < 8; number++) begin
      if (number % 2) half = "u_high";
      else half = "u_low";
      suffix = $sformatf("g_bank[%0d].u_bank.%s.u_macro", number / 2, half);
      if (place.len() >= suffix.len() && place.substr(place.len() - suffix.len(), place.len() - 1) == suffix)
        macro = number;
    end
  end

  // ACCESS
  // An unknown write enable or address loses the whole array, and an edge with the enable low loses the output.
  // While the bench names this macro in the fault package, each read returns the word with bit 0 inverted. The
  // bench names a macro only while it wants the fault, so a run that does not ask for one sees the kit's behaviour.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {128{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] ^ {127'd0, (macro >= 0) && (eag_macro_fault::failing_macro == macro)};
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
