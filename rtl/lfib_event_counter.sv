// Wrapping 32-bit event counter behind its own clock gate
module lfib_event_counter #(
  parameter int STEP_BITS = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic gated_clk;

  lfib_clock_gate u_gate (
    .clk(clk),
    .enable(clear | (|step)),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset | clear) begin
      count <= '0;
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
