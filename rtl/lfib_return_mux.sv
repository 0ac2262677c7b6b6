// Return path of one lane: the bank select follows the pass by one cycle,
// and the selected read word is registered as soon as it leaves the mux.
module lfib_return_mux
  import lfib_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            valid,
  input  logic                            read,
  input  logic [BANKS-1:0]                select,
  input  carried_t                         carried,
  input  logic [BANKS-1:0][CODE_BITS-1:0] bank_rdata,

  output logic                            out_valid,
  output logic                            out_read,
  output logic [CODE_BITS-1:0]            out_code,
  output carried_t                         out_carried
);

  logic access_valid;
  logic access_read;
  logic [BANKS-1:0] access_select;
  carried_t access_carried;
  logic access_clk;
  logic return_clk;
  logic [CODE_BITS-1:0] code;

  // Bank access cycle
  lfib_clock_gate u_access_gate (
    .clk(clk),
    .enable(valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_carried <= carried;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_read <= 1'b0;
      access_select <= '0;
    end else begin
      access_valid <= valid;
      access_read <= read;
      access_select <= select;
    end
  end

  assign code = bank_word(access_select, bank_rdata);

  lfib_clock_gate u_return_gate (
    .clk(clk),
    .enable(access_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    out_code <= code;
    out_carried <= access_carried;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_read <= 1'b0;
    end else begin
      out_valid <= access_valid;
      out_read <= access_read;
    end
  end

endmodule
