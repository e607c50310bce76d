module pni_top
  import pni_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic [255:0] s_axis_iq_tdata,
  input  logic         s_axis_iq_tvalid,
  output logic [255:0] m_axis_iq_tdata,
  output logic         m_axis_iq_tvalid,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  output logic         tdo_oe,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam int MACROS = PARTS * 2 * ENGINES;

  // chains are stitched into the netlist after placement
  assign scan_out = 36'd0;

  // core reset and its pipeline to the partitions
  logic core_rst_n;
  logic [2:0] reset_pipe;
  (* keep *) logic [PARTS-1:0] part_rst_n;
  logic core_ready;

  pni_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[1:0], core_rst_n};
    part_rst_n <= {PARTS{reset_pipe[2]}};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= part_rst_n[0];
    end
  end

  // foreign resets, synchronous on both edges before use
  logic trst_active_n;
  logic axi_reset_clk_n;
  logic tap_reset_clk_n;
  logic c_arst_n;
  logic c_trst_n;
  logic a_rst_n;

  assign trst_active_n = trst_n | test_mode;

  pni_reset_sync u_axi_reset_in_clk (
    .clk       (clk),
    .arst_n    (aresetn),
    .test_mode (test_mode),
    .rst_n     (axi_reset_clk_n)
  );

  pni_sync u_axi_reset_in_clk_stages (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (axi_reset_clk_n),
    .q     (c_arst_n)
  );

  pni_reset_sync u_tap_reset_in_clk (
    .clk       (clk),
    .arst_n    (trst_active_n),
    .test_mode (test_mode),
    .rst_n     (tap_reset_clk_n)
  );

  pni_sync u_tap_reset_in_clk_stages (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_reset_clk_n),
    .q     (c_trst_n)
  );

  pni_reset_sync u_axi_reset (
    .clk       (aclk),
    .arst_n    (aresetn),
    .test_mode (test_mode),
    .rst_n     (a_rst_n)
  );

  // register interface
  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic [1:0]  rsp_resp;

  pni_axil u_axil (
    .aclk           (aclk),
    .a_rst_n        (a_rst_n),
    .c_core_ready   (core_ready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .clk            (clk),
    .c_rst_n        (core_rst_n),
    .c_arst_n       (c_arst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .rsp_resp       (rsp_resp)
  );

  // frame counter of the input ports
  logic [21:0] input_beat;

  always_ff @(posedge clk) begin
    if (!reset_pipe[2]) begin
      input_beat <= '0;
    end else begin
      input_beat <= input_beat + 22'd1;
    end
  end

  // core registers and configuration bus
  logic                  run_shadow;
  logic [31:0]           nco_shadow;
  logic                  apply_pending;
  logic [15:0]           apply_target;
  logic                  apply_hit;
  logic                  apply_lanes;
  logic                  run_active;
  logic [PARTS-1:0]      cfg_valid;
  logic                  cfg_write;
  logic [9:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [PARTS-1:0]      cfg_rsp_valid;
  logic [PARTS/2*32-1:0] cfg_rsp_rdata;
  logic [PARTS-1:0]      cfg_rsp_error;

  pni_regs #(.PARTS(PARTS), .ENGINES(ENGINES)) u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .rsp_resp      (rsp_resp),
    .run_shadow    (run_shadow),
    .nco_shadow    (nco_shadow),
    .apply_pending (apply_pending),
    .apply_target  (apply_target),
    .apply_hit     (apply_hit),
    .run_active    (run_active),
    .frame         (input_beat[21:6]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_rsp_error (cfg_rsp_error)
  );

  // phase sum, interpolation and NCO
  logic [PARTS*32-1:0] partial;
  logic [PARTS-1:0]    partial_strobe;
  logic [PARTS*16-1:0] lane_phase;

  pni_phase #(.PARTS(PARTS), .LANES(PARTS)) u_phase (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .partial        (partial),
    .partial_strobe (partial_strobe),
    .run_shadow     (run_shadow),
    .nco_shadow     (nco_shadow),
    .apply_pending  (apply_pending),
    .apply_target   (apply_target),
    .apply_hit      (apply_hit),
    .apply_lanes    (apply_lanes),
    .run_active     (run_active),
    .lane_phase     (lane_phase)
  );

  // memory test start and status
  logic               mbist_req;
  logic               mbist_ack;
  logic               bist_start;
  logic [PARTS-1:0]   part_done;
  logic [MACROS-1:0]  part_fail;
  logic [2*MACROS-1:0] mbist_status;

  pni_mbist_ctl #(.PARTS(PARTS), .ENGINES(ENGINES)) u_mbist_ctl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trst_c_rst_n (c_trst_n),
    .mbist_req    (mbist_req),
    .mbist_ack    (mbist_ack),
    .bist_start   (bist_start),
    .part_done    (part_done),
    .part_fail    (part_fail),
    .mbist_status (mbist_status)
  );

  pni_tap #(.STATUS_BITS(2*MACROS)) u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_oe       (tdo_oe),
    .core_rst_n   (rst_n),
    .c_core_ready (core_ready),
    .mbist_req    (mbist_req),
    .mbist_ack    (mbist_ack),
    .mbist_status (mbist_status)
  );

  // stream input register beside the west pins
  // The valid is kept once a partition, so that each lane's trunk register
  // gets a clock gate of its own beside it; one gate for all eight stood at
  // the top of the tree and left its enable too little of the cycle.
  logic [255:0] in_data;
  (* keep *) logic [PARTS-1:0] in_valid;

  // the port registers clear at the first edge of a core reset and leave it
  // with the reset pipeline, in step with the partitions
  always_ff @(posedge clk) begin
    if (!core_rst_n || !reset_pipe[2]) begin
      in_valid <= '0;
    end else begin
      in_valid <= {PARTS{s_axis_iq_tvalid}};
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_iq_tvalid) begin
      in_data <= s_axis_iq_tdata;
    end
  end

  // partitions with the registers beside them
  logic [PARTS-1:0] out_valid;
  logic [255:0]     out_data;
  logic [PARTS-1:0] part_rsp_valid;
  logic [31:0]      part_rsp_rdata [PARTS];

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [31:0] trunk_in_data;
    logic        trunk_in_valid;
    logic [31:0] lane_out_data;
    logic        lane_out_valid;
    logic [31:0] trunk_out_data;
    logic        trunk_out_valid;
    logic [15:0] phase_bcast;
    logic [31:0] phase_out;
    logic        phase_strobe;
    (* keep *) logic cfg_valid_q;
    (* keep *) logic cfg_write_q;
    (* keep *) logic [9:0] cfg_addr_q;
    (* keep *) logic [31:0] cfg_wdata_q;
    (* keep *) logic cfg_run_q;
    (* keep *) logic cfg_apply_q;
    (* keep *) logic bist_start_q;
    logic        rsp_valid_p;
    logic [31:0] rsp_rdata_p;
    logic        rsp_error_p;
    logic        bist_done_p;
    logic [2*ENGINES-1:0] bist_fail_p;

    always_ff @(posedge clk) begin
      if (!part_rst_n[part]) begin
        trunk_in_valid <= 1'b0;
        trunk_out_valid <= 1'b0;
        cfg_valid_q <= 1'b0;
        cfg_run_q <= 1'b0;
        cfg_apply_q <= 1'b0;
        bist_start_q <= 1'b0;
      end else begin
        trunk_in_valid <= in_valid[part];
        trunk_out_valid <= lane_out_valid;
        cfg_valid_q <= cfg_valid[part];
        cfg_run_q <= run_active;
        cfg_apply_q <= apply_lanes;
        bist_start_q <= bist_start;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid[part]) begin
        trunk_in_data <= in_data[32*part +: 32];
      end
    end

    always_ff @(posedge clk) begin
      trunk_out_data <= lane_out_data;
      phase_bcast <= lane_phase[16*part +: 16];
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end

    // returns from the partition
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        cfg_rsp_valid[part] <= 1'b0;
        cfg_rsp_error[part] <= 1'b0;
        part_done[part] <= 1'b0;
        part_fail[2*ENGINES*part +: 2*ENGINES] <= '0;
        partial_strobe[part] <= 1'b0;
      end else begin
        cfg_rsp_valid[part] <= rsp_valid_p;
        cfg_rsp_error[part] <= rsp_error_p;
        part_done[part] <= bist_done_p;
        part_fail[2*ENGINES*part +: 2*ENGINES] <= bist_fail_p;
        partial_strobe[part] <= phase_strobe;
      end
    end

    always_ff @(posedge clk) begin
      partial[32*part +: 32] <= phase_out;
    end

    pni_part u_part (
      .clk            (clk),
      .rst_n          (part_rst_n[part]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[4+4*part +: 4]),
      .scan_out       (),
      .lane_in_data   (trunk_in_data),
      .lane_in_valid  (trunk_in_valid),
      .lane_out_data  (lane_out_data),
      .lane_out_valid (lane_out_valid),
      .phase_in       (phase_bcast),
      .phase_out      (phase_out),
      .phase_strobe   (phase_strobe),
      .cfg_req_valid  (cfg_valid_q),
      .cfg_req_write  (cfg_write_q),
      .cfg_req_addr   (cfg_addr_q),
      .cfg_req_wdata  (cfg_wdata_q),
      .cfg_run        (cfg_run_q),
      .cfg_apply      (cfg_apply_q),
      .cfg_rsp_valid  (rsp_valid_p),
      .cfg_rsp_rdata  (rsp_rdata_p),
      .cfg_rsp_error  (rsp_error_p),
      .bist_start     (bist_start_q),
      .bist_done      (bist_done_p),
      .bist_fail      (bist_fail_p)
    );

    assign out_valid[part] = trunk_out_valid;
    assign out_data[32*part +: 32] = trunk_out_data;
    assign part_rsp_valid[part] = rsp_valid_p;
    assign part_rsp_rdata[part] = rsp_rdata_p;
  end

  // read data by column
  // partitions p and p+4 face each other across the middle channel and
  // answer into one register between them, so four words run along the
  // channel to the register block instead of eight
  for (genvar column = 0; column < PARTS / 2; column++) begin : g_column
    logic [31:0] south_rdata;
    logic [31:0] north_rdata;

    assign south_rdata = part_rsp_valid[column] ? part_rsp_rdata[column] : 32'd0;
    assign north_rdata = part_rsp_valid[column+PARTS/2] ? part_rsp_rdata[column+PARTS/2] : 32'd0;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        cfg_rsp_rdata[32*column +: 32] <= '0;
      end else begin
        cfg_rsp_rdata[32*column +: 32] <= south_rdata | north_rdata;
      end
    end
  end

  // stream output register beside the east pins
  always_ff @(posedge clk) begin
    if (!core_rst_n || !reset_pipe[2]) begin
      m_axis_iq_tvalid <= 1'b0;
      m_axis_iq_tdata <= '0;
    end else begin
      m_axis_iq_tvalid <= &out_valid;
      m_axis_iq_tdata <= out_data;
    end
  end

endmodule
