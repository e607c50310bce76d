// the top and one copy of the partition are 30% SLVT, the top with its four
// copies 54.5%
module vt_slvt_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  BUFx2_ASAP7_75t_R u_buf0 (.A(din), .Y(n0));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n1), .Y(n2));
  vt_slvt_part u_part0 (.clk(clk), .in(n2), .out(n3));
  vt_slvt_part u_part1 (.clk(clk), .in(n3), .out(n4));
  vt_slvt_part u_part2 (.clk(clk), .in(n4), .out(n5));
  vt_slvt_part u_part3 (.clk(clk), .in(n5), .out(n6));
  BUFx2_ASAP7_75t_R u_buf3 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R u_buf4 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n8), .QN(dout));
endmodule
