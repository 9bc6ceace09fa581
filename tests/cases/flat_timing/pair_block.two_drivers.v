// pair_block with a tie buffer left on its output net beside the real driver
module pair_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire qn;
  wire low;

  DFFHQNx1_ASAP7_75t_R r_hold (.CLK(clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  BUFx2_ASAP7_75t_R u_left (.A(low), .Y(q));
endmodule
