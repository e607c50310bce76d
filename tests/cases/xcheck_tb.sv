`timescale 1ns/1ps
module xcheck_tb;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic         trst_n = 1'b0;
  logic [255:0] s_tdata = '0;
  logic         s_tvalid = 1'b0;
  wire  [255:0] m_tdata;
  wire          m_tvalid;
  wire          awready;
  wire          wready;
  wire          bvalid;
  wire  [1:0]   bresp;
  wire          arready;
  wire          rvalid;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire          tdo;
  wire          tdo_oe;
  wire  [35:0]  scan_out;

  always #0.5 clk = ~clk;
  always #1.0 aclk = ~aclk;
  always #10.0 tck = ~tck;

  pni_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .s_axis_iq_tdata  (s_tdata),
    .s_axis_iq_tvalid (s_tvalid),
    .m_axis_iq_tdata  (m_tdata),
    .m_axis_iq_tvalid (m_tvalid),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (awready),
    .s_axil_awaddr    (16'd0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (wready),
    .s_axil_wdata     (32'd0),
    .s_axil_wstrb     (4'hf),
    .s_axil_bvalid    (bvalid),
    .s_axil_bready    (1'b1),
    .s_axil_bresp     (bresp),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (arready),
    .s_axil_araddr    (16'd0),
    .s_axil_rvalid    (rvalid),
    .s_axil_rready    (1'b1),
    .s_axil_rdata     (rdata),
    .s_axil_rresp     (rresp),
    .tck              (tck),
    .tms              (1'b1),
    .tdi              (1'b0),
    .trst_n           (trst_n),
    .tdo              (tdo),
    .tdo_oe           (tdo_oe),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (36'd0),
    .scan_out         (scan_out)
  );

  // control outputs only: data buses may carry unknown table contents
  wire [8:0] control = {awready, wready, bvalid, arready, rvalid, m_tvalid, tdo_oe, bresp[1], rresp[1]};

  integer unknown_cycles = 0;

  initial begin
    #60;
    rst_n = 1'b1;
    aresetn = 1'b1;
    trst_n = 1'b1;
    #200;
    repeat (200) begin
      @(posedge clk);
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        $display("unknown control output at %0t: %b", $time, control);
      end
    end
    if (unknown_cycles == 0 && m_tvalid === 1'b0 && tdo_oe === 1'b0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
