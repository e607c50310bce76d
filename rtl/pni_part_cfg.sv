module pni_part_cfg #(
  parameter int ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      req_valid,
  input  logic                      req_write,
  input  logic [9:0]                req_addr,
  input  logic [31:0]               req_wdata,
  input  logic                      apply,
  output logic [ENGINES-1:0]        engine_valid,
  input  logic [ENGINES-1:0]        engine_rsp_valid,
  input  logic [ENGINES*32-1:0]     engine_rsp_rdata,
  output logic                      rsp_valid,
  output logic [31:0]               rsp_rdata,
  output logic                      rsp_error,
  output logic signed [15:0]        m11,
  output logic signed [15:0]        m12,
  output logic signed [15:0]        m21,
  output logic signed [15:0]        m22,
  output logic signed [15:0]        dc_i,
  output logic signed [15:0]        dc_q
);

  localparam logic [1:0] SPACE_LANE = 2'd3;

  // decode
  logic       to_lane;
  logic       lane_known;
  logic       engine_known;
  logic [2:0] lane_index;

  assign to_lane = req_addr[9:8] == SPACE_LANE;
  assign lane_known = req_addr[7:3] == 5'd0 && req_addr[2:0] <= 3'd5;
  assign engine_known = 32'(req_addr[9:8]) < ENGINES;
  assign lane_index = req_addr[2:0];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_valid
    assign engine_valid[engine] = req_valid && req_addr[9:8] == 2'(engine);
  end

  // lane registers, shadow copies
  logic [15:0] shadow [6];
  logic        lane_write;

  assign lane_write = req_valid && req_write && to_lane && lane_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow[0] <= 16'h4000;
      shadow[1] <= 16'h0000;
      shadow[2] <= 16'h0000;
      shadow[3] <= 16'h4000;
      shadow[4] <= 16'h0000;
      shadow[5] <= 16'h0000;
    end else if (lane_write) begin
      for (int index = 0; index < 6; index++) begin
        if (lane_index == 3'(index)) begin
          shadow[index] <= req_wdata[15:0];
        end
      end
    end
  end

  // read selection, over the six registers only
  logic [15:0] shadow_read;

  always_comb begin
    shadow_read = '0;
    for (int index = 0; index < 6; index++) begin
      if (lane_index == 3'(index)) begin
        shadow_read = shadow[index];
      end
    end
  end

  // active copies; the offset is added two stages after the matrix, so it changes two cycles later
  logic [1:0]  apply_delay;
  logic [15:0] dc_i_pending;
  logic [15:0] dc_q_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_delay <= '0;
    end else begin
      apply_delay <= {apply_delay[0], apply};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m11 <= 16'sh4000;
      m12 <= 16'sh0000;
      m21 <= 16'sh0000;
      m22 <= 16'sh4000;
      dc_i_pending <= 16'h0000;
      dc_q_pending <= 16'h0000;
    end else if (apply) begin
      m11 <= shadow[0];
      m12 <= shadow[1];
      m21 <= shadow[2];
      m22 <= shadow[3];
      dc_i_pending <= shadow[4];
      dc_q_pending <= shadow[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_i <= 16'sh0000;
      dc_q <= 16'sh0000;
    end else if (apply_delay[1]) begin
      dc_i <= dc_i_pending;
      dc_q <= dc_q_pending;
    end
  end

  // answers from the lane registers and the decoder
  logic        local_valid;
  logic [31:0] local_rdata;
  logic        local_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      local_rdata <= '0;
      local_error <= 1'b0;
    end else begin
      local_valid <= req_valid && (to_lane || !engine_known);
      local_rdata <= (to_lane && lane_known && !req_write) ? {16'd0, shadow_read} : 32'd0;
      local_error <= to_lane ? !lane_known : !engine_known;
    end
  end

  // response register beside the pins
  logic [31:0] engine_rdata;

  always_comb begin
    engine_rdata = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_rdata = engine_rdata | engine_rsp_rdata[engine*32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= local_valid || (|engine_rsp_valid);
      rsp_rdata <= local_valid ? local_rdata : engine_rdata;
      rsp_error <= local_valid && local_error;
    end
  end

endmodule
