module pni_sram_1p64x21 (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [20:0] bist_wdata
);

  logic        macro_en;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [20:0] macro_wdata;

  // bist multiplexers
  assign macro_en    = bist_active ? bist_en    : en;
  assign macro_we    = bist_active ? bist_we    : we;
  assign macro_addr  = bist_active ? bist_addr  : addr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  fakeram7_64x21 u_macro (
    .clk     (clk),
    .ce_in   (macro_en),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
