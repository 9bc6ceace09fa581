// One register behind an input and an output pin
module pair_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire qn;

  DFFHQNx1_ASAP7_75t_R r_hold (.CLK(clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule
