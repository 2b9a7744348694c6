// Logic that release 1.1 adds to the release 1.0 netlist, driven by that netlist's registers and ports.
module eag_eco1_logic (
  input         clk,
  input         pclk,

  // CORE SIDE
  input         ingress_valid,        // the port buffer's output
  input         ready_n,              // u_ingress.ready_reg
  input         reset_n,              // core reset
  input         command_valid_n,      // u_link.valid_reg
  input         clear_flags_n,        // u_link.command_reg[1]
  input         link_active_n,        // u_link.end_guard[1]
  input         status_request_n,     // u_link.request_reg
  input         status_acknowledge_n, // u_link.u_sync.stage2[0]

  // APB SIDE
  input         psel,
  input         penable,
  input         pwrite,
  input  [11:2] paddr,
  input         access_ready_n,       // u_apb.ready_reg
  input         apb_active_n,         // u_apb.end_guard[1]
  input         status_toggle_n,      // u_apb.u_sync.stage2[0]
  input         status_taken_n,       // u_apb.status_taken
  input         core_in_reset,        // u_apb.u_sync.stage2[2], inverted
  input         core_answered_n,      // u_apb.core_answered

  // READ PORT REGISTERS
  input  [23:0] read_old,             // u_apb.read_reg[23:0] data before the change
  output [23:0] read_new,
  input         error_old,            // u_apb.error_reg data before the change
  output        error_new
);

  reg        stall_reg;
  reg [23:0] stall_count;
  reg [23:0] core_status;             // u_link.status_reg[63:40]
  reg [23:0] apb_status;              // u_apb.status_reg[56:33]

  // STALL SAMPLE
  always @(posedge clk) begin
    if (!reset_n)
      stall_reg <= 1'b0;
    else
      stall_reg <= ingress_valid & ready_n;
  end

  // STALL COUNT
  wire clear = ~command_valid_n & ~clear_flags_n;

  always @(posedge clk) begin
    if (!reset_n)
      stall_count <= 24'd0;
    else if (clear)
      stall_count <= 24'd0;
    else if (stall_reg & ~&stall_count)
      stall_count <= stall_count + 24'd1;
  end

  // CORE STATUS WORD
  // The same load as the 40 bits of release 1.0: the sender is active and the last word was acknowledged.
  wire status_send = ~link_active_n & (status_request_n == status_acknowledge_n);

  always @(posedge clk) begin
    if (status_send)
      core_status <= stall_count;
  end

  // APB STATUS COPY
  wire status_load = ~apb_active_n & (status_toggle_n != status_taken_n);

  always @(posedge pclk) begin
    if (status_load)
      apb_status <= core_status;
  end

  // READ ARM
  // Both registers load at the end of a read's setup phase. In release 1.0 a read at 0x018 loads zero data
  // and an error, so the new data is ORed in and the error is masked.
  wire core_reset = core_in_reset | core_answered_n;
  wire access_end = psel & penable & ~access_ready_n;
  wire read_setup = psel & ~access_end & ~pwrite;
  wire read_stalls = read_setup & (paddr == 10'd6);
  wire read_config = read_setup & (paddr == 10'd0);
  wire [23:0] stalls = core_reset ? 24'd0 : apb_status;

  assign read_new = read_old | ({24{read_stalls}} & stalls) | {11'd0, read_config, 12'd0};
  assign error_new = error_old & ~read_stalls;

endmodule
