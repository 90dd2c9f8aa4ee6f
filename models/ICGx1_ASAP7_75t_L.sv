// Simulation model of the kit's ICGx1_ASAP7_75t_L, which ships no model of its L flavour.
// The enable latch is open while CLK is low, so GCLK = CLK & (ENA | SE) as held at the rising edge.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
