// Mapped patch logic of new.v on the spare types of shipped.v, as the mapping run of the patch search
// (tools/metal_map.tcl) writes it; the unit test reads it in place of that run.
module metal_patch(c0, c1, q0, o0, o1);
  input c0;
  input c1;
  input q0;
  output o0;
  output o1;
  wire _01_;
  INVx1_ASAP7_75t_L _02_ (
    .Y(_01_),
    .A(q0)
  );
  NAND2xp5_ASAP7_75t_L _03_ (
    .Y(o0),
    .A(c0),
    .B(_01_)
  );
  assign o1 = c1;
endmodule
