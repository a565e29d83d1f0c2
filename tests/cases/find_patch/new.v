// The same design after an RTL change: r0 loads a NAND of a and a new register r1, which loads b.
module tiny (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;

  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(b), .QN(q1n));
  INVx1_ASAP7_75t_L g5 (.A(q1n), .Y(q1));
  NAND2x1_ASAP7_75t_L g6 (.A(a), .B(q1), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(n1), .QN(q0n));
  INVx1_ASAP7_75t_L g2 (.A(q0n), .Y(y));
endmodule
