module eag_status_copy_check (
  input        pclk,
  input        end_active,
  input        toggle,          // status request after its synchronizer
  input        taken,
  input [56:0] copy
);

  bit primed = 1'b0;
  logic load_allowed;
  logic [56:0] copy_before;

  // COPY LOAD
  // The core holds its status word only from its request toggle until the acknowledge returns, so the copy may
  // change only at the edge after a toggle that has not been taken leaves the synchronizer. A load at any other
  // edge samples a word that can be changing, which a zero-delay simulation never shows at the ports.
  always @(posedge pclk) begin
    if (primed && copy !== copy_before && !load_allowed)
      $error("status copy changed from %h to %h with no new status toggle", copy_before, copy);
    primed <= 1'b1;
    load_allowed <= end_active & (toggle != taken);
    copy_before <= copy;
  end

endmodule

bind eag_apb eag_status_copy_check u_status_copy_check (
  .pclk       (pclk),
  .end_active (end_active),
  .toggle     (status_request_sync),
  .taken      (status_taken),
  .copy       (status_reg)
);
