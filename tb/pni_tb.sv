`timescale 1ns / 1fs

module pni_tb;
  import pni_model::*;

  // aclk and tck are a little off 2 ns and 20 ns so that their phase to clk drifts
  localparam real ACLK_HALF = 1.000713;
  localparam real TCK_HALF = 10.0037;
  localparam real ACLK_PERIOD = 2.0 * ACLK_HALF;
  localparam real RESET_MIN_NS = 32.0;

  // after the first clk edge of a core reset, outputs are held to valid low
  // and data zero this many edges before the model judges them again
  localparam int OUTPUT_GRACE = 24;
  // the AXI4-Lite readies must be low this long after rst_n falls
  localparam real READY_GRACE_NS = 4.0 * ACLK_PERIOD;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_NCO = 16'h000C;
  localparam logic [15:0] ADDR_APPLY = 16'h0010;
  localparam logic [15:0] ADDR_FRAME = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0018;

  localparam int PHASE_FIELD = 0;
  localparam int FREQ_FIELD = 1;
  localparam int AMP_FIELD = 2;
  localparam int STAGED_FIELD = 3;
  localparam int BROADCAST = -1;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  real period_ns = 1.0;
  real clk_half = 0.5;
  string test_name = "workload";
  int seed = 1;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic trst_n = 1'b1;

  // the resets fall just after time zero, so that asynchronous clears see an edge
  initial begin
    #(0.1);
    rst_n = 1'b0;
    aresetn = 1'b0;
    trst_n = 1'b0;
  end

  logic [255:0] s_axis_iq_tdata = '0;
  logic s_axis_iq_tvalid = 1'b0;
  wire [255:0] m_axis_iq_tdata;
  wire m_axis_iq_tvalid;

  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire tdo_oe;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  pni_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .s_axis_iq_tdata  (s_axis_iq_tdata),
    .s_axis_iq_tvalid (s_axis_iq_tvalid),
    .m_axis_iq_tdata  (m_axis_iq_tdata),
    .m_axis_iq_tvalid (m_axis_iq_tvalid),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .trst_n           (trst_n),
    .tdo              (tdo),
    .tdo_oe           (tdo_oe),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  pni_ref model = new();

  // failures

  int error_count = 0;
  bit trace = 0;
  int boundary_late = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, text);
  endfunction

  function automatic void drain_model_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // core clock and reset edges

  longint cyc = 0;
  longint e_edge = 0;
  real e_time = 0.0;
  bit core_release_event = 0;
  longint fall_edge = 0;
  real fall_time = 0.0;
  bit core_fall_event = 0;
  bit rst_sampled = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half = period_ns / 2.0;
    #(0.25);
    forever begin
      clk = 1'b1;
      cyc++;
      if (rst_n && !rst_sampled) begin
        e_edge = cyc;
        e_time = $realtime;
        core_release_event = 1;
      end
      rst_sampled = rst_n;
      #(clk_half);
      clk = 1'b0;
      #(clk_half);
    end
  end

  always @(negedge rst_n) begin
    fall_time = $realtime;
    fall_edge = cyc + 1;
    core_fall_event = 1;
  end

  // stream stimulus, model and output check

  int stream_valid_percent = 100;
  int stream_kind = 0;
  longint force_valid_from = 0;
  longint force_valid_to = -1;

  longint expect_tag [64];
  bit expect_valid [64];
  bit expect_known [64];
  logic [255:0] expect_data [64];
  bit valid_before_first = 0;
  bit valid_at_first = 0;

  longint taken_edges [$];
  longint grace_until = OUTPUT_GRACE;
  int latency_min = 1000;
  int latency_max = -1;
  longint latency_count = 0;
  longint checked_beats = 0;
  longint unknown_beats = 0;
  longint valid_out_count = 0;
  longint gap_beats = 0;
  int mismatch_count = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      expect_tag[i] = -1;
      expect_valid[i] = 0;
      expect_known[i] = 1;
      expect_data[i] = '0;
    end
    forever begin
      @(negedge clk);
      clk_half_cycle();
    end
  end

  function automatic logic [15:0] corner_value();
    case ($urandom_range(3))
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'h8001;
      default: return $urandom_range(1) ? 16'h7FFF : 16'h8000;
    endcase
  endfunction

  function automatic void make_beat(longint x, output bit valid, output logic [255:0] data);
    valid = (x >= force_valid_from && x <= force_valid_to) || (int'($urandom_range(99)) < stream_valid_percent);
    for (int k = 0; k < LANES; k++) begin
      if (stream_kind == 1)
        data[32 * k +: 32] = {corner_value(), corner_value()};
      else
        data[32 * k +: 32] = $urandom();
    end
  endfunction

  function automatic void report_mismatch(longint x, logic [255:0] want, logic [255:0] got);
    longint beat;
    beat = x - LATENCY - e_edge - FIRST_BEAT;
    for (int k = 0; k < LANES; k++)
      if (want[32 * k +: 32] !== got[32 * k +: 32]) begin
        mismatch_count++;
        if (mismatch_count <= 12)
          fail($sformatf("beat %0d (frame %0d, edge E+%0d) lane %0d: expected I %0d Q %0d, got I %0d Q %0d",
                         beat, beat / FRAME_BEATS, x - e_edge, k,
                         $signed(want[32 * k +: 16]), $signed(want[32 * k + 16 +: 16]),
                         $signed(got[32 * k +: 16]), $signed(got[32 * k + 16 +: 16])));
        else
          error_count++;
      end
  endfunction

  function automatic void check_output(longint x);
    int index;
    bit got_valid;
    logic [255:0] got_data;
    longint origin;
    int latency;
    index = int'(x % 64);
    got_valid = m_axis_iq_tvalid;
    got_data = m_axis_iq_tdata;
    if (x == e_edge + FIRST_BEAT + LATENCY - 1)
      valid_before_first = got_valid;
    if (x == e_edge + FIRST_BEAT + LATENCY)
      valid_at_first = got_valid;
    // from the second edge of a core reset the port is quiet, whatever the
    // pipeline held
    if (x <= grace_until) begin
      if (x > fall_edge && (got_valid !== 1'b0 || got_data !== '0)) begin
        mismatch_count++;
        fail($sformatf("m_axis_iq_tvalid %0d, m_axis_iq_tdata 0x%064h at edge %0d, %0d edges after rst_n fell",
                       got_valid, got_data, x, x - fall_edge));
      end
      return;
    end
    if (expect_tag[index] != x) begin
      fail($sformatf("no expectation for the output at edge %0d", x));
      return;
    end
    if (got_valid !== expect_valid[index]) begin
      mismatch_count++;
      fail($sformatf("m_axis_iq_tvalid %0d at edge E+%0d, expected %0d", got_valid, x - e_edge,
                     expect_valid[index]));
    end else if (!got_valid) begin
      gap_beats++;
      if (got_data !== '0) begin
        mismatch_count++;
        fail($sformatf("m_axis_iq_tdata 0x%064h while m_axis_iq_tvalid is low at edge E+%0d", got_data,
                       x - e_edge));
      end
    end else if (!expect_known[index]) begin
      unknown_beats++;
    end else if (got_data !== expect_data[index]) begin
      report_mismatch(x, expect_data[index], got_data);
    end else begin
      checked_beats++;
    end
    if (got_valid) begin
      valid_out_count++;
      if (taken_edges.size() == 0) begin
        fail($sformatf("output beat at edge %0d without an input beat", x));
      end else begin
        origin = taken_edges.pop_front();
        latency = int'(x - origin);
        latency_count++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
  endfunction

  function automatic void clk_half_cycle();
    longint x;
    bit valid;
    logic [255:0] data;
    bit out_valid;
    logic [255:0] out_data;
    bit out_known;
    int index;
    x = cyc + 1;
    if (core_fall_event) begin
      core_fall_event = 0;
      model.core_reset_asserted(fall_edge);
      grace_until = fall_edge + OUTPUT_GRACE;
      taken_edges.delete();
    end
    if (core_release_event) begin
      core_release_event = 0;
      model.core_reset_released(e_edge);
    end
    check_output(x);
    make_beat(x, valid, data);
    s_axis_iq_tvalid = valid;
    s_axis_iq_tdata = data;
    model.step(x, valid, data, out_valid, out_data, out_known);
    index = int'((x + LATENCY) % 64);
    expect_tag[index] = x + LATENCY;
    expect_valid[index] = out_valid;
    expect_known[index] = out_known;
    expect_data[index] = out_data;
    if (out_valid)
      taken_edges.push_back(x);
    drain_model_errors();
  endfunction

  // register interface clock and bus

  longint aedge = 0;
  longint a_edge = 0;
  bit aresetn_sampled = 0;
  int axi_low_edges = 0;
  bit axi_judged = 0;

  initial begin
    #(0.357151);
    forever begin
      aclk = 1'b1;
      #(ACLK_HALF);
      aclk = 1'b0;
      #(ACLK_HALF);
    end
  end

  bit aw_req = 0;
  logic [15:0] aw_req_addr = '0;
  bit w_req = 0;
  logic [31:0] w_req_data = '0;
  logic [3:0] w_req_strb = 4'hF;
  bit ar_req = 0;
  logic [15:0] ar_req_addr = '0;
  int b_hold = 0;
  int r_hold = 0;
  int b_wait = 0;
  int r_wait = 0;

  bit aw_done = 0;
  bit w_done = 0;
  logic [15:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strb = '0;
  bit write_active = 0;
  bit read_active = 0;
  access_rec write_rec = null;
  access_rec read_rec = null;
  logic [15:0] read_addr = '0;
  int b_count = 0;
  int r_count = 0;
  logic [1:0] last_bresp = '0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;
  longint aw_hs_aedge = 0;
  longint ar_hs_aedge = 0;
  longint write_start_aedge = 0;
  real ar_hs_time = 0.0;
  longint write_start_cyc = 0;
  longint read_start_cyc = 0;
  longint r_aedge = 0;

  bit aw_fire = 0;
  bit w_fire = 0;
  bit ar_fire = 0;
  bit b_fire = 0;
  bit r_fire = 0;

  bit p_valid = 0;
  real p_time = 0.0;
  bit p_awready = 0;
  bit p_wready = 0;
  bit p_awvalid = 0;
  bit p_wvalid = 0;
  bit p_bvalid = 0;
  bit p_bready = 0;
  logic [1:0] p_bresp = '0;
  bit p_rvalid = 0;
  bit p_rready = 0;
  logic [1:0] p_rresp = '0;
  logic [31:0] p_rdata = '0;
  bit p_ar_fire = 0;

  initial begin
    forever begin
      @(negedge aclk);
      axi_drive();
      #(ACLK_HALF * 0.7);
      axi_sample();
      @(posedge aclk);
      axi_commit();
    end
  end

  function automatic void axi_drive();
    s_axil_awvalid = aw_req;
    s_axil_awaddr = aw_req ? aw_req_addr : 16'($urandom());
    s_axil_wvalid = w_req;
    s_axil_wdata = w_req ? w_req_data : $urandom();
    s_axil_wstrb = w_req ? w_req_strb : 4'($urandom());
    s_axil_arvalid = ar_req;
    s_axil_araddr = ar_req ? ar_req_addr : 16'($urandom());
    s_axil_bready = b_hold == 0 || b_wait >= b_hold;
    s_axil_rready = r_hold == 0 || r_wait >= r_hold;
  endfunction

  function automatic void axi_sample();
    aw_fire = s_axil_awvalid && s_axil_awready;
    w_fire = s_axil_wvalid && s_axil_wready;
    ar_fire = s_axil_arvalid && s_axil_arready;
    b_fire = s_axil_bvalid && s_axil_bready;
    r_fire = s_axil_rvalid && s_axil_rready;
    axi_monitor();
    p_time = $realtime;
    p_awready = s_axil_awready;
    p_wready = s_axil_wready;
    p_awvalid = s_axil_awvalid;
    p_wvalid = s_axil_wvalid;
    p_bvalid = s_axil_bvalid;
    p_bready = s_axil_bready;
    p_bresp = s_axil_bresp;
    p_rvalid = s_axil_rvalid;
    p_rready = s_axil_rready;
    p_rresp = s_axil_rresp;
    p_rdata = s_axil_rdata;
    p_ar_fire = ar_fire;
  endfunction

  function automatic void axi_monitor();
    bit core_reset_recent;
    bit write_waiting;
    if (!aresetn) begin
      if (axi_low_edges >= 1 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid ||
                                 s_axil_rvalid))
        fail("AXI4-Lite ready or valid high while aresetn is low");
      p_valid = 0;
      return;
    end
    if (!axi_judged) begin
      p_valid = 0;
      return;
    end
    if (!rst_n && $realtime - fall_time >= READY_GRACE_NS &&
        (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI4-Lite ready high while rst_n is low");
    core_reset_recent = !rst_n || fall_time > p_time;
    if (p_valid) begin
      if (p_bvalid && !p_bready && (!s_axil_bvalid || s_axil_bresp != p_bresp))
        fail("BVALID or BRESP changed before BREADY");
      if (p_rvalid && !p_rready && (!s_axil_rvalid || s_axil_rresp != p_rresp || s_axil_rdata != p_rdata))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      if (!core_reset_recent && !p_ar_fire && p_awready && !p_awvalid && !s_axil_awready)
        fail("AWREADY fell before its handshake");
      if (!core_reset_recent && !p_ar_fire && p_wready && !p_wvalid && !s_axil_wready)
        fail("WREADY fell before its handshake");
    end
    if (s_axil_bvalid && !write_active)
      fail("BVALID without a write in progress");
    if (s_axil_rvalid && !read_active)
      fail("RVALID without a read in progress");
    if ((write_active && !b_fire) || (read_active && !r_fire))
      if (aw_fire || w_fire || ar_fire)
        fail("access accepted before the response of the last one was taken");
    // a read may be taken in the same cycle as a waiting write, which then goes first
    write_waiting = (aw_req || aw_done) && (w_req || w_done);
    if (ar_fire && write_waiting && !((aw_fire || aw_done) && (w_fire || w_done)))
      fail("read taken while a write was waiting");
    if (trace && (aw_fire || w_fire || ar_fire))
      $display("%0.3f handshake aw %0d w %0d ar %0d, waiting aw %0d w %0d ar %0d", $realtime, aw_fire, w_fire,
               ar_fire, aw_req, w_req, ar_req);
    p_valid = 1;
  endfunction

  function automatic void axi_commit();
    string text;
    aedge++;
    if (!aresetn) begin
      axi_low_edges++;
      if (write_active || read_active || aw_done || w_done)
        model.axi_reset(cyc);
      aw_done = 0;
      w_done = 0;
      write_active = 0;
      read_active = 0;
      write_rec = null;
      read_rec = null;
      b_wait = 0;
      r_wait = 0;
      aresetn_sampled = 0;
      return;
    end
    if (!aresetn_sampled) begin
      a_edge = aedge;
      axi_judged = 1;
    end
    aresetn_sampled = 1;
    axi_low_edges = 0;
    if (b_fire && trace)
      $display("%0.3f write 0x%04h 0x%08h strobe 0x%h response %0d", $realtime,
               write_rec == null ? 16'hxxxx : write_rec.addr, write_rec == null ? 0 : write_rec.data,
               write_rec == null ? 0 : write_rec.strb, s_axil_bresp);
    if (r_fire && trace)
      $display("%0.3f read 0x%04h data 0x%08h response %0d", $realtime,
               read_rec == null ? 16'hxxxx : read_rec.addr, s_axil_rdata, s_axil_rresp);
    if (b_fire) begin
      if (write_rec != null) begin
        text = model.check_response(write_rec, s_axil_bresp, 32'd0, cyc);
        if (text != "")
          fail($sformatf("write 0x%04h data 0x%08h strobe 0x%h: %s", write_rec.addr, write_rec.data,
                         write_rec.strb, text));
      end
      write_active = 0;
      write_rec = null;
      b_count++;
      last_bresp = s_axil_bresp;
      b_wait = 0;
    end else if (s_axil_bvalid) begin
      b_wait++;
    end
    if (r_fire) begin
      if (read_rec != null) begin
        text = model.check_response(read_rec, s_axil_rresp, s_axil_rdata, cyc);
        if (text != "")
          fail($sformatf("read 0x%04h: %s", read_rec.addr, text));
      end
      read_active = 0;
      read_rec = null;
      r_count++;
      last_rresp = s_axil_rresp;
      last_rdata = s_axil_rdata;
      r_aedge = aedge;
      r_wait = 0;
    end else if (s_axil_rvalid) begin
      r_wait++;
    end
    if (aw_fire) begin
      aw_req = 0;
      aw_done = 1;
      write_addr = s_axil_awaddr;
      aw_hs_aedge = aedge;
    end
    if (w_fire) begin
      w_req = 0;
      w_done = 1;
      write_data = s_axil_wdata;
      write_strb = s_axil_wstrb;
    end
    if (aw_done && w_done) begin
      aw_done = 0;
      w_done = 0;
      write_active = 1;
      write_start_aedge = aedge;
      write_start_cyc = cyc;
      write_rec = model.on_write(write_addr, write_data, write_strb, cyc);
    end
    if (ar_fire) begin
      ar_req = 0;
      read_active = 1;
      read_addr = s_axil_araddr;
      ar_hs_aedge = aedge;
      ar_hs_time = $realtime;
      read_start_cyc = cyc;
      read_rec = model.on_read(read_addr, cyc);
    end
    drain_model_errors();
  endfunction

  // TAP clock, model and output check

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_e;

  bit tck_run = 1;
  bit tck_parked = 0;
  tap_state_e tap_state = TAP_RESET;
  logic [3:0] tap_ir = IR_IDCODE;
  logic [3:0] tap_ir_shift = '0;
  logic [63:0] tap_dr = '0;
  int tap_dr_length = 1;
  bit tap_dr_known = 1;
  bit tap_known = 0;
  bit tap_last_valid = 0;
  bit tap_last_oe = 0;
  bit tap_last_tdo = 0;
  real tap_last_time = 0.0;
  real trst_change_time = 0.0;
  int tap_unknown_captures = 0;
  longint mbist_update_edge = 0;
  logic [MACROS-1:0] stuck_macros = '0;

  initial begin
    #(5.111111);
    forever begin
      if (!tck_run) begin
        tck_parked = 1;
        @(posedge tck_run);
        tck_parked = 0;
      end
      #(TCK_HALF);
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
    end
  end

  function automatic tap_state_e tap_next(tap_state_e state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(negedge trst_n) begin
    tap_state = TAP_RESET;
    tap_ir = IR_IDCODE;
    trst_change_time = $realtime;
    tap_last_valid = 0;
  end

  always @(posedge trst_n) begin
    tap_known = 1;
    trst_change_time = $realtime;
  end

  always @(posedge tck) begin
    if (trst_n) begin
      if (tap_state == TAP_UPDATE_IR && tap_ir == IR_MBIST_START) begin
        mbist_update_edge = cyc;
        model.mbist_update(cyc);
      end
      case (tap_state)
        TAP_CAPTURE_IR: tap_ir_shift = 4'b0001;
        TAP_SHIFT_IR: tap_ir_shift = {tdi, tap_ir_shift[3:1]};
        TAP_CAPTURE_DR: begin
          logic [63:0] status;
          case (tap_ir)
            IR_IDCODE: begin
              tap_dr = {32'd0, IDCODE_VALUE};
              tap_dr_length = 32;
              tap_dr_known = 1;
            end
            IR_MBIST_STATUS: begin
              tap_dr_known = model.mbist_status(cyc, status);
              for (int i = 0; i < MACROS; i++)
                if (stuck_macros[i] && status[2 * i])
                  status[2 * i + 1] = 1'b1;
              tap_dr = status;
              tap_dr_length = STATUS_BITS;
              if (!tap_dr_known)
                tap_unknown_captures++;
            end
            default: begin
              tap_dr = '0;
              tap_dr_length = 1;
              tap_dr_known = 1;
            end
          endcase
        end
        TAP_SHIFT_DR: begin
          tap_dr = tap_dr >> 1;
          tap_dr[tap_dr_length - 1] = tdi;
        end
        default: ;
      endcase
      tap_state = tap_next(tap_state, tms);
    end
  end

  always @(negedge tck) begin
    if (trst_n) begin
      if (tap_state == TAP_UPDATE_IR)
        tap_ir = tap_ir_shift;
      if (tap_state == TAP_RESET)
        tap_ir = IR_IDCODE;
    end
  end

  function automatic void tap_check(bit after_fall);
    bit want_oe;
    bit want_tdo;
    if (!tap_known)
      return;
    if (!trst_n) begin
      if (tdo_oe !== 1'b0)
        fail("tdo_oe high while trst_n is low");
      tap_last_valid = 0;
      return;
    end
    if (after_fall) begin
      want_oe = tap_state == TAP_SHIFT_IR || tap_state == TAP_SHIFT_DR;
      if (tdo_oe !== want_oe)
        fail($sformatf("tdo_oe %0d in TAP state %s", tdo_oe, tap_state.name()));
      if (want_oe && (tap_state == TAP_SHIFT_IR || tap_dr_known)) begin
        want_tdo = tap_state == TAP_SHIFT_IR ? tap_ir_shift[0] : tap_dr[0];
        if (tdo !== want_tdo)
          fail($sformatf("tdo %0d in %s with IR 0b%04b, expected %0d", tdo, tap_state.name(), tap_ir,
                         want_tdo));
      end
      tap_last_oe = tdo_oe;
      tap_last_tdo = tdo;
      tap_last_time = $realtime;
      tap_last_valid = 1;
    end else if (tap_last_valid && trst_change_time < tap_last_time) begin
      if (tdo_oe !== tap_last_oe)
        fail("tdo_oe changed on the rising edge of tck");
      if (tap_last_oe && tdo !== tap_last_tdo)
        fail("tdo changed on the rising edge of tck");
    end
  endfunction

  initial begin
    forever begin
      @(negedge tck);
      #(TCK_HALF / 2.0);
      tap_check(1);
    end
  end

  initial begin
    forever begin
      @(posedge tck);
      #(TCK_HALF / 2.0);
      tap_check(0);
    end
  end

  // TAP driver tasks end in Run-Test/Idle with tms low

  task automatic tap_clock(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    #(TCK_HALF / 2.0 + 0.01);
    data_out = tdo;
    tms = mode;
    tdi = data_in;
    @(posedge tck);
  endtask

  task automatic tap_move(input bit mode);
    bit unused;
    tap_clock(mode, 1'b0, unused);
  endtask

  task automatic tap_to_idle();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_write_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, code[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out 0b%04b, expected 0b0001", captured));
  endtask

  task automatic tap_scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++)
      tap_clock(i == length - 1, data_in[i], data_out[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // scans run 8 bits past the register, so that its length is checked too
  task automatic tap_check_idcode();
    logic [63:0] data_in;
    logic [63:0] value;
    data_in = {$urandom(), $urandom()};
    tap_scan_dr(40, data_in, value);
    if (value[31:0] !== IDCODE_VALUE || value[39:32] !== data_in[7:0])
      fail($sformatf("IDCODE scan 0x%010h, expected 0x%02h%08h", value[39:0], data_in[7:0], IDCODE_VALUE));
  endtask

  task automatic tap_check_status(input logic [63:0] want);
    logic [63:0] data_in;
    logic [63:0] value;
    logic [63:0] expected;
    data_in = {$urandom(), $urandom()};
    tap_scan_dr(STATUS_BITS + 8, data_in, value);
    expected = want | (64'(data_in[7:0]) << STATUS_BITS);
    if (value !== expected)
      fail($sformatf("MBIST_STATUS scan 0x%016h, expected 0x%016h", value, expected));
  endtask

  task automatic tap_check_status_low(input int length, input logic [63:0] want);
    logic [63:0] value;
    logic [63:0] mask;
    tap_scan_dr(length, {$urandom(), $urandom()}, value);
    mask = (64'd1 << length) - 64'd1;
    if ((value & mask) !== (want & mask))
      fail($sformatf("MBIST_STATUS low %0d bits 0x%016h, expected 0x%016h", length, value & mask, want & mask));
  endtask

  // The first scan ends on a 1, so that the second shows Capture-DR loading 0 and not the bit left by the shift.
  task automatic tap_check_bypass(input logic [3:0] code);
    logic [63:0] data_in;
    logic [63:0] value;
    tap_write_ir(code);
    for (int scan = 0; scan < 2; scan++) begin
      data_in = {$urandom(), $urandom()};
      data_in[15] = 1'b1;
      tap_scan_dr(16, data_in, value);
      if (value[0] !== 1'b0 || value[15:1] !== data_in[14:0])
        fail($sformatf("bypass scan %0d with IR 0b%04b shifted 0x%04h for 0x%04h", scan, code, value[15:0],
                       data_in[15:0]));
    end
  endtask

  task automatic tap_wait_edge(input longint at_edge);
    while (cyc < at_edge)
      tap_move(1'b0);
  endtask

  // register access

  event abort_run;

  initial begin
    @(abort_run);
    report_and_finish();
  end

  task automatic axi_wait_idle();
    int guard;
    guard = 0;
    while (aw_req || w_req || ar_req || aw_done || w_done || write_active || read_active) begin
      @(negedge aclk);
      guard++;
      if (guard > 5000) begin
        fail("AXI4-Lite access did not complete");
        -> abort_run;
      end
    end
  endtask

  task automatic wait_writes(input int count);
    int guard;
    guard = 0;
    while (b_count == count) begin
      @(negedge aclk);
      guard++;
      if (guard > 5000) begin
        fail("no write response");
        -> abort_run;
      end
    end
  endtask

  task automatic wait_reads(input int count);
    int guard;
    guard = 0;
    while (r_count == count) begin
      @(negedge aclk);
      guard++;
      if (guard > 5000) begin
        fail("no read response");
        -> abort_run;
      end
    end
  endtask

  // every plain register access goes through one bus process, which keeps the bench small to build
  int bus_posted = 0;
  int bus_served = 0;
  bit bus_write [$];
  logic [15:0] bus_addr [$];
  logic [31:0] bus_data [$];
  logic [3:0] bus_strb [$];
  int bus_order [$];
  int bus_gap [$];
  logic [31:0] bus_result = '0;
  int bus_result_ticket = 0;

  initial begin
    forever begin
      bit is_write;
      logic [15:0] addr;
      logic [31:0] data;
      logic [3:0] strb;
      int order;
      int gap;
      int count;
      wait (bus_posted != bus_served);
      is_write = bus_write.pop_front();
      addr = bus_addr.pop_front();
      data = bus_data.pop_front();
      strb = bus_strb.pop_front();
      order = bus_order.pop_front();
      gap = bus_gap.pop_front();
      axi_wait_idle();
      if (!is_write) begin
        count = r_count;
        ar_req_addr = addr;
        ar_req = 1;
        wait_reads(count);
        bus_result = last_rdata;
      end else begin
        count = b_count;
        if (order != 2) begin
          aw_req_addr = addr;
          aw_req = 1;
        end
        if (order != 0)
          repeat (gap)
            @(negedge aclk);
        w_req_data = data;
        w_req_strb = strb;
        w_req = 1;
        if (order == 2) begin
          repeat (gap)
            @(negedge aclk);
          aw_req_addr = addr;
          aw_req = 1;
        end
        wait_writes(count);
        bus_result = '0;
      end
      bus_served++;
      bus_result_ticket = bus_served;
    end
  end

  task automatic bus_access(input bit is_write, input logic [15:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, input int order, input int gap,
                            output logic [31:0] result);
    int ticket;
    bus_write.push_back(is_write);
    bus_addr.push_back(addr);
    bus_data.push_back(data);
    bus_strb.push_back(strb);
    bus_order.push_back(order);
    bus_gap.push_back(gap);
    bus_posted++;
    ticket = bus_posted;
    wait (bus_result_ticket == ticket);
    result = bus_result;
  endtask

  task automatic reg_write_order(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int order, input int gap);
    logic [31:0] unused;
    bus_access(1'b1, addr, data, strb, order, gap, unused);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, addr, data, 4'hF, 0, 0, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bus_access(1'b0, addr, '0, 4'hF, 0, 0, data);
  endtask

  task automatic reg_check(input logic [15:0] addr);
    logic [31:0] unused;
    bus_access(1'b0, addr, '0, 4'hF, 0, 0, unused);
  endtask

  // wait until no access is queued or on the bus
  task automatic bus_quiet();
    while (bus_posted != bus_served)
      @(negedge aclk);
    axi_wait_idle();
  endtask

  function automatic logic [15:0] window_base(int partition);
    if (partition < 0)
      return 16'h4000;
    return 16'h8000 + 16'(partition) * 16'h1000;
  endfunction

  function automatic logic [15:0] tone_addr(int partition, int engine, int tone, int field);
    return window_base(partition) + 16'(engine) * 16'h0400 + 16'(tone) * 16'd16 + 16'(field) * 16'd4;
  endfunction

  function automatic logic [15:0] lane_addr(int partition, int index);
    return window_base(partition) + 16'h0C00 + 16'(index) * 16'd4;
  endfunction

  // wait until the slot of a tone lies a given number of clk edges ahead
  task automatic wait_slot_distance(input int tone, input int low, input int high);
    longint distance;
    int guard;
    guard = 0;
    forever begin
      @(negedge aclk);
      distance = (model.slot_edge_of(0, tone) - cyc) % FRAME_BEATS;
      if (distance < 0)
        distance += FRAME_BEATS;
      if (distance >= low && distance <= high + 1)
        return;
      guard++;
      if (guard > 200) begin
        fail("slot window not found");
        return;
      end
    end
  endtask

  // a distance at which the slot is clear of the arrival window
  function automatic int safe_distance();
    return $urandom_range(3) == 0 ? random_range(0, 3) : random_range(18, 62);
  endfunction

  task automatic timed_write(input logic [15:0] addr, input logic [31:0] data, input int tone);
    int distance;
    distance = safe_distance();
    bus_quiet();
    wait_slot_distance(tone, distance, distance);
    reg_write(addr, data);
  endtask

  task automatic timed_read(input logic [15:0] addr, input int tone);
    int distance;
    logic [31:0] unused;
    distance = safe_distance();
    bus_quiet();
    wait_slot_distance(tone, distance, distance);
    reg_read(addr, unused);
  endtask

  function automatic longint clk_edges_by(real at_time);
    if (at_time < 0.25)
      return 0;
    return longint'($floor((at_time - 0.25) / period_ns)) + 1;
  endfunction

  // present an access so that the slot of its tone lies just outside the arrival window,
  // before it (offset 3 or 4) or after it (offset 13 or 14)
  task automatic boundary_access(input bit is_write, input logic [15:0] addr, input logic [31:0] data,
                                 input int tone, input bit after);
    longint predicted;
    longint distance;
    int count;
    int guard;
    bus_quiet();
    repeat (4)
      @(negedge aclk);
    guard = 0;
    forever begin
      @(posedge aclk);
      #(0.1);
      // driven at the next falling edge of aclk, so taken at the rising edge after it
      predicted = clk_edges_by($realtime - 0.1 + ACLK_PERIOD);
      distance = (model.slot_edge_of(0, tone) - predicted) % FRAME_BEATS;
      if (distance < 0)
        distance += FRAME_BEATS;
      if (after ? distance == 13 || distance == 14 : distance == 3 || distance == 4)
        break;
      guard++;
      if (guard > 200) begin
        fail("bench: no aclk edge found at the slot boundary");
        return;
      end
    end
    if (is_write) begin
      count = b_count;
      aw_req_addr = addr;
      w_req_data = data;
      w_req_strb = 4'hF;
      aw_req = 1;
      w_req = 1;
      wait_writes(count);
      if (write_start_cyc != predicted) begin
        boundary_late++;
        if (trace)
          $display("boundary write taken at %0d, predicted %0d", write_start_cyc, predicted);
      end
    end else begin
      count = r_count;
      ar_req_addr = addr;
      ar_req = 1;
      wait_reads(count);
      if (read_start_cyc != predicted)
        boundary_late++;
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_frame(input longint frame);
    while (model.in_reset || model.stream_frame < frame)
      @(negedge clk);
  endtask

  // update at FRAME plus ahead frames
  task automatic apply_after(input int ahead, output longint target);
    logic [31:0] frame;
    reg_read(ADDR_FRAME, frame);
    target = longint'(frame[15:0]) + ahead;
    reg_write(ADDR_APPLY, 32'(target[15:0]) | ($urandom() & 32'h7FFF_0000));
  endtask

  task automatic apply_and_wait(input int ahead, input int settle);
    longint target;
    apply_after(ahead, target);
    wait_frame(target + settle);
  endtask

  task automatic write_lane(input int partition, input lane_regs_t regs);
    for (int i = 0; i < 6; i++)
      reg_write(lane_addr(partition, i), {16'($urandom()), lane_field(regs, i)});
  endtask

  function automatic lane_regs_t random_lane(int spread);
    lane_regs_t regs;
    regs.m11 = 16'h4000 + 16'(random_range(-spread, spread));
    regs.m12 = 16'(random_range(-spread, spread));
    regs.m21 = 16'(random_range(-spread, spread));
    regs.m22 = 16'h4000 + 16'(random_range(-spread, spread));
    regs.dci = 16'(random_range(-spread, spread));
    regs.dcq = 16'(random_range(-spread, spread));
    return regs;
  endfunction

  function automatic logic [31:0] random_amp(bit enable);
    return {$urandom_range(2047), enable, 4'($urandom()), 16'($urandom())};
  endfunction

  // every tone of every partition, through the broadcast window
  task automatic load_tones(input int enable_percent);
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < TONES; t++) begin
        reg_write(tone_addr(BROADCAST, e, t, PHASE_FIELD), $urandom());
        reg_write(tone_addr(BROADCAST, e, t, FREQ_FIELD), $urandom());
        reg_write(tone_addr(BROADCAST, e, t, AMP_FIELD),
                  random_amp(int'($urandom_range(99)) < enable_percent));
      end
  endtask

  // tones whose three words are known, as partition, engine and tone
  int known_tones [$][3];

  // amplitude words for every tone, with a few enabled tones fully written
  task automatic load_sparse_tones(input int enabled);
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < TONES; t++)
        reg_write(tone_addr(BROADCAST, e, t, AMP_FIELD), random_amp(1'b0));
    for (int i = 0; i < enabled; i++) begin
      int e;
      int t;
      int p;
      e = $urandom_range(ENGINES - 1);
      t = $urandom_range(TONES - 1);
      p = $urandom_range(1) ? BROADCAST : int'($urandom_range(PARTITIONS - 1));
      reg_write(tone_addr(p, e, t, PHASE_FIELD), $urandom());
      reg_write(tone_addr(p, e, t, FREQ_FIELD), $urandom());
      reg_write(tone_addr(p, e, t, AMP_FIELD), random_amp(1'b1));
      known_tones.push_back('{p < 0 ? int'($urandom_range(PARTITIONS - 1)) : p, e, t});
    end
  endtask

  // rewrite the phase of every enabled tone, whose word a core reset leaves undefined
  task automatic reload_enabled_phases();
    for (int p = 0; p < PARTITIONS; p++)
      for (int e = 0; e < ENGINES; e++)
        for (int t = 0; t < TONES; t++)
          if (model.amp[p][e][t][20] || model.amp_unknown[p][e][t]) begin
            if (model.amp_unknown[p][e][t])
              reg_write(tone_addr(p, e, t, AMP_FIELD), random_amp(1'b1));
            if (model.freq_unknown[p][e][t])
              reg_write(tone_addr(p, e, t, FREQ_FIELD), $urandom());
            reg_write(tone_addr(p, e, t, PHASE_FIELD), $urandom());
          end
  endtask

  task automatic start_engines(input bit run);
    reg_write(ADDR_CONTROL, {31'($urandom()), run});
    apply_and_wait(3, 3);
  endtask

  // resets

  task automatic release_all_resets(input real low_ns);
    int order;
    order = $urandom_range(5);
    #(low_ns);
    for (int i = 0; i < 3; i++) begin
      int which;
      which = (order + i) % 3;
      if (order >= 3)
        which = (order - i) % 3;
      case (which)
        0: rst_n = 1'b1;
        1: aresetn = 1'b1;
        default: trst_n = 1'b1;
      endcase
      #(0.05 + 0.001 * real'($urandom_range(1500)));
    end
  endtask

  task automatic wait_interface_ready();
    while (!rst_n || !aresetn || model.in_reset)
      @(negedge aclk);
    repeat (16)
      @(negedge aclk);
  endtask

  task automatic power_on(input real low_ns);
    #(0.1);
    release_all_resets(low_ns);
    wait_interface_ready();
  endtask

  task automatic pulse_core_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input real low_ns);
    aresetn = 1'b0;
    #(low_ns);
    aresetn = 1'b1;
  endtask

  // the beat sampled at E+4 leaves no output and the one at E+5 does
  task automatic check_first_beat();
    while (cyc < e_edge + FIRST_BEAT + LATENCY + 2)
      @(negedge clk);
    if (valid_before_first || !valid_at_first)
      fail($sformatf("after E the output valid was %0d at E+16 and %0d at E+17, expected 0 and 1",
                     valid_before_first, valid_at_first));
  endtask

  // tests

  task automatic test_workload();
    longint window_start;
    longint count_start;
    longint window_cycles;
    real samples;
    power_on(40.0);
    stream_valid_percent = 100;
    stream_kind = 0;
    load_tones(100);
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 4; i++) begin
        int e;
        int t;
        e = $urandom_range(ENGINES - 1);
        t = $urandom_range(TONES - 1);
        reg_write(tone_addr(p, e, t, PHASE_FIELD), $urandom());
        reg_write(tone_addr(p, e, t, FREQ_FIELD), $urandom());
        reg_write(tone_addr(p, e, t, AMP_FIELD), random_amp(1'b1));
      end
    for (int p = 0; p < PARTITIONS; p++)
      write_lane(p, random_lane(16'h0C00));
    reg_write(ADDR_NCO, $urandom());
    start_engines(1'b1);
    window_cycles = 4096;
    window_start = cyc;
    count_start = valid_out_count;
    while (cyc < window_start + window_cycles) begin
      reg_check(ADDR_FRAME);
      reg_check(ADDR_STATUS);
      wait_core_cycles(random_range(200, 600));
    end
    samples = 8.0 * real'(valid_out_count - count_start) / real'(cyc - window_start);
    $display("FIGURE samples_per_cycle %0.3f", samples);
    if (samples < 8.0)
      fail($sformatf("%0.3f samples per cycle with a valid beat in every cycle", samples));
  endtask

  task automatic corner_segment(input logic [31:0] nco, input lane_regs_t regs, input int frames);
    longint target;
    reg_write(ADDR_NCO, nco);
    write_lane(BROADCAST, regs);
    apply_after(3, target);
    wait_frame(target + frames);
  endtask

  task automatic test_corners();
    lane_regs_t half;
    lane_regs_t unit;
    lane_regs_t crossed;
    power_on(40.0);
    stream_valid_percent = 100;
    stream_kind = 1;
    half = '{m11: 16'h2000, m12: 16'h0000, m21: 16'h0000, m22: 16'h2000, dci: 16'h0000, dcq: 16'h0000};
    unit = LANE_RESET;
    crossed = '{m11: 16'h2000, m12: 16'h2000, m21: 16'hE000, m22: 16'h2000, dci: 16'h0000, dcq: 16'h0000};
    // half gain keeps the 17-bit rotation result visible at the output
    corner_segment(32'h0200_0000, half, 4);
    corner_segment(32'h0003_3333, half, 41);
    corner_segment(32'hFE00_0000, half, 3);
    corner_segment(32'h9E37_79B9, unit, 3);
    corner_segment(32'h0100_8001, crossed, 3);
    for (int p = 0; p < PARTITIONS; p++)
      write_lane(p, p % 2 ? half : crossed);
    corner_segment(32'h0040_0000, half, 0);
    write_lane(3, unit);
    apply_and_wait(3, 3);
  endtask

  task automatic retune_one();
    int kind;
    int p;
    int e;
    int t;
    kind = $urandom_range(7);
    p = $urandom_range(2) == 0 ? BROADCAST : int'($urandom_range(PARTITIONS - 1));
    e = $urandom_range(ENGINES - 1);
    t = $urandom_range(TONES - 1);
    case (kind)
      0: timed_write(tone_addr(p, e, t, PHASE_FIELD), $urandom(), t);
      1: timed_write(tone_addr(p, e, t, FREQ_FIELD), $urandom(), t);
      2: begin
        reg_write(tone_addr(p, e, t, STAGED_FIELD), $urandom());
        if ($urandom_range(1))
          reg_check(tone_addr(p, e, t, STAGED_FIELD));
        timed_write(tone_addr(p, e, t, FREQ_FIELD), $urandom(), t);
        reg_check(tone_addr(p, e, t, STAGED_FIELD));
      end
      3: timed_write(tone_addr(p, e, t, AMP_FIELD), random_amp($urandom_range(3) != 0), t);
      4: timed_read(tone_addr(p, e, t, PHASE_FIELD), t);
      5: timed_read(tone_addr(p, e, t, FREQ_FIELD), t);
      6: timed_read(tone_addr(p, e, t, AMP_FIELD), t);
      default: reg_check(tone_addr(p, e, t, $urandom_range(2)));
    endcase
  endtask

  task automatic test_retune();
    int p;
    int e;
    int a;
    int b;
    power_on(40.0);
    stream_valid_percent = 90;
    load_tones(70);
    for (int q = 0; q < PARTITIONS; q++)
      write_lane(q, random_lane(16'h0400));
    reg_write(ADDR_NCO, $urandom());
    start_engines(1'b1);

    // staging register: replace, leave alone on another tone, merge
    p = $urandom_range(PARTITIONS - 1);
    e = $urandom_range(ENGINES - 1);
    a = $urandom_range(TONES - 1);
    b = (a + random_range(1, TONES - 1)) % TONES;
    reg_write(tone_addr(p, e, a, STAGED_FIELD), $urandom());
    reg_check(tone_addr(p, e, a, STAGED_FIELD));
    reg_write(tone_addr(p, e, a, STAGED_FIELD), $urandom());
    reg_check(tone_addr(p, e, a, STAGED_FIELD));
    timed_write(tone_addr(p, e, b, FREQ_FIELD), $urandom(), b);
    reg_check(tone_addr(p, e, a, STAGED_FIELD));
    timed_read(tone_addr(p, e, b, PHASE_FIELD), b);
    timed_write(tone_addr(p, e, a, FREQ_FIELD), $urandom(), a);
    reg_check(tone_addr(p, e, a, STAGED_FIELD));
    timed_read(tone_addr(p, e, a, PHASE_FIELD), a);
    timed_read(tone_addr(p, e, a, FREQ_FIELD), a);

    // broadcast staging, merged in one partition only
    reg_write(tone_addr(BROADCAST, e, a, STAGED_FIELD), $urandom());
    timed_write(tone_addr(p, e, a, FREQ_FIELD), $urandom(), a);
    reg_check(tone_addr(p, e, a, STAGED_FIELD));
    reg_check(tone_addr((p + 1) % PARTITIONS, e, a, STAGED_FIELD));
    timed_write(tone_addr(BROADCAST, e, a, FREQ_FIELD), $urandom(), a);
    reg_check(tone_addr((p + 3) % PARTITIONS, e, a, STAGED_FIELD));

    for (int i = 0; i < 36; i++) begin
      retune_one();
      wait_core_cycles(random_range(0, 90));
    end

    // slots just before and just after the arrival window
    for (int i = 0; i < 16; i++) begin
      int q;
      int tone;
      int field;
      q = i % 3 == 0 ? BROADCAST : int'($urandom_range(PARTITIONS - 1));
      tone = $urandom_range(TONES - 1);
      field = $urandom_range(2);
      boundary_access(i % 4 != 3, tone_addr(q, $urandom_range(ENGINES - 1), tone, field),
                      field == AMP_FIELD ? random_amp(1'b1) : $urandom(), tone, i % 2);
    end
    if (boundary_late != 0)
      $display("%0d boundary accesses were not taken at the predicted edge", boundary_late);
    wait_frame(model.stream_frame + 4);
  endtask

  task automatic test_regmap();
    logic [31:0] value;
    logic [15:0] bad [$];
    longint target;
    power_on(40.0);
    stream_valid_percent = 70;

    // reset values
    reg_check(ADDR_ID);
    reg_check(ADDR_CONFIG);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_NCO);
    reg_check(ADDR_APPLY);
    reg_check(ADDR_FRAME);
    reg_check(ADDR_STATUS);
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 6; i++)
        reg_check(lane_addr(p, i));
    for (int i = 0; i < 6; i++)
      reg_check(lane_addr(BROADCAST, i));
    for (int e = 0; e < ENGINES; e++)
      reg_check(tone_addr($urandom_range(PARTITIONS - 1), e, $urandom_range(TONES - 1), STAGED_FIELD));

    // read-write registers
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_NCO, $urandom());
    reg_check(ADDR_NCO);
    reg_write(ADDR_NCO, 32'hFFFF_FFFF);
    reg_check(ADDR_NCO);
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 6; i++) begin
        reg_write(lane_addr(p, i), $urandom());
        reg_check(lane_addr(p, i));
      end
    for (int i = 0; i < 6; i++) begin
      reg_write(lane_addr(BROADCAST, i), $urandom());
      for (int p = 0; p < PARTITIONS; p++)
        reg_check(lane_addr(p, i));
      reg_write(lane_addr(0, i), $urandom());
      reg_check(lane_addr(BROADCAST, i));
      reg_check(lane_addr(1 + int'($urandom_range(PARTITIONS - 2)), i));
    end

    // read-only registers ignore writes
    reg_write(ADDR_ID, $urandom());
    reg_write(ADDR_CONFIG, $urandom());
    reg_write(ADDR_FRAME, $urandom());
    reg_write(ADDR_STATUS, $urandom());
    reg_check(ADDR_ID);
    reg_check(ADDR_CONFIG);
    reg_check(ADDR_FRAME);
    reg_check(ADDR_STATUS);

    // tables with the engines stopped
    for (int i = 0; i < 24; i++) begin
      int p;
      int e;
      int t;
      int f;
      p = $urandom_range(3) == 0 ? BROADCAST : int'($urandom_range(PARTITIONS - 1));
      e = $urandom_range(ENGINES - 1);
      t = $urandom_range(TONES - 1);
      f = $urandom_range(3);
      reg_write(tone_addr(p, e, t, f), $urandom());
      reg_check(tone_addr(p, e, t, f));
      reg_check(tone_addr($urandom_range(PARTITIONS - 1), e, t, f));
      if (f == STAGED_FIELD) begin
        reg_write(tone_addr(p, e, t, FREQ_FIELD), $urandom());
        reg_check(tone_addr(p, e, t, PHASE_FIELD));
        reg_check(tone_addr(p, e, t, STAGED_FIELD));
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_write(tone_addr(p, ENGINES - 1, 63, AMP_FIELD), $urandom());
      reg_write(tone_addr(p, 0, 0, PHASE_FIELD), $urandom());
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(tone_addr(p, ENGINES - 1, 63, AMP_FIELD));
      reg_check(tone_addr(p, 0, 0, PHASE_FIELD));
    end
    reg_check(tone_addr(BROADCAST, ENGINES - 1, 63, AMP_FIELD));

    // staged phase merged in every partition, a word and then its complement
    value = $urandom();
    for (int i = 0; i < 2; i++) begin
      for (int e = 0; e < ENGINES; e++) begin
        int t;
        t = $urandom_range(TONES - 1);
        reg_write(tone_addr(BROADCAST, e, t, STAGED_FIELD), value);
        reg_write(tone_addr(BROADCAST, e, t, FREQ_FIELD), $urandom());
        for (int p = 0; p < PARTITIONS; p++)
          reg_check(tone_addr(p, e, t, PHASE_FIELD));
      end
      value = ~value;
    end

    // unmapped and misaligned addresses
    bad = '{16'h0001, 16'h0002, 16'h0003, 16'h0009, 16'h000E, 16'h001C, 16'h0020, 16'h0100, 16'h3FFC,
            16'h4000 + 16'(ENGINES) * 16'h0400, 16'h8000 + 16'(ENGINES) * 16'h0400 + 16'h03FC,
            16'h4800, 16'h4BFC, 16'h4C18, 16'h4FFC, 16'h5000, 16'h6000, 16'h7FFC, 16'h8800, 16'h9C18,
            16'hAC20, 16'hBBFC, 16'hCFFC, 16'hE800, 16'hFC18, 16'hFFFC, 16'h8C01, 16'h8006, 16'h400B};
    foreach (bad[i]) begin
      reg_write(bad[i], $urandom());
      reg_check(bad[i]);
    end
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_NCO);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(lane_addr(p, 0));
    reg_check(tone_addr(0, 0, 0, PHASE_FIELD));

    // strobes other than 0xF
    foreach (bad[i]) begin
      logic [3:0] strobe;
      logic [15:0] addr;
      strobe = 4'($urandom_range(14));
      case (i % 4)
        0: addr = ADDR_NCO;
        1: addr = ADDR_CONTROL;
        2: addr = lane_addr($urandom_range(PARTITIONS - 1), $urandom_range(5));
        default: addr = tone_addr($urandom_range(PARTITIONS - 1), 0, 0, PHASE_FIELD);
      endcase
      reg_write_order(addr, $urandom(), strobe, 0, 0);
      reg_check(addr);
    end
    reg_write_order(ADDR_APPLY, 32'h0000_0123, 4'h7, 0, 0);
    reg_check(ADDR_APPLY);

    // AW and W in either order, then a read and a write waiting together
    for (int i = 0; i < 12; i++) begin
      reg_write_order(ADDR_NCO, $urandom(), 4'hF, 1 + i % 2, random_range(1, 6));
      reg_check(ADDR_NCO);
      reg_write_order(lane_addr(i % PARTITIONS, i % 6), $urandom(), 4'hF, 1 + (i / 2) % 2, random_range(1, 4));
      reg_check(lane_addr(i % PARTITIONS, i % 6));
    end
    for (int i = 0; i < 6; i++) begin
      int bc;
      int rc;
      logic [15:0] addr;
      addr = i % 2 ? ADDR_NCO : tone_addr($urandom_range(PARTITIONS - 1), ENGINES - 1, $urandom_range(TONES - 1),
                                          FREQ_FIELD);
      bus_quiet();
      bc = b_count;
      rc = r_count;
      aw_req_addr = addr;
      w_req_data = $urandom();
      w_req_strb = 4'hF;
      ar_req_addr = addr;
      aw_req = 1;
      w_req = 1;
      ar_req = 1;
      wait_writes(bc);
      wait_reads(rc);
      if (last_rdata !== w_req_data)
        fail($sformatf("read waiting with a write to 0x%04h returned 0x%08h, written 0x%08h", addr,
                       last_rdata, w_req_data));
    end

    // back-pressure on B and R, with an access waiting behind a response
    for (int i = 0; i < 10; i++) begin
      int bc;
      int rc;
      b_hold = random_range(1, 9);
      r_hold = random_range(1, 9);
      reg_write(ADDR_NCO, $urandom());
      reg_check(ADDR_NCO);
      bus_quiet();
      bc = b_count;
      rc = r_count;
      b_hold = random_range(4, 12);
      aw_req_addr = lane_addr(i % PARTITIONS, 3);
      w_req_data = $urandom();
      w_req_strb = 4'hF;
      aw_req = 1;
      w_req = 1;
      while (!write_active)
        @(negedge aclk);
      ar_req_addr = lane_addr(i % PARTITIONS, 3);
      ar_req = 1;
      wait_writes(bc);
      wait_reads(rc);
      if (last_rdata[15:0] !== w_req_data[15:0])
        fail("read behind a held write response did not return the written value");
    end
    b_hold = 0;
    r_hold = 0;

    // passed APPLY target and read-only bit 31
    reg_read(ADDR_FRAME, value);
    reg_write(ADDR_APPLY, 32'hFFFF_0000 | 32'(value[15:0] - 16'd1));
    reg_check(ADDR_APPLY);
    wait_frame(model.stream_frame + 3);
    reg_check(ADDR_APPLY);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_FRAME);
    apply_after(3, target);
    wait_frame(target + 1);
    reg_check(ADDR_APPLY);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_NCO);
    reg_check(ADDR_CONTROL);
  endtask

  task automatic setup_running(input int enabled);
    load_sparse_tones(enabled);
    for (int p = 0; p < PARTITIONS; p++)
      write_lane(p, random_lane(16'h0400));
    reg_write(ADDR_NCO, $urandom());
    start_engines(1'b1);
  endtask

  task automatic check_reset_values();
    int p;
    p = $urandom_range(PARTITIONS - 1);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_NCO);
    reg_check(ADDR_APPLY);
    reg_check(ADDR_STATUS);
    for (int i = 0; i < 6; i++)
      reg_check(lane_addr(p, i));
    reg_check(tone_addr(p, $urandom_range(ENGINES - 1), $urandom_range(TONES - 1), STAGED_FIELD));
  endtask

  // tables keep their amplitude and frequency words through a core reset
  task automatic check_tables_kept();
    for (int i = 0; i < 8; i++) begin
      int p;
      int e;
      int t;
      p = $urandom_range(PARTITIONS - 1);
      e = $urandom_range(ENGINES - 1);
      t = $urandom_range(TONES - 1);
      reg_check(tone_addr(p, e, t, AMP_FIELD));
      reg_check(tone_addr(p, e, t, FREQ_FIELD));
    end
  endtask

  task automatic test_reset_core();
    int t;
    int count;
    real release_time;
    power_on(40.0);
    stream_valid_percent = 80;
    setup_running(10);

    // a table read waiting for its slot ends with SLVERR
    t = $urandom_range(TONES - 1);
    bus_quiet();
    wait_slot_distance(t, 56, 60);
    count = r_count;
    ar_req_addr = tone_addr($urandom_range(PARTITIONS - 1), $urandom_range(ENGINES - 1), t, PHASE_FIELD);
    ar_req = 1;
    while (!read_active)
      @(negedge clk);
    wait_core_cycles(24);
    force_valid_from = cyc;
    force_valid_to = cyc + 200;
    pulse_core_reset(RESET_MIN_NS + 8.0);
    release_time = $realtime;
    wait_reads(count);
    if (last_rresp !== RESP_SLVERR)
      fail($sformatf("read cut by rst_n answered %0d, expected SLVERR", last_rresp));
    reg_check(ADDR_ID);
    if (ar_hs_time - e_time > 12.0 * ACLK_PERIOD)
      fail($sformatf("first access after rst_n accepted %0.2f ns after E", ar_hs_time - e_time));
    check_first_beat();
    check_reset_values();
    check_tables_kept();

    // a table write waiting for its slot ends with SLVERR, and its response waits for BREADY
    reload_enabled_phases();
    start_engines(1'b1);
    t = $urandom_range(TONES - 1);
    bus_quiet();
    wait_slot_distance(t, 56, 60);
    count = b_count;
    b_hold = 100000;
    aw_req_addr = tone_addr(BROADCAST, $urandom_range(ENGINES - 1), t, AMP_FIELD);
    w_req_data = random_amp(1'b1);
    aw_req = 1;
    w_req = 1;
    while (!write_active)
      @(negedge clk);
    wait_core_cycles(30);
    force_valid_from = cyc;
    force_valid_to = cyc + 200;
    pulse_core_reset(RESET_MIN_NS);
    repeat (40)
      @(negedge aclk);
    if (b_count != count || !s_axil_bvalid)
      fail("write response cut by rst_n did not wait for BREADY");
    b_hold = 0;
    wait_writes(count);
    if (last_bresp !== RESP_SLVERR)
      fail($sformatf("write cut by rst_n answered %0d, expected SLVERR", last_bresp));
    check_first_beat();
    check_reset_values();

    // an access presented while rst_n is low is taken once the core is out of reset
    reload_enabled_phases();
    start_engines(1'b1);
    force_valid_from = cyc;
    force_valid_to = cyc + 200;
    fork
      pulse_core_reset(RESET_MIN_NS + 3.0);
      begin
        #(RESET_MIN_NS / 2.0);
        reg_check(ADDR_NCO);
      end
    join
    if (ar_hs_time < e_time || ar_hs_time - e_time > 12.0 * ACLK_PERIOD)
      fail($sformatf("access waiting through rst_n accepted %0.2f ns after E", ar_hs_time - e_time));
    check_first_beat();
    check_tables_kept();
    reload_enabled_phases();
    start_engines(1'b1);
    wait_frame(model.stream_frame + 2);
  endtask

  task automatic test_reset_axi();
    int t;
    int p;
    int e;
    int count;
    logic [31:0] value;
    power_on(40.0);
    stream_valid_percent = 85;
    setup_running(12);

    // a held table write that reached the core completes, and its response is dropped
    p = known_tones[0][0];
    e = known_tones[0][1];
    t = known_tones[0][2];
    bus_quiet();
    wait_slot_distance(t, 40, 44);
    aw_req_addr = tone_addr(p, e, t, AMP_FIELD);
    w_req_data = random_amp(1'b1);
    aw_req = 1;
    w_req = 1;
    while (!write_active)
      @(negedge clk);
    wait_core_cycles(16);
    count = r_count;
    fork
      pulse_axi_reset(RESET_MIN_NS);
      begin
        #(RESET_MIN_NS - 4.0);
        ar_req_addr = tone_addr(p, e, t, AMP_FIELD);
        ar_req = 1;
      end
    join
    wait_reads(count);
    if (ar_hs_aedge != a_edge + 3)
      fail($sformatf("read presented before aresetn rose was taken at A+%0d, expected A+3", ar_hs_aedge - a_edge));
    repeat (20)
      @(negedge aclk);
    reg_check(tone_addr(p, e, t, AMP_FIELD));

    // a W taken before its AW is cleared by aresetn
    bus_quiet();
    w_req_data = $urandom();
    w_req_strb = 4'hF;
    w_req = 1;
    repeat (20)
      if (w_req)
        @(negedge aclk);
    if (w_req) begin
      fail("W alone was not taken, so aresetn clearing a held W cannot be checked");
      w_req = 0;
    end
    repeat (3)
      @(negedge aclk);
    pulse_axi_reset(RESET_MIN_NS + 5.0);
    count = b_count;
    aw_req_addr = ADDR_NCO;
    aw_req = 1;
    repeat (40)
      @(negedge aclk);
    if (b_count != count || write_active)
      fail("AW after aresetn completed with a W taken before the reset");
    if (aw_hs_aedge != a_edge + 3)
      fail($sformatf("AW presented in the first cycle after aresetn taken at A+%0d, expected A+3",
                     aw_hs_aedge - a_edge));
    w_req_data = $urandom();
    w_req = 1;
    wait_writes(count);
    reg_check(ADDR_NCO);

    // a read waiting for its slot is dropped
    t = $urandom_range(TONES - 1);
    bus_quiet();
    wait_slot_distance(t, 50, 60);
    ar_req_addr = tone_addr(BROADCAST, $urandom_range(ENGINES - 1), t, FREQ_FIELD);
    ar_req = 1;
    while (!read_active)
      @(negedge clk);
    wait_core_cycles(16);
    count = b_count;
    fork
      pulse_axi_reset(RESET_MIN_NS + 1.5);
      begin
        #(RESET_MIN_NS);
        aw_req_addr = lane_addr(BROADCAST, 4);
        w_req_data = $urandom();
        w_req_strb = 4'hF;
        aw_req = 1;
        w_req = 1;
      end
    join
    wait_writes(count);
    if (write_start_aedge != a_edge + 3)
      fail($sformatf("write presented at aresetn release taken at A+%0d, expected A+3", write_start_aedge - a_edge));
    for (int q = 0; q < PARTITIONS; q++)
      reg_check(lane_addr(q, 4));

    // a write response held by BREADY is dropped
    bus_quiet();
    b_hold = 100000;
    count = b_count;
    aw_req_addr = ADDR_NCO;
    w_req_data = $urandom();
    aw_req = 1;
    w_req = 1;
    while (!s_axil_bvalid)
      @(negedge aclk);
    repeat (4)
      @(negedge aclk);
    pulse_axi_reset(RESET_MIN_NS + 2.0);
    b_hold = 0;
    repeat (30)
      @(negedge aclk);
    if (b_count != count)
      fail("write response held through aresetn was still given");
    reg_check(ADDR_NCO);

    // core registers and the stream carry on
    for (int i = 0; i < 6; i++)
      reg_check(lane_addr($urandom_range(PARTITIONS - 1), i));
    reg_check(ADDR_STATUS);
    reg_read(ADDR_CONTROL, value);
    timed_read(tone_addr(p, e, t, AMP_FIELD), t);
    wait_frame(model.stream_frame + 3);
  endtask

  bit traffic_on = 0;

  task automatic background_traffic();
    while (traffic_on) begin
      case ($urandom_range(3))
        0: reg_check(ADDR_ID);
        1: reg_write(ADDR_NCO, $urandom());
        2: reg_check(ADDR_NCO);
        default: reg_check(lane_addr($urandom_range(PARTITIONS - 1), $urandom_range(5)));
      endcase
      repeat (random_range(1, 20))
        @(negedge aclk);
    end
  endtask

  // called right after a rising edge, so the controller sees no further one
  task automatic stop_tck();
    tck_run = 0;
    while (!tck_parked)
      #(1.0);
  endtask

  task automatic test_reset_tap();
    int p;
    int e;
    int t;
    bit unused;
    power_on(40.0);
    stream_valid_percent = 90;
    p = $urandom_range(PARTITIONS - 1);
    e = $urandom_range(ENGINES - 1);
    t = $urandom_range(TONES - 1);
    reg_write(tone_addr(p, e, t, AMP_FIELD), random_amp(1'b1));
    reg_write(tone_addr(p, e, t, FREQ_FIELD), $urandom());
    reg_write(ADDR_NCO, $urandom());
    apply_and_wait(3, 0);
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    tap_to_idle();
    tap_check_idcode();

    for (int trial = 0; trial < 8; trial++) begin
      case (trial % 4)
        0: begin
          // MBIST_START shifted in but not updated
          tap_move(1'b1);
          tap_move(1'b1);
          tap_move(1'b0);
          tap_move(1'b0);
          for (int i = 0; i < 4; i++)
            tap_clock(1'b0, IR_MBIST_START[i], unused);
          if (trial > 3) begin
            tap_move(1'b1);
            tap_move(1'b0);
          end
        end
        1: begin
          // part way through IDCODE
          tap_move(1'b1);
          tap_move(1'b0);
          tap_move(1'b0);
          repeat (random_range(1, 20))
            tap_move(1'b0);
        end
        default: begin
          // random walk with tdi low, so MBIST_START is never loaded
          repeat (random_range(3, 40))
            tap_move($urandom_range(1));
        end
      endcase
      stop_tck();
      trst_n = 1'b0;
      #(1.0);
      if (tdo_oe !== 1'b0)
        fail("tdo_oe high with trst_n low and tck stopped");
      #(RESET_MIN_NS + real'($urandom_range(20)) - 1.0);
      trst_n = 1'b1;
      #(2.0);
      if (tdo_oe !== 1'b0)
        fail("tdo_oe high after trst_n with tck stopped");
      tms = 1'b0;
      tck_run = 1;
      tap_move(1'b0);
      tap_check_idcode();
    end

    // no test was started by any of this
    tap_write_ir(IR_MBIST_STATUS);
    tap_check_status(64'd0);
    traffic_on = 0;
    bus_quiet();
    reg_check(tone_addr(p, e, t, AMP_FIELD));
    reg_check(tone_addr(p, e, t, FREQ_FIELD));
    tap_write_ir(IR_BYPASS);
  endtask

  task automatic pulse_all_resets();
    int order;
    order = $urandom_range(5);
    for (int i = 0; i < 3; i++) begin
      int which;
      which = order >= 3 ? (order - i) % 3 : (order + i) % 3;
      case (which)
        0: rst_n = 1'b0;
        1: aresetn = 1'b0;
        default: trst_n = 1'b0;
      endcase
      #(0.001 * real'($urandom_range(700)));
    end
    release_all_resets(RESET_MIN_NS);
  endtask

  // no table word changes through the resets, the engines being stopped
  int reset_all_tones [4] = '{0, 5, 32, 63};

  task automatic check_reset_all_tones();
    int p;
    p = $urandom_range(PARTITIONS - 1);
    for (int e = 0; e < ENGINES; e++)
      foreach (reset_all_tones[i])
        for (int f = PHASE_FIELD; f <= AMP_FIELD; f++)
          reg_check(tone_addr(p, e, reset_all_tones[i], f));
  endtask

  task automatic test_reset_all();
    int duration;
    int count;
    logic [31:0] value;
    // all three from the first instant, at their minimum length
    power_on(RESET_MIN_NS);
    stream_valid_percent = 100;
    tap_to_idle();
    reg_read(ADDR_ID, value);
    duration = int'(r_aedge - ar_hs_aedge);
    for (int e = 0; e < ENGINES; e++)
      foreach (reset_all_tones[i]) begin
        reg_write(tone_addr(BROADCAST, e, reset_all_tones[i], PHASE_FIELD), $urandom());
        reg_write(tone_addr(BROADCAST, e, reset_all_tones[i], FREQ_FIELD), $urandom());
        reg_write(tone_addr(BROADCAST, e, reset_all_tones[i], AMP_FIELD), random_amp(1'b0));
      end
    for (int offset = 0; offset <= duration + 2; offset++) begin
      longint start;
      case (offset % 4)
        0: begin
          ar_req_addr = ADDR_ID;
          ar_req = 1;
        end
        1: begin
          aw_req_addr = ADDR_NCO;
          w_req_data = $urandom();
          w_req_strb = 4'hF;
          aw_req = 1;
          w_req = 1;
        end
        2: begin
          ar_req_addr = lane_addr($urandom_range(PARTITIONS - 1), $urandom_range(5));
          ar_req = 1;
        end
        default: begin
          ar_req_addr = tone_addr($urandom_range(PARTITIONS - 1), 0, reset_all_tones[offset % 4], AMP_FIELD);
          ar_req = 1;
        end
      endcase
      while (!write_active && !read_active)
        @(negedge aclk);
      start = aedge;
      while (aedge < start + offset)
        @(negedge aclk);
      #(0.1 + 0.001 * real'($urandom_range(1800)));
      count = r_count;
      fork
        pulse_all_resets();
        begin
          #(RESET_MIN_NS);
          ar_req_addr = ADDR_NCO;
          ar_req = 1;
        end
      join
      wait_reads(count);
      if (ar_hs_aedge < a_edge + 3)
        fail($sformatf("access taken at A+%0d after the resets, before A+3", ar_hs_aedge - a_edge));
      if (ar_hs_time - e_time > 12.0 * ACLK_PERIOD)
        fail($sformatf("access after the resets taken %0.2f ns after E", ar_hs_time - e_time));
      check_first_beat();
      if (offset % 4 == 3) begin
        tap_to_idle();
        tap_check_idcode();
        check_reset_all_tones();
      end
    end
    check_reset_values();
    check_reset_all_tones();
    tap_write_ir(IR_MBIST_STATUS);
    tap_check_status(64'd0);
  endtask

  task automatic test_mbist();
    longint start;
    longint second;
    power_on(40.0);
    stream_valid_percent = 90;
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_write(tone_addr(p, p % ENGINES, 7 * p, AMP_FIELD), random_amp(1'b1));
      reg_write(tone_addr(p, (p + 1) % ENGINES, 63 - p, PHASE_FIELD), $urandom());
      reg_write(tone_addr(p, 0, 9, FREQ_FIELD), $urandom());
    end

    // identification and bypass
    tap_to_idle();
    tap_check_idcode();
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0101);
    tap_check_bypass(4'b0000);
    tap_to_idle();
    tap_check_idcode();
    tap_write_ir(IR_MBIST_STATUS);
    tap_check_status(64'd0);

    // refused while rst_n is low
    rst_n = 1'b0;
    #(40.0);
    tap_write_ir(IR_MBIST_START);
    tap_idle_for(4);
    rst_n = 1'b1;
    wait_interface_ready();
    wait_core_cycles(1000);
    tap_write_ir(IR_MBIST_STATUS);
    tap_check_status(64'd0);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(tone_addr(p, p % ENGINES, 7 * p, AMP_FIELD));
      reg_check(tone_addr(p, (p + 1) % ENGINES, 63 - p, PHASE_FIELD));
    end

    // engines stopped: a table read waits for the end of the test
    tap_start_mbist(start);
    while (cyc < start + 100)
      @(negedge aclk);
    reg_check(tone_addr($urandom_range(PARTITIONS - 1), 0, $urandom_range(TONES - 1), PHASE_FIELD));
    tap_write_ir(IR_MBIST_STATUS);
    tap_wait_edge(start + MBIST_END_MAX + TAP_SYNC_MAX);
    tap_check_status(MBIST_PASS);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(tone_addr(p, p % ENGINES, 7 * p, AMP_FIELD));
      reg_check(tone_addr(p, (p + 1) % ENGINES, 63 - p, PHASE_FIELD));
      reg_check(tone_addr(p, 0, 9, FREQ_FIELD));
    end

    // engines running, with trst_n and a second start during the test
    setup_running(16);
    tap_start_mbist(start);
    fork
      begin
        while (cyc < start + 100)
          @(negedge aclk);
        reg_check(tone_addr($urandom_range(PARTITIONS - 1), $urandom_range(ENGINES - 1),
                            $urandom_range(TONES - 1), AMP_FIELD));
        reg_check(ADDR_ID);
      end
      begin
        tap_move(1'b0);
        trst_n = 1'b0;
        #(RESET_MIN_NS);
        trst_n = 1'b1;
        tap_move(1'b0);
        tap_start_mbist(second);
        tap_write_ir(IR_MBIST_STATUS);
        tap_check_status_low(8, 64'd0);
        tap_wait_edge(start + MBIST_END_MAX + TAP_SYNC_MAX - 30);
        if (cyc + 40 >= second + MBIST_END_MIN)
          fail("bench: status capture too late to tell a restarted test");
        tap_check_status(MBIST_PASS);
      end
    join

    // the tables read zero and the engines go on with them
    for (int p = 0; p < PARTITIONS; p++)
      for (int e = 0; e < ENGINES; e++) begin
        int t;
        t = $urandom_range(TONES - 1);
        reg_check(tone_addr(p, e, t, PHASE_FIELD));
        reg_check(tone_addr(p, e, t, FREQ_FIELD));
        reg_check(tone_addr(p, e, (t + 17) % TONES, AMP_FIELD));
      end
    reg_check(tone_addr(BROADCAST, ENGINES - 1, 63, AMP_FIELD));
    wait_frame(model.stream_frame + 4);
    if (model.undefined_frames > 16)
      fail($sformatf("%0d frames overlapped the MBIST", model.undefined_frames));

    // a core reset clears done
    pulse_core_reset(RESET_MIN_NS);
    wait_interface_ready();
    tap_write_ir(IR_MBIST_STATUS);
    tap_check_status(64'd0);
  endtask

  function automatic bit text_in_path(string text, string path);
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1;
    return 0;
  endfunction

  // a macro is faulty when its plusarg's text is part of its instance path, as in the memory models
  function automatic logic [MACROS-1:0] stuck_macros_from_plusargs();
    logic [MACROS-1:0] stuck;
    string regfile_text;
    string ram_text;
    bit regfile_given;
    bit ram_given;
    int bit_index;
    int value;
    string engine_path;
    stuck = '0;
    if (!$value$plusargs("stuck_bit=%d", bit_index) || !$value$plusargs("stuck_value=%d", value))
      return stuck;
    regfile_given = $value$plusargs("stuck_regfile=%s", regfile_text) && bit_index >= 0 && bit_index < 64;
    ram_given = $value$plusargs("stuck_ram=%s", ram_text) && bit_index >= 0 && bit_index < 21;
    for (int p = 0; p < PARTITIONS; p++)
      for (int e = 0; e < ENGINES; e++) begin
        engine_path = $sformatf("pni_tb.dut.g_part[%0d].u_part.g_engine[%0d].u_engine", p, e);
        if (regfile_given && text_in_path(regfile_text, {engine_path, ".u_table_phase.u_macro"}))
          stuck[2 * ENGINES * p + 2 * e] = 1'b1;
        if (ram_given && text_in_path(ram_text, {engine_path, ".u_table_amp.u_macro"}))
          stuck[2 * ENGINES * p + 2 * e + 1] = 1'b1;
      end
    return stuck;
  endfunction

  task automatic check_fault_status();
    logic [63:0] data_in;
    logic [63:0] value;
    data_in = {$urandom(), $urandom()};
    tap_scan_dr(STATUS_BITS + 8, data_in, value);
    for (int i = 0; i < MACROS; i++) begin
      if (value[2 * i] !== 1'b1)
        fail($sformatf("MBIST_STATUS done of macro %0d is %b after the test", i, value[2 * i]));
      if (value[2 * i + 1] !== stuck_macros[i])
        fail($sformatf("MBIST_STATUS fail of macro %0d is %b, expected %0d (faulty macros 0x%04h)", i,
                       value[2 * i + 1], stuck_macros[i], stuck_macros));
    end
    if (value[STATUS_BITS +: 8] !== data_in[7:0])
      fail($sformatf("MBIST_STATUS scan 0x%016h is not %0d bits long", value, STATUS_BITS));
  endtask

  task automatic test_mbist_fault();
    longint start;
    stuck_macros = stuck_macros_from_plusargs();
    if (stuck_macros == '0) begin
      fail("mbist_fault needs +stuck_bit, +stuck_value and +stuck_regfile or +stuck_ram naming a macro");
      return;
    end
    $display("faulty macros 0x%04h", stuck_macros);
    power_on(40.0);
    stream_valid_percent = 80;
    tap_to_idle();
    tap_check_idcode();
    tap_write_ir(IR_MBIST_STATUS);
    tap_check_status(64'd0);

    // the engines stay stopped, so the faulty word reaches no output
    for (int round = 0; round < 2; round++) begin
      tap_start_mbist(start);
      tap_write_ir(IR_MBIST_STATUS);
      tap_wait_edge(start + MBIST_END_MAX + TAP_SYNC_MAX);
      check_fault_status();
      pulse_core_reset(RESET_MIN_NS);
      wait_interface_ready();
      tap_write_ir(IR_MBIST_STATUS);
      tap_check_status(64'd0);
    end
  endtask

  // the TAP model takes the request on the same edge that ends tap_write_ir
  task automatic tap_start_mbist(output longint at_edge);
    tap_write_ir(IR_MBIST_START);
    #(1.0);
    at_edge = mbist_update_edge;
  endtask

  task automatic tap_idle_for(input int count);
    repeat (count)
      tap_move(1'b0);
  endtask

  task automatic test_apply();
    longint target;
    longint late;
    logic [31:0] frame;
    lane_regs_t regs;
    power_on(40.0);
    stream_valid_percent = 55;
    reg_check(ADDR_ID);
    reg_check(ADDR_CONFIG);
    load_sparse_tones(20);

    // the minimum distance of three frames
    for (int p = 0; p < PARTITIONS; p++)
      write_lane(p, random_lane(16'h1000));
    reg_write(ADDR_NCO, $urandom());
    reg_write(ADDR_CONTROL, 32'd1);
    apply_after(3, target);
    reg_check(ADDR_APPLY);
    reg_check(ADDR_STATUS);
    wait_frame(target);
    wait_core_cycles(20);
    reg_check(ADDR_APPLY);
    reg_check(ADDR_STATUS);
    wait_frame(target + 3);

    // a new target replaces an earlier one
    reg_write(ADDR_NCO, $urandom());
    write_lane(BROADCAST, random_lane(16'h2000));
    reg_read(ADDR_FRAME, frame);
    reg_write(ADDR_APPLY, 32'(frame[15:0] + 16'd12));
    reg_write(ADDR_APPLY, 32'(frame[15:0] + 16'd4));
    reg_check(ADDR_APPLY);
    wait_frame(longint'(frame[15:0]) + 13);
    reg_check(ADDR_APPLY);
    reg_write(ADDR_NCO, $urandom());
    write_lane($urandom_range(PARTITIONS - 1), random_lane(16'h3000));
    reg_read(ADDR_FRAME, frame);
    reg_write(ADDR_APPLY, 32'(frame[15:0] + 16'd4));
    reg_write(ADDR_APPLY, 32'(frame[15:0] + 16'd8));
    wait_frame(longint'(frame[15:0]) + 6);
    reg_check(ADDR_APPLY);
    wait_frame(longint'(frame[15:0]) + 10);
    reg_check(ADDR_APPLY);

    // a passed target does not fire until replaced
    reg_write(ADDR_NCO, $urandom());
    reg_write(ADDR_CONTROL, 32'd0);
    reg_read(ADDR_FRAME, frame);
    reg_write(ADDR_APPLY, 32'(frame[15:0] - 16'd1));
    wait_frame(longint'(frame[15:0]) + 4);
    reg_check(ADDR_APPLY);
    reg_check(ADDR_STATUS);
    apply_after(3, late);
    wait_frame(late + 1);
    reg_check(ADDR_APPLY);
    wait_core_cycles(20);
    reg_check(ADDR_STATUS);

    // stopped frames hold the phases, the engines resume from them
    wait_frame(late + 4);
    reg_write(ADDR_CONTROL, 32'd1);
    apply_and_wait(3, 4);
    reg_check(ADDR_STATUS);

    // offset and saturation limits
    regs = '{m11: 16'h7FFF, m12: 16'h7FFF, m21: 16'h8000, m22: 16'h8000, dci: 16'h7FFF, dcq: 16'h8000};
    write_lane(0, regs);
    regs = '{m11: 16'h8000, m12: 16'h8000, m21: 16'h8000, m22: 16'h8000, dci: 16'h8000, dcq: 16'h7FFF};
    write_lane(1, regs);
    regs = '{m11: 16'h0000, m12: 16'h0000, m21: 16'h0000, m22: 16'h0000, dci: 16'h7FFF, dcq: 16'h8000};
    write_lane(2, regs);
    regs = '{m11: 16'h4000, m12: 16'h0000, m21: 16'h0000, m22: 16'h4000, dci: 16'h7FFF, dcq: 16'h7FFF};
    write_lane(3, regs);
    regs = '{m11: 16'h4000, m12: 16'h0000, m21: 16'h0000, m22: 16'h4000, dci: 16'h8000, dcq: 16'h8000};
    write_lane(4, regs);
    regs = '{m11: 16'hC000, m12: 16'h4000, m21: 16'h4000, m22: 16'hC000, dci: 16'h0001, dcq: 16'hFFFF};
    write_lane(5, regs);
    write_lane(6, random_lane(16'h7FFF));
    write_lane(7, random_lane(16'h7FFF));
    reg_write(ADDR_NCO, $urandom());
    apply_and_wait(3, 6);
    stream_valid_percent = 20;
    wait_frame(model.stream_frame + 2);
    stream_valid_percent = 0;
    wait_frame(model.stream_frame + 1);
    stream_valid_percent = 97;
    wait_frame(model.stream_frame + 2);
    reg_check(ADDR_FRAME);
  endtask

  task automatic test_soak();
    longint stop_at;
    longint target;
    power_on(40.0);
    stream_valid_percent = 75;
    load_tones(60);
    for (int p = 0; p < PARTITIONS; p++)
      write_lane(p, random_lane(16'h2000));
    reg_write(ADDR_NCO, $urandom());
    start_engines(1'b1);
    stop_at = cyc + 14000;
    while (cyc < stop_at) begin
      case ($urandom_range(9))
        0: begin
          // new lane values and NCO word, taken at a frame boundary
          if ($urandom_range(1))
            write_lane($urandom_range(1) ? BROADCAST : int'($urandom_range(PARTITIONS - 1)),
                       random_lane(16'h6000));
          else
            reg_write(lane_addr($urandom_range(PARTITIONS - 1), $urandom_range(5)), $urandom());
          reg_write(ADDR_NCO, $urandom());
          apply_after(random_range(3, 5), target);
          reg_check(ADDR_APPLY);
          wait_frame(target);
          wait_core_cycles(8);
          reg_check(ADDR_APPLY);
        end
        1: begin
          stream_valid_percent = $urandom_range(3) == 0 ? 100 : int'($urandom_range(100));
          reg_check(ADDR_FRAME);
        end
        2: reg_check(ADDR_STATUS);
        default: retune_one();
      endcase
      wait_core_cycles(random_range(0, 40));
    end
    wait_frame(model.stream_frame + 4);
  endtask

  // end of run

  bit finishing = 0;

  task automatic report_and_finish();
    if (finishing)
      return;
    finishing = 1;
    drain_model_errors();
    if (latency_count == 0) begin
      $display("FIGURE latency_cycles 0");
      fail("no valid output beat was seen");
    end else begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latency varied from %0d to %0d cycles", latency_min, latency_max));
      if (latency_max != LATENCY)
        fail($sformatf("latency %0d cycles, expected %0d", latency_max, LATENCY));
    end
    if (tap_unknown_captures != 0)
      fail("bench: MBIST_STATUS captured at an undecided time");
    if (checked_beats < 256)
      fail($sformatf("only %0d valid beats were compared with the model", checked_beats));
    $display("beats compared %0d, gaps %0d, beats over an undefined frame %0d, mismatches %0d",
             checked_beats, gap_beats, unknown_beats, mismatch_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        report_and_finish();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "corners": test_corners();
      "retune": test_retune();
      "regmap": test_regmap();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_tap": test_reset_tap();
      "reset_all": test_reset_all();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "apply": test_apply();
      "soak": test_soak();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core_cycles(40);
    report_and_finish();
  end

endmodule
