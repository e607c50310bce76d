module pni_tap #(
  parameter int STATUS_BITS = 64
) (
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   test_mode,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  output logic                   tdo_oe,
  input  logic                   core_rst_n,
  input  logic                   c_core_ready,
  output logic                   mbist_req,
  input  logic                   mbist_ack,
  input  logic [STATUS_BITS-1:0] mbist_status
);

  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_START  = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1504_9001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // resets
  logic tap_rst_n;
  logic core_rst_tck_n;
  logic request_rst_n;

  assign tap_rst_n = trst_n || test_mode;

  pni_reset_sync u_core_reset_sync (
    .clk       (tck),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_tck_n)
  );

  assign request_rst_n = tap_rst_n && core_rst_tck_n;

  // controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE:    state_next = tap_state_t'(tms ? SELECT_DR_SCAN : RUN_TEST_IDLE);
      SELECT_DR_SCAN:   state_next = tap_state_t'(tms ? SELECT_IR_SCAN : CAPTURE_DR);
      CAPTURE_DR:       state_next = tap_state_t'(tms ? EXIT1_DR : SHIFT_DR);
      SHIFT_DR:         state_next = tap_state_t'(tms ? EXIT1_DR : SHIFT_DR);
      EXIT1_DR:         state_next = tap_state_t'(tms ? UPDATE_DR : PAUSE_DR);
      PAUSE_DR:         state_next = tap_state_t'(tms ? EXIT2_DR : PAUSE_DR);
      EXIT2_DR:         state_next = tap_state_t'(tms ? UPDATE_DR : SHIFT_DR);
      UPDATE_DR:        state_next = tap_state_t'(tms ? SELECT_DR_SCAN : RUN_TEST_IDLE);
      SELECT_IR_SCAN:   state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR:       state_next = tap_state_t'(tms ? EXIT1_IR : SHIFT_IR);
      SHIFT_IR:         state_next = tap_state_t'(tms ? EXIT1_IR : SHIFT_IR);
      EXIT1_IR:         state_next = tap_state_t'(tms ? UPDATE_IR : PAUSE_IR);
      PAUSE_IR:         state_next = tap_state_t'(tms ? EXIT2_IR : PAUSE_IR);
      EXIT2_IR:         state_next = tap_state_t'(tms ? UPDATE_IR : SHIFT_IR);
      UPDATE_IR:        state_next = tap_state_t'(tms ? SELECT_DR_SCAN : RUN_TEST_IDLE);
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [3:0] instruction_next;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_comb begin
    if (state_next == TEST_LOGIC_RESET) begin
      instruction_next = IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
    end else begin
      instruction_next = instruction;
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IDCODE;
    end else begin
      instruction <= instruction_next;
    end
  end

  // clock-domain inputs
  logic                   core_ready;
  logic                   ack;
  logic [STATUS_BITS-1:0] status_sync;

  // the synchronizers take only the released core reset, because trst_n leaves reset asynchronously to tck
  pni_sync u_ready_sync (
    .clk   (tck),
    .rst_n (core_rst_tck_n),
    .d     (c_core_ready),
    .q     (core_ready)
  );

  pni_sync u_ack_sync (
    .clk   (tck),
    .rst_n (core_rst_tck_n),
    .d     (mbist_ack),
    .q     (ack)
  );

  pni_sync #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (core_rst_tck_n),
    .d     (mbist_status),
    .q     (status_sync)
  );

  // status crossing
  // A macro's done and fail change on one clk edge but pass separate
  // synchronizers, so either may arrive a tck edge before the other. Fail is
  // therefore taken only once done has been high for a whole tck cycle, and
  // held from then; from an accepted MBIST_START until its handshake ends the
  // status reads 0, since a slow tck may never see done fall.
  localparam int MACROS = STATUS_BITS / 2;

  logic [MACROS-1:0]      done_sync;
  logic [MACROS-1:0]      fail_sync;
  logic [MACROS-1:0]      done_last;
  logic [MACROS-1:0]      done_steady;
  logic [MACROS-1:0]      fail_taken;
  logic [MACROS-1:0]      fail_held;
  logic [MACROS-1:0]      held;
  logic                   start_pending;
  logic                   start_accepted;
  logic                   request;
  logic [STATUS_BITS-1:0] status;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_status
    assign done_sync[macro]      = status_sync[2*macro];
    assign fail_sync[macro]      = status_sync[2*macro+1];
    assign status[2*macro]       = done_steady[macro];
    assign status[2*macro+1]     = fail_taken[macro];
  end

  assign done_steady = done_sync & done_last & {MACROS{!start_pending}};
  assign fail_taken  = done_steady & ((held & fail_held) | (~held & fail_sync));

  always_ff @(posedge tck) begin
    if (!core_rst_tck_n) begin
      done_last     <= '0;
      held          <= '0;
      fail_held     <= '0;
      start_pending <= 1'b0;
    end else begin
      done_last     <= done_sync;
      held          <= done_steady;
      fail_held     <= fail_taken;
      start_pending <= start_accepted || (start_pending && (request || ack));
    end
  end

  // data registers
  logic                   select_idcode;
  logic                   select_status;
  logic                   select_bypass;
  logic                   bypass;
  logic [31:0]            idcode_shift;
  logic [STATUS_BITS-1:0] status_shift;

  assign select_idcode = instruction == IDCODE;
  assign select_status = instruction == MBIST_STATUS;
  assign select_bypass = !select_idcode && !select_status;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR && select_bypass) begin
      bypass <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
    end else if (state == SHIFT_DR && select_idcode) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_status) begin
      status_shift <= status;
    end else if (state == SHIFT_DR && select_status) begin
      status_shift <= {tdi, status_shift[STATUS_BITS-1:1]};
    end
  end

  // test data out, changed on the falling edge
  logic dr_out;
  logic tdo_next;
  logic tdo_oe_next;

  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_status) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = bypass;
    end
  end

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = dr_out;
    end else begin
      tdo_next = 1'b0;
    end
  end

  assign tdo_oe_next = (state == SHIFT_IR) || (state == SHIFT_DR);

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_oe <= 1'b0;
    end else begin
      tdo_oe <= tdo_oe_next;
    end
  end

  // mbist start request, a level held until the core acknowledges it
  logic request_next;

  assign start_accepted = (state == UPDATE_IR) && (ir_shift == MBIST_START) && core_ready && !request && !ack;

  always_comb begin
    if (start_accepted) begin
      request_next = 1'b1;
    end else if (request && ack) begin
      request_next = 1'b0;
    end else begin
      request_next = request;
    end
  end

  always_ff @(posedge tck or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= request_next;
    end
  end

  assign mbist_req = request;

endmodule
