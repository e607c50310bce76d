module pni_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [5:0]         tone,          // tone addressed in this cycle
  input  logic               frame_run,     // the current frame runs
  input  logic               bist_active,
  input  logic               req_valid,
  input  logic               req_write,
  input  logic [1:0]         req_field,
  input  logic [5:0]         req_tone,
  input  logic [31:0]        req_wdata,
  output logic               rsp_valid,
  output logic [31:0]        rsp_rdata,
  output logic signed [31:0] term,
  input  logic               bist_tp_rd_en,
  input  logic [5:0]         bist_tp_rd_addr,
  input  logic               bist_tp_wr_en,
  input  logic [5:0]         bist_tp_wr_addr,
  input  logic [63:0]        bist_tp_wr_data,
  input  logic               bist_sp_en,
  input  logic               bist_sp_we,
  input  logic [5:0]         bist_sp_addr,
  input  logic [20:0]        bist_sp_wdata,
  output logic [63:0]        tp_rd_data,
  output logic [20:0]        sp_rd_data
);

  localparam logic [1:0] FIELD_PHASE = 2'd0;
  localparam logic [1:0] FIELD_FREQ = 2'd1;
  localparam logic [1:0] FIELD_AMP = 2'd2;
  localparam logic [1:0] FIELD_STAGED = 2'd3;

  // held table access
  logic        held_valid;
  logic        held_write;
  logic [1:0]  held_field;
  logic [5:0]  held_tone;
  logic [31:0] held_data;
  logic        take;

  // staging register for a phase that waits for its frequency
  logic        staged_valid;
  logic [5:0]  staged_tone;
  logic [31:0] staged_phase;
  logic        staged_hit;
  logic        staged_merge;

  // immediate answers from the staging register
  logic        staged_rsp_valid;
  logic [31:0] staged_rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_write <= 1'b0;
      held_field <= FIELD_PHASE;
      held_tone <= '0;
      held_data <= '0;
    end else if (req_valid && req_field != FIELD_STAGED) begin
      held_valid <= 1'b1;
      held_write <= req_write;
      held_field <= req_field;
      held_tone <= req_tone;
      held_data <= req_wdata;
    end else if (take) begin
      held_valid <= 1'b0;
    end
  end

  assign staged_hit = staged_valid && staged_tone == held_tone;
  assign staged_merge = take && held_write && held_field == FIELD_FREQ && staged_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_tone <= '0;
      staged_phase <= '0;
    end else if (req_valid && req_write && req_field == FIELD_STAGED) begin
      staged_valid <= 1'b1;
      staged_tone <= req_tone;
      staged_phase <= req_wdata;
    end else if (staged_merge) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_rsp_valid <= 1'b0;
      staged_rsp_data <= '0;
    end else begin
      staged_rsp_valid <= req_valid && req_field == FIELD_STAGED;
      staged_rsp_data <= (!req_write && staged_valid && staged_tone == req_tone) ? staged_phase : 32'd0;
    end
  end

  // slot decision: a running frame waits for the tone, a stopped one keeps clear of frame edges
  logic read_tone;
  logic direct_window;
  logic [5:0] access_tone;

  assign read_tone = frame_run && !bist_active;
  assign direct_window = tone >= 6'd4 && tone <= 6'd59;
  assign take = held_valid && !bist_active && (frame_run ? tone == held_tone : direct_window);
  assign access_tone = frame_run ? tone : held_tone;

  // memories
  logic        tp_rd_en;
  logic        tp_wr_en;
  logic [5:0]  tp_wr_addr;
  logic [63:0] tp_wr_data;
  logic        sp_en;
  logic        sp_we;

  assign tp_rd_en = read_tone || (take && held_field != FIELD_AMP);
  assign sp_en = read_tone || (take && held_field == FIELD_AMP);
  assign sp_we = take && held_write && held_field == FIELD_AMP;

  pni_sram_2p64x64 u_table_phase (
    .clk          (clk),
    .bist_active  (bist_active),
    .rd_en        (tp_rd_en),
    .rd_addr      (access_tone),
    .rd_data      (tp_rd_data),
    .wr_en        (tp_wr_en),
    .wr_addr      (tp_wr_addr),
    .wr_data      (tp_wr_data),
    .bist_rd_en   (bist_tp_rd_en),
    .bist_rd_addr (bist_tp_rd_addr),
    .bist_wr_en   (bist_tp_wr_en),
    .bist_wr_addr (bist_tp_wr_addr),
    .bist_wr_data (bist_tp_wr_data)
  );

  pni_sram_1p64x21 u_table_amp (
    .clk         (clk),
    .bist_active (bist_active),
    .en          (sp_en),
    .we          (sp_we),
    .addr        (access_tone),
    .wdata       (held_data[20:0]),
    .rdata       (sp_rd_data),
    .bist_en     (bist_sp_en),
    .bist_we     (bist_sp_we),
    .bist_addr   (bist_sp_addr),
    .bist_wdata  (bist_sp_wdata)
  );

  // slot stage
  logic        s1_tone;
  logic        s1_take;
  logic        s1_write;
  logic [1:0]  s1_field;
  logic [5:0]  s1_addr;
  logic [31:0] s1_data;
  logic        s1_merge;
  logic [31:0] s1_staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_tone <= 1'b0;
      s1_take <= 1'b0;
    end else begin
      s1_tone <= read_tone;
      s1_take <= take;
    end
  end

  always_ff @(posedge clk) begin
    s1_write <= held_write;
    s1_field <= held_field;
    s1_addr <= access_tone;
    s1_data <= held_data;
    s1_merge <= staged_merge;
    s1_staged <= staged_phase;
  end

  // read data
  logic        s2_tone;
  logic        s2_take;
  logic        s2_write;
  logic [1:0]  s2_field;
  logic [5:0]  s2_addr;
  logic [31:0] s2_data;
  logic        s2_merge;
  logic [31:0] s2_staged;
  logic [31:0] s2_phase;
  logic [31:0] s2_freq;
  logic [20:0] s2_amp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_tone <= 1'b0;
      s2_take <= 1'b0;
    end else begin
      s2_tone <= s1_tone;
      s2_take <= s1_take;
    end
  end

  always_ff @(posedge clk) begin
    s2_write <= s1_write;
    s2_field <= s1_field;
    s2_addr <= s1_addr;
    s2_data <= s1_data;
    s2_merge <= s1_merge;
    s2_staged <= s1_staged;
    s2_phase <= tp_rd_data[31:0];
    s2_freq <= tp_rd_data[63:32];
    s2_amp <= (s1_take && s1_write && s1_field == FIELD_AMP) ? s1_data[20:0] : sp_rd_data;
  end

  // phase advance and response
  logic        s3_tone;
  logic        s3_take;
  logic        s3_write;
  logic [1:0]  s3_field;
  logic [5:0]  s3_addr;
  logic [31:0] s3_data;
  logic        s3_merge;
  logic [31:0] s3_staged;
  logic [31:0] s3_phase;
  logic [31:0] s3_freq;
  logic [31:0] s3_advanced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_tone <= 1'b0;
      s3_take <= 1'b0;
    end else begin
      s3_tone <= s2_tone;
      s3_take <= s2_take;
    end
  end

  always_ff @(posedge clk) begin
    s3_write <= s2_write;
    s3_field <= s2_field;
    s3_addr <= s2_addr;
    s3_data <= s2_data;
    s3_merge <= s2_merge;
    s3_staged <= s2_staged;
    s3_phase <= s2_phase;
    s3_freq <= s2_freq;
    s3_advanced <= s2_phase + s2_freq;
  end

  // the table answer is valid in the cycle of s3_take
  logic [31:0] table_rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_rsp_data <= '0;
    end else begin
      if (s2_write) begin
        table_rsp_data <= 32'd0;
      end else if (s2_field == FIELD_PHASE) begin
        table_rsp_data <= s2_phase;
      end else if (s2_field == FIELD_FREQ) begin
        table_rsp_data <= s2_freq;
      end else begin
        table_rsp_data <= {11'd0, s2_amp};
      end
    end
  end

  assign rsp_valid = s3_take || staged_rsp_valid;
  assign rsp_rdata = s3_take ? table_rsp_data : (staged_rsp_valid ? staged_rsp_data : 32'd0);

  // write-back: the written field replaces its half, the other half keeps its own value
  logic        write_phase;
  logic        write_freq;
  logic [31:0] kept_phase;
  logic [31:0] next_phase;
  logic [31:0] next_freq;

  assign write_phase = s3_take && s3_write && s3_field == FIELD_PHASE;
  assign write_freq = s3_take && s3_write && s3_field == FIELD_FREQ;
  assign kept_phase = s3_tone ? s3_advanced : s3_phase;
  assign next_phase = write_phase ? s3_data : (s3_merge ? s3_staged : kept_phase);
  assign next_freq = write_freq ? s3_data : s3_freq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tp_wr_en <= 1'b0;
    end else begin
      tp_wr_en <= s3_tone || write_phase || write_freq;
    end
  end

  always_ff @(posedge clk) begin
    tp_wr_addr <= s3_addr;
    tp_wr_data <= {next_freq, next_phase};
  end

  // sine of the phase read at the slot
  logic signed [15:0] sine;

  pni_sine u_sine (
    .clk   (clk),
    .phase (s2_phase[31:16]),
    .value (sine)
  );

  // amplitude beside the sine
  logic [20:0] amp_3;
  logic [20:0] amp_4;
  logic [20:0] amp_5;
  logic        tone_4;
  logic        tone_5;

  always_ff @(posedge clk) begin
    amp_3 <= s2_amp;
    amp_4 <= amp_3;
    amp_5 <= amp_4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_4 <= 1'b0;
      tone_5 <= 1'b0;
    end else begin
      tone_4 <= s3_tone;
      tone_5 <= tone_4;
    end
  end

  // amplitude multiply
  logic signed [31:0] product;

  pni_mul_pipe #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b0)) u_mul_amp (
    .clk     (clk),
    .a       (sine),
    .b       (amp_5[15:0]),
    .product (product)
  );

  logic [4:0] control_6;
  logic [4:0] control_7;
  logic       tone_6;
  logic       tone_7;

  always_ff @(posedge clk) begin
    control_6 <= amp_5[20:16];
    control_7 <= control_6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_6 <= 1'b0;
      tone_7 <= 1'b0;
    end else begin
      tone_6 <= tone_5;
      tone_7 <= tone_6;
    end
  end

  // shift and enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term <= '0;
    end else begin
      term <= (tone_7 && control_7[4]) ? (product >>> control_7[3:0]) : 32'sd0;
    end
  end

endmodule
