`timescale 1ns / 1ps

`ifdef MBIST_TOP

module mbist_top_tb;

  localparam int PARTS = 8;
  localparam int MACROS = 2 * PARTS;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  // clocks
  // no edge of aclk or tck meets one of clk
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.25;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.9;
    forever begin
      aclk = 1'b1;
      #1.0;
      aclk = 1'b0;
      #1.0;
    end
  end

  initial begin
    #10.6;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_oe;

  pni_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .s_axis_iq_tdata  ('0),
    .s_axis_iq_tvalid (1'b0),
    .m_axis_iq_tdata  (),
    .m_axis_iq_tvalid (),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (),
    .s_axil_awaddr    ('0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (),
    .s_axil_wdata     ('0),
    .s_axil_wstrb     ('0),
    .s_axil_bvalid    (),
    .s_axil_bready    (1'b0),
    .s_axil_bresp     (),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (),
    .s_axil_araddr    ('0),
    .s_axil_rvalid    (),
    .s_axil_rready    (1'b0),
    .s_axil_rdata     (),
    .s_axil_rresp     (),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .trst_n           (trst_n),
    .tdo              (tdo),
    .tdo_oe           (tdo_oe),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  // tap access
  // tms and tdi change on the falling edge, tdo is read at the rising edge
  task automatic tap_step(input bit mode, input bit data = 1'b0);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  task automatic load_ir(input logic [3:0] code);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int index = 0; index < 4; index++) tap_step(index == 3, code[index]);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic scan_status(output logic [2*MACROS-1:0] status);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int index = 0; index < 2 * MACROS; index++) begin
      tap_step(index == 2 * MACROS - 1);
      status[index] = tdo;
      if (!tdo_oe) begin
        $display("MBIST FAIL pni_top: tdo_oe low in Shift-DR");
        $fatal(1);
      end
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // macro i is memory i % 2 (two-port, single-port) of partition i / 2
  function automatic string macro_name(int macro);
    return $sformatf("macro %0d (partition %0d, %0s)", macro, macro / 2,
                     macro % 2 ? "single-port fakeram7_64x21" : "two-port fakeregfile_64x64");
  endfunction

  logic [2*MACROS-1:0] status;
  realtime started;
  int failed;
  string vcd;

  initial begin
    // all three resets together, held past the 32 ns minimum
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    trst_n = 1'b1;

    // Test-Logic-Reset, then Run-Test/Idle once the core is out of reset
    repeat (5) tap_step(1'b1);
    repeat (10) tap_step(1'b0);

    // load_ir returns at the tck edge that leaves Update-IR
    load_ir(MBIST_START);
    started = $realtime;
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(1, dut);
    end

    // status captured at the first tck edge that the manual allows: start
    // within 7 clk edges, 643 cycles of test, three clk registers, three tck
    // cycles through the synchronizers and the done qualifier, and 1 ns for
    // the first stage; Capture-DR is the third edge of a scan, after the
    // instruction is loaded
    load_ir(MBIST_STATUS);
    while ($realtime + 60.0 < started + 7.0 + 643.0 + 3.0 + 60.0 + 1.0) tap_step(1'b0);
    $display("activity window %0d %0d ps", longint'(started * 1000), longint'((started + 650.0) * 1000));
    $display("status captured %0.1f ns after Update-IR", $realtime + 60.0 - started);
    scan_status(status);

    failed = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("%0s: done %b fail %b", macro_name(macro), status[2*macro], status[2*macro+1]);
      if (status[2*macro] !== 1'b1 || status[2*macro+1] !== 1'b0) failed++;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (status[2*macro+1] === 1'b1) $display("MBIST FAIL pni_top: %0s reports a failure", macro_name(macro));
      else if (status[2*macro] !== 1'b1) $display("MBIST FAIL pni_top: %0s not done", macro_name(macro));
    end
    if (failed == 0) begin
      $display("MBIST PASS pni_top: %0d macros done without failure, status %h", MACROS, status);
      $finish;
    end
    $display("MBIST FAIL pni_top: status %h", status);
    $fatal(1);
  end

endmodule

`else

module mbist_part_tb;

  localparam int TEST_CYCLES = 643;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic [1:0] bist_fail;

  initial begin
    #0.25;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  pni_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .lane_in_data   ('0),
    .lane_in_valid  (1'b0),
    .lane_out_data  (),
    .lane_out_valid (),
    .phase_in       ('0),
    .phase_out      (),
    .phase_strobe   (),
    .cfg_req_valid  (1'b0),
    .cfg_req_write  (1'b0),
    .cfg_req_addr   ('0),
    .cfg_req_wdata  ('0),
    .cfg_run        (1'b0),
    .cfg_apply      (1'b0),
    .cfg_rsp_valid  (),
    .cfg_rsp_rdata  (),
    .cfg_rsp_error  (),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // one-cycle start pulse, as the top's controller gives it
  int cycles;
  realtime started;
  string vcd;

  initial begin
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (bist_done !== 1'b0) begin
      $display("MBIST FAIL pni_part: bist_done is %b before the start", bist_done);
      $fatal(1);
    end
    bist_start = 1'b1;
    started = $realtime;
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(1, dut);
    end
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 1;
    while (bist_done !== 1'b1 && cycles < 2 * TEST_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    $display("activity window %0d %0d ps", longint'(started * 1000), longint'($realtime * 1000));
    if (bist_done !== 1'b1) begin
      $display("MBIST FAIL pni_part: not done %0d cycles after the start", cycles);
      $fatal(1);
    end
    $display("pni_part: done %0d cycles after the start pulse, fail %b", cycles, bist_fail);
    if (bist_fail !== 2'b00) begin
      $display("MBIST FAIL pni_part: fail %b", bist_fail);
      $fatal(1);
    end
    $display("MBIST PASS pni_part: both macros done without failure");
    $finish;
  end

endmodule

`endif
