// SLVT share check case: the top is at 1 of 4, but its submodule is at 1 of 2
module slow_half(a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(y));
endmodule

module over_share_in_submodule(a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  slow_half u_half (.a(n2), .y(y));
  fakeram_256x64 u_ram ();
endmodule
