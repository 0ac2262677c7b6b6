// Pin shells of the SRAM macros for the scan shift simulation
// The macros hold no scan cells and their read data is not selected while scan_en is 1,
// so each read port drives X and the arrays are left out.

`define SRAM_SHELL(NAME, BITS, ADDRESS_BITS) \
  module NAME ( \
    output logic [BITS-1:0] rd_out, \
    input logic [ADDRESS_BITS-1:0] addr_in, \
    input logic we_in, \
    input logic [BITS-1:0] wd_in, \
    input logic clk, \
    input logic ce_in \
  ); \
    assign rd_out = 'x; \
  endmodule

`SRAM_SHELL(fakeram7_2048x39, 39, 11)
`SRAM_SHELL(fakeram7_256x32, 32, 8)
`SRAM_SHELL(fakeram_256x64, 64, 8)
