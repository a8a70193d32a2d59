// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v : simulation model of the kit's clock gate
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // The latch is open while CLK is low and closed from the rising edge on,
  // so an enable launched at a rising edge reaches GCLK one cycle later and
  // a flop on GCLK samples its old data.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
