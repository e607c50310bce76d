module timing_part (clk, in, out);
  input clk;
  input in;
  output out;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire q;

  BUFx2_ASAP7_75t_R u_buf0 (.A(in), .Y(n0));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(n3), .QN(q));
  BUFx2_ASAP7_75t_R u_obuf (.A(q), .Y(out));
endmodule
