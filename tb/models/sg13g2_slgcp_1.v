// behavioral stand-in for the kit's latch clock gate, whose model is built from UDPs
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
