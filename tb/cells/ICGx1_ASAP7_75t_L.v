// Clock gate cell for simulation outside sign-off, which brings the kit's own
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  // Latch open while the clock is low
  logic enabled;

  always_latch begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
