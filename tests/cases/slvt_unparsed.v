// SLVT share check case: a statement that is neither a declaration nor an instance
module unparsed(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(y));
  always @(a) y = a;
endmodule
