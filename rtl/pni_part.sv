module pni_part
  import pni_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,
  input  logic [31:0]            lane_in_data,
  input  logic                   lane_in_valid,
  output logic [31:0]            lane_out_data,
  output logic                   lane_out_valid,
  input  logic [15:0]            phase_in,
  output logic [31:0]            phase_out,
  output logic                   phase_strobe,
  input  logic                   cfg_req_valid,
  input  logic                   cfg_req_write,
  input  logic [9:0]             cfg_req_addr,
  input  logic [31:0]            cfg_req_wdata,
  input  logic                   cfg_run,
  input  logic                   cfg_apply,
  output logic                   cfg_rsp_valid,
  output logic [31:0]            cfg_rsp_rdata,
  output logic                   cfg_rsp_error,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [2*ENGINES-1:0]   bist_fail
);

  // chains are stitched into the netlist after placement
  assign scan_out = 4'd0;

  // reset pin register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input pin registers
  logic [31:0] lane_data;
  logic        lane_valid;
  logic [15:0] lane_phase;
  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        run;
  logic        apply;
  logic        start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      req_valid <= 1'b0;
      run <= 1'b0;
      apply <= 1'b0;
      start <= 1'b0;
    end else begin
      lane_valid <= lane_in_valid;
      req_valid <= cfg_req_valid;
      run <= cfg_run;
      apply <= cfg_apply;
      start <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= lane_in_data;
    lane_phase <= phase_in;
    req_write <= cfg_req_write;
    req_addr <= cfg_req_addr;
    req_wdata <= cfg_req_wdata;
  end

  // tone counter and the run state of the frame
  logic [5:0] tone;
  logic       frame_run;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tone <= '0;
      frame_run <= 1'b0;
    end else begin
      tone <= tone + 6'd1;
      if (tone == 6'd63) begin
        frame_run <= run;
      end
    end
  end

  // memory test
  logic                   bist_active;
  logic                   bist_done_raw;
  logic [2*ENGINES-1:0]   bist_fail_raw;
  logic                   bist_tp_rd_en;
  logic [5:0]             bist_tp_rd_addr;
  logic                   bist_tp_wr_en;
  logic [5:0]             bist_tp_wr_addr;
  logic [63:0]            bist_tp_wr_data;
  logic                   bist_sp_en;
  logic                   bist_sp_we;
  logic [5:0]             bist_sp_addr;
  logic [20:0]            bist_sp_wdata;
  logic [ENGINES*64-1:0]  tp_rd_data;
  logic [ENGINES*21-1:0]  sp_rd_data;

  pni_mbist #(.ENGINES(ENGINES)) u_mbist (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (start),
    .active     (bist_active),
    .done       (bist_done_raw),
    .fail       (bist_fail_raw),
    .tp_rd_en   (bist_tp_rd_en),
    .tp_rd_addr (bist_tp_rd_addr),
    .tp_wr_en   (bist_tp_wr_en),
    .tp_wr_addr (bist_tp_wr_addr),
    .tp_wr_data (bist_tp_wr_data),
    .sp_en      (bist_sp_en),
    .sp_we      (bist_sp_we),
    .sp_addr    (bist_sp_addr),
    .sp_wdata   (bist_sp_wdata),
    .tp_rd_data (tp_rd_data),
    .sp_rd_data (sp_rd_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_done_raw;
      bist_fail <= bist_fail_raw;
    end
  end

  // configuration slave and lane registers
  logic [ENGINES-1:0]     engine_valid;
  logic [ENGINES-1:0]     engine_rsp_valid;
  logic [ENGINES*32-1:0]  engine_rsp_rdata;
  logic signed [15:0]     m11;
  logic signed [15:0]     m12;
  logic signed [15:0]     m21;
  logic signed [15:0]     m22;
  logic signed [15:0]     dc_i;
  logic signed [15:0]     dc_q;

  pni_part_cfg #(.ENGINES(ENGINES)) u_cfg (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .apply            (apply),
    .engine_valid     (engine_valid),
    .engine_rsp_valid (engine_rsp_valid),
    .engine_rsp_rdata (engine_rsp_rdata),
    .rsp_valid        (cfg_rsp_valid),
    .rsp_rdata        (cfg_rsp_rdata),
    .rsp_error        (cfg_rsp_error),
    .m11              (m11),
    .m12              (m12),
    .m21              (m21),
    .m22              (m22),
    .dc_i             (dc_i),
    .dc_q             (dc_q)
  );

  // tone engines
  logic signed [31:0] term [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    pni_engine u_engine (
      .clk             (clk),
      .rst_n           (reset_n),
      .tone            (tone),
      .frame_run       (frame_run),
      .bist_active     (bist_active),
      .req_valid       (engine_valid[engine]),
      .req_write       (req_write),
      .req_field       (req_addr[1:0]),
      .req_tone        (req_addr[7:2]),
      .req_wdata       (req_wdata),
      .rsp_valid       (engine_rsp_valid[engine]),
      .rsp_rdata       (engine_rsp_rdata[engine*32 +: 32]),
      .term            (term[engine]),
      .bist_tp_rd_en   (bist_tp_rd_en),
      .bist_tp_rd_addr (bist_tp_rd_addr),
      .bist_tp_wr_en   (bist_tp_wr_en),
      .bist_tp_wr_addr (bist_tp_wr_addr),
      .bist_tp_wr_data (bist_tp_wr_data),
      .bist_sp_en      (bist_sp_en),
      .bist_sp_we      (bist_sp_we),
      .bist_sp_addr    (bist_sp_addr),
      .bist_sp_wdata   (bist_sp_wdata),
      .tp_rd_data      (tp_rd_data[engine*64 +: 64]),
      .sp_rd_data      (sp_rd_data[engine*21 +: 21])
    );
  end

  // frame edges, delayed to meet each slot's term
  logic [7:0] first_pipe;
  logic [7:0] last_pipe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[6:0], tone == 6'd0};
      last_pipe <= {last_pipe[6:0], tone == 6'd63};
    end
  end

  // engine sum, then the frame accumulator
  logic signed [31:0] term_sum;
  logic signed [31:0] engine_sum;
  logic signed [31:0] accumulator;
  logic               sum_first;
  logic               sum_last;
  logic               accumulator_last;

  always_comb begin
    term_sum = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      term_sum = term_sum + term[engine];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_sum <= '0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      accumulator <= '0;
      accumulator_last <= 1'b0;
    end else begin
      engine_sum <= term_sum;
      sum_first <= first_pipe[7];
      sum_last <= last_pipe[7];
      accumulator <= sum_first ? engine_sum : accumulator + engine_sum;
      accumulator_last <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_out <= '0;
      phase_strobe <= 1'b0;
    end else begin
      phase_strobe <= accumulator_last;
      if (accumulator_last) begin
        phase_out <= accumulator;
      end
    end
  end

  // stream lane
  pni_lane u_lane (
    .clk          (clk),
    .rst_n        (reset_n),
    .phase        (lane_phase),
    .sample       (lane_data),
    .sample_valid (lane_valid),
    .m11          (m11),
    .m12          (m12),
    .m21          (m21),
    .m22          (m22),
    .dc_i         (dc_i),
    .dc_q         (dc_q),
    .result       (lane_out_data),
    .result_valid (lane_out_valid)
  );

endmodule
