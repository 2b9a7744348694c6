// Logic that release 1.4 adds to the release 1.3 netlist, driven by its ports, one register and the tie cells.
module eag_eco2_logic (
  input         psel,
  input         penable,
  input         pwrite,
  input  [11:2] paddr,
  input         access_ready_n,       // u_apb.ready_reg
  input  [3:0]  revision,             // tie cells, one pair a bit

  // READ PORT REGISTER
  input  [3:0]  read_old,             // u_apb.read_reg[15:12] data before the change
  output [3:0]  read_new
);

  // CONFIG READ
  // The read register loads at the end of a read's setup phase. On a CONFIG read each REVISION bit comes from
  // its tie net alone, so the folded constant of release 1.3 is masked on every bit.
  wire access_end = psel & penable & ~access_ready_n;
  wire read_config = psel & ~access_end & ~pwrite & (paddr == 10'd0);

  assign read_new = read_config ? revision : read_old;

endmodule
