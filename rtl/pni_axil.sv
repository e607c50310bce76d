module pni_axil (
  input  logic        aclk,
  input  logic        a_rst_n,
  input  logic        c_core_ready,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        clk,
  input  logic        c_rst_n,
  input  logic        c_arst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic [1:0]  rsp_resp
);

  typedef enum logic [1:0] {
    A_IDLE,
    A_CORE,
    A_RESP,
    A_DRAIN
  } access_state_t;

  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  logic        a_core_ready;
  logic        a_cross_rst_n;
  logic        a_ack;
  logic        a_req;
  logic        a_req_write;
  logic [15:0] a_req_addr;
  logic [31:0] a_req_wdata;

  logic        c_cross_rst_n;
  logic        c_req;
  logic        c_wait;
  logic        c_ack;
  logic        c_issue;
  logic        c_capture;
  logic [31:0] c_rsp_rdata;
  logic [1:0]  c_rsp_resp;

  // core ready into aclk
  // This synchronizer is kept out of aresetn, so the level is already valid
  // at the first aclk edge after aresetn is released.
  pni_sync u_core_ready_sync (
    .clk   (aclk),
    .rst_n (1'b1),
    .d     (c_core_ready),
    .q     (a_core_ready)
  );

  assign a_cross_rst_n = a_rst_n & a_core_ready;

  pni_sync u_ack_sync (
    .clk   (aclk),
    .rst_n (a_cross_rst_n),
    .d     (c_ack),
    .q     (a_ack)
  );

  // axi channel state
  access_state_t a_state;
  access_state_t a_state_next;
  logic        a_aw_held;
  logic        a_w_held;
  logic        a_ar_held;
  logic [15:0] a_aw_addr;
  logic [31:0] a_w_data;
  logic [3:0]  a_w_strb;
  logic [15:0] a_ar_addr;
  logic        a_awready;
  logic        a_wready;
  logic        a_arready;
  logic        a_bvalid;
  logic [1:0]  a_bresp;
  logic        a_rvalid;
  logic [1:0]  a_rresp;
  logic [31:0] a_rdata;

  // readies and valids come from registers, which aresetn clears at the
  // next aclk edge; a path from the reset port to the outputs would have no
  // time left in capture mode, where the reset synchronizer is bypassed
  assign s_axil_awready = a_awready & a_core_ready;
  assign s_axil_wready  = a_wready & a_core_ready;
  assign s_axil_arready = a_arready & a_core_ready;
  assign s_axil_bvalid  = a_bvalid;
  assign s_axil_bresp   = a_bresp;
  assign s_axil_rvalid  = a_rvalid;
  assign s_axil_rresp   = a_rresp;
  assign s_axil_rdata   = a_rdata;

  // handshakes and held requests
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [15:0] read_addr;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take  = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  assign aw_have = a_aw_held | aw_take;
  assign w_have  = a_w_held | w_take;
  assign ar_have = a_ar_held | ar_take;

  assign write_addr = a_aw_held ? a_aw_addr : s_axil_awaddr;
  assign write_data = a_w_held ? a_w_data : s_axil_wdata;
  assign write_strb = a_w_held ? a_w_strb : s_axil_wstrb;
  assign read_addr  = a_ar_held ? a_ar_addr : s_axil_araddr;

  // access start and local checks
  logic start;
  logic start_write;
  logic start_read;
  logic write_decerr;
  logic write_slverr;
  logic read_decerr;
  logic start_core;
  logic start_local;

  assign start       = (a_state == A_IDLE) & a_core_ready;
  assign start_write = start & aw_have & w_have;
  assign start_read  = start & ar_have & !start_write;

  assign write_decerr = write_addr[1:0] != 2'b00;
  assign write_slverr = write_strb != 4'hF;
  assign read_decerr  = read_addr[1:0] != 2'b00;

  assign start_core  = (start_write & !write_decerr & !write_slverr) | (start_read & !read_decerr);
  assign start_local = (start_write & (write_decerr | write_slverr)) | (start_read & read_decerr);

  // access end
  logic core_abort;
  logic core_done;
  logic resp_taken;

  assign core_abort = (a_state == A_CORE) & !a_core_ready;
  assign core_done  = (a_state == A_CORE) & a_core_ready & a_ack;
  assign resp_taken = (s_axil_bvalid & s_axil_bready) | (s_axil_rvalid & s_axil_rready);

  // The drain state waits for the acknowledge to return low, which closes
  // the four-phase handshake before the next access can raise a_req.
  always_comb begin
    a_state_next = a_state;
    case (a_state)
      A_IDLE: begin
        if (start_core) begin
          a_state_next = A_CORE;
        end else if (start_local) begin
          a_state_next = A_RESP;
        end
      end
      A_CORE: begin
        if (core_abort | core_done) begin
          a_state_next = A_RESP;
        end
      end
      A_RESP: begin
        if (resp_taken & a_ack) begin
          a_state_next = A_DRAIN;
        end else if (resp_taken) begin
          a_state_next = A_IDLE;
        end
      end
      default: begin
        if (!a_ack) begin
          a_state_next = A_IDLE;
        end
      end
    endcase
  end

  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  assign aw_held_next = aw_have & !start_write;
  assign w_held_next  = w_have & !start_write;
  assign ar_held_next = ar_have & !start_read;

  // control registers
  always_ff @(posedge aclk) begin
    if (!a_rst_n) begin
      a_state   <= A_IDLE;
      a_aw_held <= 1'b0;
      a_w_held  <= 1'b0;
      a_ar_held <= 1'b0;
      a_awready <= 1'b0;
      a_wready  <= 1'b0;
      a_arready <= 1'b0;
    end else begin
      a_state   <= a_state_next;
      a_aw_held <= aw_held_next;
      a_w_held  <= w_held_next;
      a_ar_held <= ar_held_next;
      a_awready <= (a_state_next == A_IDLE) & !aw_held_next & !ar_held_next;
      a_wready  <= (a_state_next == A_IDLE) & !w_held_next & !ar_held_next;
      a_arready <= (a_state_next == A_IDLE) & !ar_held_next;
    end
  end

  // held channel contents
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      a_aw_addr <= s_axil_awaddr;
    end
    if (w_take) begin
      a_w_data <= s_axil_wdata;
      a_w_strb <= s_axil_wstrb;
    end
    if (ar_take) begin
      a_ar_addr <= s_axil_araddr;
    end
  end

  // responses
  always_ff @(posedge aclk) begin
    if (!a_rst_n) begin
      a_bvalid <= 1'b0;
      a_bresp  <= 2'd0;
      a_rvalid <= 1'b0;
      a_rresp  <= 2'd0;
      a_rdata  <= 32'd0;
    end else begin
      if (start_local & start_write) begin
        a_bvalid <= 1'b1;
        a_bresp  <= write_decerr ? RESP_DECERR : RESP_SLVERR;
      end
      if (start_local & start_read) begin
        a_rvalid <= 1'b1;
        a_rresp  <= RESP_DECERR;
        a_rdata  <= 32'd0;
      end
      if (core_abort & a_req_write) begin
        a_bvalid <= 1'b1;
        a_bresp  <= RESP_SLVERR;
      end
      if (core_abort & !a_req_write) begin
        a_rvalid <= 1'b1;
        a_rresp  <= RESP_SLVERR;
        a_rdata  <= 32'd0;
      end
      if (core_done & a_req_write) begin
        a_bvalid <= 1'b1;
        a_bresp  <= c_rsp_resp;
      end
      if (core_done & !a_req_write) begin
        a_rvalid <= 1'b1;
        a_rresp  <= c_rsp_resp;
        a_rdata  <= c_rsp_rdata;
      end
      if (resp_taken) begin
        a_bvalid <= 1'b0;
        a_rvalid <= 1'b0;
      end
    end
  end

  // request level and its payload
  always_ff @(posedge aclk) begin
    if (!a_cross_rst_n) begin
      a_req <= 1'b0;
    end else if (start_core) begin
      a_req <= 1'b1;
    end else if (core_done) begin
      a_req <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (start_core) begin
      a_req_write <= start_write;
      a_req_addr  <= start_write ? write_addr : read_addr;
      a_req_wdata <= write_data;
    end
  end

  // request into clk
  assign c_cross_rst_n = c_rst_n & c_arst_n;

  pni_sync u_req_sync (
    .clk   (clk),
    .rst_n (c_cross_rst_n),
    .d     (a_req),
    .q     (c_req)
  );

  // core request and response
  // A response is taken only in c_wait, so a late answer to a request that
  // a crossing reset has abandoned is dropped.
  assign c_issue   = c_req & !req_valid & !c_wait & !c_ack;
  assign c_capture = c_wait & rsp_valid;

  always_ff @(posedge clk) begin
    if (!c_cross_rst_n) begin
      req_valid <= 1'b0;
      c_wait    <= 1'b0;
      c_ack     <= 1'b0;
    end else begin
      if (c_issue) begin
        req_valid <= 1'b1;
      end
      if (req_valid & req_ready) begin
        req_valid <= 1'b0;
        c_wait    <= 1'b1;
      end
      if (c_capture) begin
        c_wait <= 1'b0;
        c_ack  <= 1'b1;
      end
      if (c_ack & !c_req) begin
        c_ack <= 1'b0;
      end
    end
  end

  // The core block decodes req_addr without looking at req_valid, so the
  // payload is reset to keep it out of X after reset.
  always_ff @(posedge clk) begin
    if (!c_cross_rst_n) begin
      req_write <= 1'b0;
      req_addr  <= 16'd0;
      req_wdata <= 32'd0;
    end else if (c_issue) begin
      req_write <= a_req_write;
      req_addr  <= a_req_addr;
      req_wdata <= a_req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (c_capture) begin
      c_rsp_rdata <= rsp_rdata;
      c_rsp_resp  <= rsp_resp;
    end
  end

endmodule
