// the latch takes the enable while CLK is low; the proof script turns every register behind it into a
// register with an enable on the free clock
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
