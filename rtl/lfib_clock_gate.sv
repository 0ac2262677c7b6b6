// Clock gate wrapper around the ASAP7 integrated clock gate
module lfib_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate so that a register behind it still resets
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L gate (
    .ENA(open),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
