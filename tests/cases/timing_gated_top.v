// the source register sits behind a clock gate whose test enable is tied high
module timing_gated_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire one;
  wire gated_clk;
  wire n_src;
  wire n_mid;
  wire n_end;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(din), .SE(one), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_source (.CLK(gated_clk), .D(din), .QN(n_src));
  timing_part u_part0 (.clk(clk), .in(n_src), .out(n_mid));
  timing_part u_part1 (.clk(clk), .in(n_mid), .out(n_end));
  DFFHQNx1_ASAP7_75t_R u_sink (.CLK(clk), .D(n_end), .QN(dout));
endmodule
