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
  logic         awvalid = 1'b0;
  logic         wvalid = 1'b0;
  logic         arvalid = 1'b0;
  logic [15:0]  awaddr = 16'h000c;
  logic [15:0]  araddr = 16'h000c;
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
    .s_axil_awvalid   (awvalid),
    .s_axil_awready   (awready),
    .s_axil_awaddr    (awaddr),
    .s_axil_wvalid    (wvalid),
    .s_axil_wready    (wready),
    .s_axil_wdata     (32'h12345678),
    .s_axil_wstrb     (4'hf),
    .s_axil_bvalid    (bvalid),
    .s_axil_bready    (1'b1),
    .s_axil_bresp     (bresp),
    .s_axil_arvalid   (arvalid),
    .s_axil_arready   (arready),
    .s_axil_araddr    (araddr),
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
  integer checked_cycles = 0;
  logic   watching = 1'b0;
  logic   write_answered = 1'b0;
  logic   read_answered = 1'b0;

  // a branch on an unknown value is not taken in simulation, so an unknown
  // state can hang an access instead of showing at a pin: both must answer
  always @(posedge aclk) begin
    if (bvalid === 1'b1) begin
      write_answered <= 1'b1;
    end
    if (rvalid === 1'b1 && ^rdata !== 1'bx) begin
      read_answered <= 1'b1;
    end
  end

  // every clk edge from the end of reset on
  always @(posedge clk) begin
    if (watching) begin
      checked_cycles = checked_cycles + 1;
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles < 10) begin
          $display("unknown control output at %0t: %b", $time, control);
        end
      end
    end
  end

  // a register write and read and some stream beats, so that a state left
  // unknown by reset shows at the outputs
  initial begin
    #60;
    rst_n = 1'b1;
    aresetn = 1'b1;
    trst_n = 1'b1;
    #20;
    watching = 1'b1;
    @(negedge clk);
    s_tvalid = 1'b1;
    #100;
    @(negedge aclk);
    awvalid = 1'b1;
    wvalid = 1'b1;
    repeat (200) begin
      @(posedge aclk);
      if (awready === 1'b1) begin
        break;
      end
    end
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (100) begin
      @(posedge aclk);
    end
    @(negedge aclk);
    arvalid = 1'b1;
    repeat (200) begin
      @(posedge aclk);
      if (arready === 1'b1) begin
        break;
      end
    end
    @(negedge aclk);
    arvalid = 1'b0;
    repeat (200) begin
      @(posedge clk);
    end
    s_tvalid = 1'b0;
    repeat (50) begin
      @(posedge clk);
    end
    if (unknown_cycles == 0 && checked_cycles > 400 && m_tvalid === 1'b0 && tdo_oe === 1'b0
        && write_answered && read_answered) begin
      $display("XCHECK PASS: %0d cycles checked", checked_cycles);
    end else begin
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output, write answered %b, read answered %b",
               unknown_cycles, checked_cycles, write_answered, read_answered);
    end
    $finish;
  end

endmodule
