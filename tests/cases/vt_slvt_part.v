module vt_slvt_part (clk, in, out);
  input clk;
  input in;
  output out;
  wire n0;
  wire n1;
  wire n2;
  wire [20:0] word;

  BUFx2_ASAP7_75t_SL u_buf0 (.A(in), .Y(n0));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n0), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand0 (.A(n1), .B(in), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(out));
  fakeram7_64x21 u_macro (.clk(clk), .rd_out(word));
endmodule
