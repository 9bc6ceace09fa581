// Two block instances in series between a launch and a capture register; the
// capture clock passes eight buffers
module pair_top (clk_fast, clk_div2, d, q);
  input clk_fast;
  input clk_div2;
  input d;
  output q;

  wire launch_qn;
  wire middle;
  wire from_blocks;
  wire capture_qn;
  wire div2_1;
  wire div2_2;
  wire div2_3;
  wire div2_4;
  wire div2_5;
  wire div2_6;
  wire div2_7;
  wire div2_late;

  DFFHQNx1_ASAP7_75t_R r_launch (.CLK(clk_fast), .D(d), .QN(launch_qn));
  pair_block u_block0 (.clk(clk_fast), .d(launch_qn), .q(middle));
  pair_block u_block1 (.clk(clk_fast), .d(middle), .q(from_blocks));

  BUFx2_ASAP7_75t_R u_delay0 (.A(clk_div2), .Y(div2_1));
  BUFx2_ASAP7_75t_R u_delay1 (.A(div2_1), .Y(div2_2));
  BUFx2_ASAP7_75t_R u_delay2 (.A(div2_2), .Y(div2_3));
  BUFx2_ASAP7_75t_R u_delay3 (.A(div2_3), .Y(div2_4));
  BUFx2_ASAP7_75t_R u_delay4 (.A(div2_4), .Y(div2_5));
  BUFx2_ASAP7_75t_R u_delay5 (.A(div2_5), .Y(div2_6));
  BUFx2_ASAP7_75t_R u_delay6 (.A(div2_6), .Y(div2_7));
  BUFx2_ASAP7_75t_R u_delay7 (.A(div2_7), .Y(div2_late));
  DFFHQNx1_ASAP7_75t_R r_capture (.CLK(div2_late), .D(from_blocks), .QN(capture_qn));
  INVx1_ASAP7_75t_R u_out (.A(capture_qn), .Y(q));
endmodule
