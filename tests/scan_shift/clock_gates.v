// Clock gate models

// Yosys leaves integrated clock gates out when it reads a kit's Liberty,
// because their state table has no function, so the gate cells of the design
// and of its clock tree are modelled here. Each latches its enable while the clock is low.

module ICGx4_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule

module ICGx8DC_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  always @(CLK or GATE or SCE)
    if (!CLK)
      open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule
