// Scan simulation cell models
`timescale 1ns/1ps

// Update QN in the NBA region
// The kit's model drives QN from a table primitive in the active region, so a flop whose clock arrives a few
// delta cycles later behind the clock tree would shift its neighbour's new value.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

// The x4 scan flop, which clocks the top's clock divider, behaves as the x1
module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

// The negative-edge scan flop of the top's reset copies
module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

// Latch the enable while the clock is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

// Gates of the clock tree
// The flow swaps each clock gate to an SLVT drive that fits its load, and the simulation maps every flavour to
// RVT, so only the drive strengths need models of their own.
module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
