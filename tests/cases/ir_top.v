module pni_top (clk);
  input clk;
  pni_part \g_part[0].u_part  (.clk(clk));
  pni_part \g_part[1].u_part  (.clk(clk));
  pni_part \g_part[2].u_part  (.clk(clk));
  pni_part \g_part[3].u_part  (.clk(clk));
  pni_part \g_part[4].u_part  (.clk(clk));
  pni_part \g_part[5].u_part  (.clk(clk));
  pni_part \g_part[6].u_part  (.clk(clk));
  pni_part \g_part[7].u_part  (.clk(clk));
endmodule
