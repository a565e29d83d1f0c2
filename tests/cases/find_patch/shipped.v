// Shipped netlist of the patch search's unit test: one register and a cluster of three spares.
module tiny (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;

  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  SDFHx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(n1), .SE(low), .SI(c), .QN(q0n));
  TIELOx1_ASAP7_75t_L t0 (.L(low));
  INVx1_ASAP7_75t_L g2 (.A(q0n), .Y(y));
  TIELOx1_ASAP7_75t_L spare_001_tie (.L(spare_001_low));
  NAND2xp5_ASAP7_75t_L spare_001_00 (.A(spare_001_low), .B(spare_001_low), .Y());
  INVx1_ASAP7_75t_R spare_001_01 (.A(spare_001_low), .Y());
  SDFHx1_ASAP7_75t_L spare_001_02 (.CLK(spare_001_low), .D(spare_001_low), .SE(spare_001_low), .SI(spare_001_low), .QN());
endmodule
