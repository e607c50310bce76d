module pni_sram_2p64x64 (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_rd_en,
  input  logic [5:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [5:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data
);

  logic        macro_rd_en;
  logic [5:0]  macro_rd_addr;
  logic        macro_wr_en;
  logic [5:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;

  // bist multiplexers
  assign macro_rd_en   = bist_active ? bist_rd_en   : rd_en;
  assign macro_rd_addr = bist_active ? bist_rd_addr : rd_addr;
  assign macro_wr_en   = bist_active ? bist_wr_en   : wr_en;
  assign macro_wr_addr = bist_active ? bist_wr_addr : wr_addr;
  assign macro_wr_data = bist_active ? bist_wr_data : wr_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_rd_en),
    .raddr_in  (macro_rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (macro_wr_en),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
