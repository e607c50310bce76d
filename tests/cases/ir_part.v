module pni_part (clk);
  input clk;
  fakeregfile_64x64 \g_engine[0].u_engine.u_table_phase.u_macro  (.clk(clk));
  fakeram7_64x21 \g_engine[0].u_engine.u_table_amp.u_macro  (.clk(clk));
endmodule
