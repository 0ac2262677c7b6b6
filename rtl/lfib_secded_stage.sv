// SEC-DED stage of one lane
module lfib_secded_stage
  import lfib_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 valid,
  input  logic                 read,
  input  logic [CODE_BITS-1:0] code,
  input  carried_t              carried,

  output logic                 out_valid,
  output logic                 out_fixed,
  output logic                 out_failed,
  output logic [DATA_BITS-1:0] out_data,
  output carried_t              out_carried
);

  logic [DATA_BITS-1:0] data;
  logic fixed;
  logic failed;
  logic stage_clk;

  lfib_secded_decode u_decode (
    .code(code),
    .data(data),
    .fixed(fixed),
    .failed(failed)
  );

  lfib_clock_gate u_gate (
    .clk(clk),
    .enable(valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_data <= data;
    out_carried <= carried;
  end

  // Error flags only for passes that read a bank
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_fixed <= 1'b0;
      out_failed <= 1'b0;
    end else begin
      out_valid <= valid;
      out_fixed <= valid & read & fixed;
      out_failed <= valid & read & failed;
    end
  end

endmodule
