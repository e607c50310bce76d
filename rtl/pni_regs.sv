module pni_regs #(
  parameter int PARTS = 8,
  parameter int ENGINES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic                 req_write,
  input  logic [15:0]          req_addr,
  input  logic [31:0]          req_wdata,
  output logic                 rsp_valid,
  output logic [31:0]          rsp_rdata,
  output logic [1:0]           rsp_resp,
  output logic                 run_shadow,
  output logic [31:0]          nco_shadow,
  output logic                 apply_pending,
  output logic [15:0]          apply_target,
  input  logic                 apply_hit,
  input  logic                 run_active,
  input  logic [15:0]          frame,
  output logic [PARTS-1:0]     cfg_valid,
  output logic                 cfg_write,
  output logic [9:0]           cfg_addr,
  output logic [31:0]          cfg_wdata,
  input  logic [PARTS-1:0]     cfg_rsp_valid,
  input  logic [PARTS/2*32-1:0] cfg_rsp_rdata,   // one word a column, zero unless a partition answered
  input  logic [PARTS-1:0]     cfg_rsp_error
);

  localparam logic [31:0] ID_VALUE = 32'h504e4901;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(PARTS), 6'd0, 2'(ENGINES)};
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // address decode
  logic       to_top;
  logic       to_broadcast;
  logic       to_partition;
  logic       aligned;
  logic [2:0] partition;
  logic [9:0] word;

  assign aligned = req_addr[1:0] == 2'd0;
  assign to_top = aligned && req_addr[15:12] == 4'h0;
  assign to_broadcast = aligned && req_addr[15:12] == 4'h4;
  assign to_partition = aligned && req_addr[15];
  assign partition = req_addr[14:12];
  assign word = req_addr[11:2];

  // states
  typedef enum logic [1:0] {
    IDLE,
    ANSWER,
    WAIT_PARTS
  } state_t;

  state_t state;
  logic   take;

  assign req_ready = state == IDLE;
  assign take = req_valid && req_ready;

  // top registers
  logic        top_known;
  logic [31:0] top_rdata;

  always_comb begin
    top_known = 1'b1;
    top_rdata = 32'd0;
    case (req_addr[11:0])
      12'h000: top_rdata = ID_VALUE;
      12'h004: top_rdata = CONFIG_VALUE;
      12'h008: top_rdata = {31'd0, run_shadow};
      12'h00c: top_rdata = nco_shadow;
      12'h010: top_rdata = {apply_pending, 15'd0, apply_target};
      12'h014: top_rdata = {16'd0, frame};
      12'h018: top_rdata = {31'd0, run_active};
      default: top_known = 1'b0;
    endcase
  end

  // the read word is registered beside its sources in the middle channel,
  // so that the address decode in the south strip and the answer back to it
  // cross the partition row in a cycle each
  logic [31:0] top_read_word;

  always_ff @(posedge clk) begin
    if (take) begin
      top_read_word <= (to_top && top_known && !req_write) ? top_rdata : 32'd0;
    end
  end

  logic top_write;

  assign top_write = take && req_write && to_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_shadow <= 1'b0;
      nco_shadow <= '0;
      apply_target <= '0;
    end else if (top_write) begin
      if (req_addr[11:0] == 12'h008) begin
        run_shadow <= req_wdata[0];
      end
      if (req_addr[11:0] == 12'h00c) begin
        nco_shadow <= req_wdata;
      end
      if (req_addr[11:0] == 12'h010) begin
        apply_target <= req_wdata[15:0];
      end
    end
  end

  // a new target wins over the update that ends the old one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else if (top_write && req_addr[11:0] == 12'h010) begin
      apply_pending <= 1'b1;
    end else if (apply_hit) begin
      apply_pending <= 1'b0;
    end
  end

  // requests to the partitions; a read waits on one partition only, so its
  // data arrives in the cycle that completes the request
  logic [PARTS-1:0] waiting;
  logic             part_error;
  logic [31:0]      gathered_rdata;

  always_comb begin
    gathered_rdata = '0;
    for (int column = 0; column < PARTS / 2; column++) begin
      gathered_rdata = gathered_rdata | cfg_rsp_rdata[column*32 +: 32];
    end
  end

  // answers registered once more on their way from the middle channel, so
  // that the wire across the south partition row and the completion logic
  // take a cycle each
  logic [PARTS-1:0] answer_valid;
  logic [PARTS-1:0] answer_error;
  logic [31:0]      answer_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
      answer_error <= '0;
    end else begin
      answer_valid <= cfg_rsp_valid;
      answer_error <= cfg_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    answer_rdata <= gathered_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_valid <= '0;
      waiting <= '0;
      part_error <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
      rsp_resp <= RESP_OKAY;
    end else begin
      cfg_valid <= '0;
      rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (take && (to_broadcast || to_partition)) begin
            state <= WAIT_PARTS;
            part_error <= 1'b0;
            if (to_broadcast && req_write) begin
              cfg_valid <= '1;
              waiting <= '1;
            end else if (to_broadcast) begin
              cfg_valid <= PARTS'(1);
              waiting <= PARTS'(1);
            end else begin
              cfg_valid <= PARTS'(1) << partition;
              waiting <= PARTS'(1) << partition;
            end
          end else if (take) begin
            state <= ANSWER;
            rsp_resp <= (to_top && top_known) ? RESP_OKAY : RESP_DECERR;
          end
        end
        ANSWER: begin
          state <= IDLE;
          rsp_valid <= 1'b1;
          rsp_rdata <= top_read_word;
        end
        WAIT_PARTS: begin
          waiting <= waiting & ~answer_valid;
          part_error <= part_error | (|(answer_valid & answer_error));
          if ((waiting & ~answer_valid) == '0) begin
            state <= IDLE;
            rsp_valid <= 1'b1;
            rsp_rdata <= answer_rdata;
            rsp_resp <= (part_error || (|(answer_valid & answer_error))) ? RESP_DECERR : RESP_OKAY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_write <= req_write;
      cfg_addr <= word;
      cfg_wdata <= req_wdata;
    end
  end

endmodule
