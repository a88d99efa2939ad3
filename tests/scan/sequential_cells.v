// Scan flop and clock gate for zero-delay netlist simulation, with the functions of the kit's Liberty.
`timescale 1ns/1ps

// The kit's models of these cells are UDPs that change their outputs in the
// active region. With zero delays those updates race the gated and buffered
// clocks, and a flop behind a clock gate then takes its neighbour's new value.
// These models update on a nonblocking assignment instead, after every clock
// has settled.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= (~D & ~SE) | (~D & ~SI) | (SE & ~SI);
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
