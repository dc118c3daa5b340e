// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Clock gate cell function for the proofs
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_q;

  always @*
    if (!CLK)
      enable_q = GATE | SCE;

  assign GCLK = CLK & enable_q;

endmodule
