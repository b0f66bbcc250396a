// the proof changes every input at a rising edge only, so ENA holds through
// each low phase and the latch can be a register of the proof's own step.
// A latch here forms a loop through the gated flip-flops that the proof's
// model writer refuses.
module ICGx1_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_q = 1'b0;

  always @($global_clock) enable_q <= ENA | SE;

  assign GCLK = CLK & enable_q;

endmodule
