// One 256-word bank holding 110-bit words in the 128-bit macro.
module bank_sram
  import arda_pkg::*;
(
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [7:0]           addr,
  input  logic [BANK_BITS-1:0] wdata,
  output logic [BANK_BITS-1:0] rdata
);

  localparam int MACRO_BITS = 128;

  logic [MACRO_BITS-1:0] macro_rdata;

  // MACRO
  fakeram_256x128 u_ram (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({{(MACRO_BITS - BANK_BITS){1'b0}}, wdata}),
    .clk     (clk),
    .ce_in   (ce)
  );

  assign rdata = macro_rdata[BANK_BITS-1:0];

endmodule
