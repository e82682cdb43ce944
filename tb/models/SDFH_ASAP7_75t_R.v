// Behavioural scan flops for fast two-state simulation of the netlist.
module SDFHx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule
