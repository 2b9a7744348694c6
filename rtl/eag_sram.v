// One 256x128 single-port macro with its BIST multiplexer, port registers and clock gates.
module eag_sram (
  input          clk,
  input          scan_en,
  input          request,
  input          write,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data,
  input          bist_mode,
  input          bist_request,
  input          bist_write,
  input  [7:0]   bist_address,
  input  [127:0] bist_write_data
);

  // BIST MULTIPLEXER
  wire         port_request = bist_mode ? bist_request : request;
  wire         port_write = bist_mode ? bist_write : write;
  wire [7:0]   port_address = bist_mode ? bist_address : address;
  wire [127:0] port_data = bist_mode ? bist_write_data : write_data;

  // ENABLE REGISTERS
  // These stay on the free-running clock so that they fall back to 0 in the cycle after an access.
  reg chip_enable;
  reg write_enable;
  reg read_pending;

  always @(posedge clk) begin
    chip_enable <= port_request;
    write_enable <= port_request & port_write;
    read_pending <= chip_enable & ~write_enable;
  end

  // ADDRESS AND DATA REGISTERS
  wire address_clk;
  wire data_clk;
  reg [7:0]   address_reg;
  reg [127:0] data_reg;

  eag_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (port_request),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  eag_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (port_request & port_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge address_clk) begin
    address_reg <= port_address;
  end

  always @(posedge data_clk) begin
    data_reg <= port_data;
  end

  // MACRO
  wire         macro_clk;
  wire [127:0] macro_read;

  eag_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_read),
    .addr_in (address_reg),
    .we_in   (write_enable),
    .wd_in   (data_reg),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

  // READ REGISTER
  wire   read_clk;
  reg [127:0] read_reg;

  eag_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_reg <= macro_read;
  end

  assign read_data = read_reg;

endmodule
