// One label bank: 2048 rows of a 39-bit SEC-DED word
module lfib_label_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] row,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  fakeram7_2048x39 u_ram (
    .rd_out(rdata),
    .addr_in(row),
    .we_in(write),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
