// SLVT share check case: one SLVT cell of four, 25%
module under_share(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp33_ASAP7_75t_R u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SRAM u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
endmodule
