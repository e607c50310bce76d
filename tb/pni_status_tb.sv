// The bench ends by stopping its clocks rather than by $finish, whose own
// line would follow BENCH PASS in Verilator.
`timescale 1ns / 1ps

module pni_status_tb;

  localparam int PARTS       = 8;
  localparam int ENGINES     = 1;
  localparam int MACROS      = 2 * PARTS * ENGINES;
  localparam int STATUS_BITS = 2 * MACROS;

  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] TAP_CAPTURE_DR  = 4'h6;

  // a capture this many tck periods (plus 2 ns) after the last end must read done = 1
  localparam int LIVE_TCKS = 5;
  localparam int HIST_LO   = -5;
  localparam int HIST_HI   = 10;
  localparam int MAX_SHOWN = 20;

  typedef enum int {FAST, MEDIUM, SLOW, LATE} kind_e;

  // clocks and pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic trst_c_rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_oe;
  logic c_core_ready = 1'b0;
  logic mbist_req;
  logic mbist_ack;
  logic bist_start;
  logic [PARTS-1:0] part_done = '0;
  logic [PARTS*2*ENGINES-1:0] part_fail = '0;
  logic [STATUS_BITS-1:0] mbist_status;

  bit over = 0;

  initial
    while (!over)
      #0.5 clk = ~clk;

  pni_mbist_ctl #(
    .PARTS   (PARTS),
    .ENGINES (ENGINES)
  ) u_ctl (
    .clk          (clk),
    .rst_n        (rst_n),
    .trst_c_rst_n (trst_c_rst_n),
    .mbist_req    (mbist_req),
    .mbist_ack    (mbist_ack),
    .bist_start   (bist_start),
    .part_done    (part_done),
    .part_fail    (part_fail),
    .mbist_status (mbist_status)
  );

  pni_tap #(
    .STATUS_BITS (STATUS_BITS)
  ) u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .test_mode    (1'b0),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_oe       (tdo_oe),
    .core_rst_n   (rst_n),
    .c_core_ready (c_core_ready),
    .mbist_req    (mbist_req),
    .mbist_ack    (mbist_ack),
    .mbist_status (mbist_status)
  );

  // ------------------------------------------------------------------
  // partition model (clk)

  int          plan_delay [PARTS];
  int          plan_len   [PARTS];
  logic [MACROS-1:0] plan_fail;

  int          pstate     [PARTS];
  int          pcnt       [PARTS];
  bit          running    [PARTS];
  bit          ended      [PARTS];
  realtime     clear_time [PARTS];
  realtime     load_time  [PARTS];
  realtime     planned_clear [PARTS];
  realtime     planned_load  [PARTS];
  logic [MACROS-1:0] ended_fail = '0;
  logic [MACROS-1:0] test_fail = '0;
  int          starts_taken = 0;
  int          starts_ignored = 0;
  int          bist_pulses = 0;
  int          model_errors = 0;

  always @(posedge clk) begin
    if (bist_start)
      bist_pulses++;
    for (int p = 0; p < PARTS; p++) begin
      case (pstate[p])
        0: begin
          if (bist_start) begin
            if (p == 0)
              starts_taken++;
            pcnt[p] = plan_delay[p] - 1;
            planned_clear[p] = $realtime + plan_delay[p];
            planned_load[p] = $realtime + plan_delay[p] + plan_len[p];
            pstate[p] = 1;
          end
        end
        1: begin
          if (bist_start && p == 0)
            starts_ignored++;
          if (pcnt[p] == 0) begin
            part_done[p] <= 1'b0;
            part_fail[2*ENGINES*p +: 2*ENGINES] <= '0;
            running[p] = 1;
            clear_time[p] = $realtime;
            test_fail[2*ENGINES*p +: 2*ENGINES] = plan_fail[2*ENGINES*p +: 2*ENGINES];
            pcnt[p] = plan_len[p] - 1;
            pstate[p] = 2;
          end else begin
            pcnt[p]--;
          end
        end
        default: begin
          if (bist_start && p == 0)
            starts_ignored++;
          if (pcnt[p] == 0) begin
            part_done[p] <= 1'b1;
            part_fail[2*ENGINES*p +: 2*ENGINES] <= test_fail[2*ENGINES*p +: 2*ENGINES];
            running[p] = 0;
            ended[p] = 1;
            load_time[p] = $realtime;
            ended_fail[2*ENGINES*p +: 2*ENGINES] = test_fail[2*ENGINES*p +: 2*ENGINES];
            if (load_time[p] != planned_load[p])
              model_errors++;
            pstate[p] = 0;
          end else begin
            pcnt[p]--;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // counts

  int      seed = 1;
  int      trials_wanted [4];
  int      trials_run    [4];
  kind_e   kind;
  int      trial = 0;
  int      errors = 0;
  int      captures = 0;
  int      incoherent_captures = 0;
  int      incoherent_reads = 0;
  int      incoherent_by_kind [4];
  int      captures_by_kind [4];
  int      stale_captures = 0;
  int      live_checks = 0;
  int      live_failures = 0;
  int      shown = 0;
  int      split_reads = 0;
  int      slow_never_low = 0;
  bit      done_seen_low;
  realtime worst_done_low = -1.0;
  real     worst_done_low_tcks = 0.0;
  realtime first_done_high = 1.0e9;
  realtime late_done_high = -1.0e9;
  int      hist_reads [HIST_HI-HIST_LO+1];
  int      hist_done  [HIST_HI-HIST_LO+1];
  int      late_reads [HIST_HI-HIST_LO+1];
  int      late_done  [HIST_HI-HIST_LO+1];

  function automatic string kind_name(kind_e k);
    case (k)
      FAST:    return "fast";
      MEDIUM:  return "medium";
      SLOW:    return "slow";
      default: return "late";
    endcase
  endfunction

  task automatic report_error(input string text);
    errors++;
    if (shown < MAX_SHOWN)
      $display("%s", text);
    shown++;
  endtask

  // ------------------------------------------------------------------
  // JTAG driver: the bench makes tck itself, so that its period and its
  // phase against clk can change between trials (tck stops low between them)

  int      tck_lo = 10;
  int      tck_hi = 10;
  int      tck_period = 20;
  realtime last_rise = 0.0;

  // state of the clk side seen at the capture edge
  bit          capture_next = 0;
  realtime     cap_time;
  bit          cap_ended   [PARTS];
  bit          cap_running [PARTS];
  realtime     cap_load    [PARTS];
  logic [MACROS-1:0] cap_fail;
  logic [STATUS_BITS-1:0] cap_sync;
  bit          cap_bad_state;

  task automatic tck_cycle(input bit mode, input bit data_in, output bit data_out);
    // after the watchdog the driver stops here, and with no event left the run ends
    if (over)
      wait (!over);
    tck = 1'b0;
    tms = mode;
    tdi = data_in;
    #(tck_lo);
    data_out = tdo;
    if (capture_next) begin
      capture_next = 0;
      cap_time = $realtime;
      cap_bad_state = (u_tap.state !== TAP_CAPTURE_DR) || (u_tap.instruction !== IR_MBIST_STATUS);
      for (int p = 0; p < PARTS; p++) begin
        cap_ended[p] = ended[p];
        cap_running[p] = running[p];
        cap_load[p] = load_time[p];
      end
      cap_fail = ended_fail;
      cap_sync = u_tap.status_sync;
    end
    if (u_tap.status_sync[0] === 1'b0)
      done_seen_low = 1;
    tck = 1'b1;
    last_rise = $realtime;
    #(tck_hi);
  endtask

  task automatic tck_move(input bit mode);
    bit unused;
    tck_cycle(mode, 1'b0, unused);
  endtask

  // stop tck low and start it again with a new period and phase: its edges
  // fall at whole ns plus phase_ps, never on a clk edge
  task automatic tck_restart(input int period, input int phase_ps);
    realtime now;
    tck = 1'b0;
    tck_period = period;
    tck_lo = period / 2;
    tck_hi = period - tck_lo;
    now = $realtime;
    #($ceil(now) + 1.0 + $itor(phase_ps) / 1000.0 - now);
  endtask

  task automatic tap_reset_to_idle();
    repeat (5)
      tck_move(1'b1);
    tck_move(1'b0);
  endtask

  // from Run-Test/Idle to Run-Test/Idle; the last edge leaves Update-IR
  task automatic tap_write_ir(input logic [3:0] code);
    logic [3:0] captured;
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < 4; i++)
      tck_cycle(i == 3, code[i], captured[i]);
    tck_move(1'b1);
    tck_move(1'b0);
    if (captured !== 4'b0001)
      report_error($sformatf("ERROR at %0.3f ns: Capture-IR shifted out 0b%04b, expected 0b0001", $realtime, captured));
  endtask

  // idle cycles in Run-Test/Idle, then a 32-bit MBIST_STATUS scan; the
  // Capture-DR edge is the (idle + 3)th rising edge from the last one
  task automatic tap_scan_status(input int idle, output logic [STATUS_BITS-1:0] value);
    value = '0;
    repeat (idle)
      tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b0);
    capture_next = 1;
    tck_move(1'b0);
    for (int i = 0; i < STATUS_BITS; i++)
      tck_cycle(i == STATUS_BITS - 1, 1'($urandom_range(1, 0)), value[i]);
    tck_move(1'b1);
    tck_move(1'b0);
    captures++;
    captures_by_kind[kind]++;
    if (cap_bad_state)
      report_error($sformatf("ERROR at %0.3f ns: the capture edge was not a Capture-DR of MBIST_STATUS", cap_time));
  endtask

  // ------------------------------------------------------------------
  // checks of one capture, against the clk side seen at its edge

  task automatic check_capture(input logic [STATUS_BITS-1:0] value, input bit stale_check, input string what);
    bit incoherent = 0;
    bit stale = 0;
    for (int m = 0; m < MACROS; m++) begin
      int  p = m / (2 * ENGINES);
      bit  d = value[2*m];
      bit  f = value[2*m+1];
      if (cap_sync[2*m] && cap_ended[p] && cap_sync[2*m+1] !== cap_fail[m])
        split_reads++;
      if (!d && f) begin
        incoherent = 1;
        incoherent_reads++;
        report_error($sformatf("INCOHERENT capture %0d at %0.3f ns (trial %0d, %s, tck %0d ns, %s): macro %0d done=0 fail=1, expected fail=0",
                        captures, cap_time, trial, kind_name(kind), tck_period, what, m));
      end else if (d && !cap_ended[p]) begin
        incoherent = 1;
        incoherent_reads++;
        report_error($sformatf("INCOHERENT capture %0d at %0.3f ns (trial %0d, %s, tck %0d ns, %s): macro %0d done=1 fail=%0d, but no test has ended",
                        captures, cap_time, trial, kind_name(kind), tck_period, what, m, f));
      end else if (d && f !== cap_fail[m]) begin
        incoherent = 1;
        incoherent_reads++;
        report_error($sformatf("INCOHERENT capture %0d at %0.3f ns (trial %0d, %s, tck %0d ns, %s): macro %0d done=1 fail=%0d, expected fail=%0d (the latest test's, ended at %0.3f ns)",
                        captures, cap_time, trial, kind_name(kind), tck_period, what, m, f, cap_fail[m], cap_load[p]));
      end
      if (stale_check && d && cap_running[p]) begin
        stale = 1;
        report_error($sformatf("STALE capture %0d at %0.3f ns (trial %0d, %s, tck %0d ns, %s): macro %0d done=1 while its test runs",
                        captures, cap_time, trial, kind_name(kind), tck_period, what, m));
      end
    end
    if (incoherent) begin
      incoherent_captures++;
      incoherent_by_kind[kind]++;
    end
    if (stale)
      stale_captures++;
  endtask

  function automatic bit live_due();
    for (int p = 0; p < PARTS; p++)
      if (!cap_ended[p] || cap_running[p] || cap_load[p] != planned_load[p] ||
          cap_time - cap_load[p] <= LIVE_TCKS * tck_period + 2.0)
        return 0;
    return 1;
  endfunction

  task automatic check_live(input logic [STATUS_BITS-1:0] value);
    logic [STATUS_BITS-1:0] want;
    for (int m = 0; m < MACROS; m++) begin
      want[2*m] = 1'b1;
      want[2*m+1] = cap_fail[m];
    end
    live_checks++;
    if (value !== want) begin
      live_failures++;
      report_error($sformatf("LIVENESS capture %0d at %0.3f ns (trial %0d, %s, tck %0d ns): read 0x%08h, expected 0x%08h",
                      captures, cap_time, trial, kind_name(kind), tck_period, value, want));
    end
  endtask

  // how the first capture of a trial lay against the end (or the clear) of each partition's test
  task automatic record_sweep(input logic [STATUS_BITS-1:0] value);
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < 2 * ENGINES; k++) begin
        int m = 2 * ENGINES * p + k;
        realtime off;
        int bin;
        if (kind == LATE) begin
          off = cap_time - planned_clear[p];
          bin = int'($floor(off / tck_period));
          if (bin >= HIST_LO && bin <= HIST_HI) begin
            late_reads[bin-HIST_LO]++;
            late_done[bin-HIST_LO] += int'(value[2*m]);
          end
          if (value[2*m] && off > late_done_high)
            late_done_high = off;
        end else if (kind == FAST) begin
          off = cap_time - planned_load[p];
          bin = int'($floor(off / tck_period));
          if (bin >= HIST_LO && bin <= HIST_HI) begin
            hist_reads[bin-HIST_LO]++;
            hist_done[bin-HIST_LO] += int'(value[2*m]);
          end
          if (off > 0.0 && !value[2*m] && off > worst_done_low) begin
            worst_done_low = off;
            worst_done_low_tcks = off / tck_period;
          end
          if (value[2*m] && off < first_done_high)
            first_done_high = off;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // one trial: plan a test, start it, sweep a capture, then scan until live

  function automatic logic [MACROS-1:0] fail_pattern();
    logic [MACROS-1:0] pattern;
    int density;
    density = 25 * $urandom_range(4, 0);
    for (int m = 0; m < MACROS; m++)
      pattern[m] = ($urandom_range(99, 0) < density);
    return pattern;
  endfunction

  task automatic run_trial(input kind_e k);
    int period;
    int phase_ps;
    int len;
    int target;
    int delay;
    int idle;
    int taken;
    realtime aim;
    realtime first_capture;
    logic [STATUS_BITS-1:0] value;

    kind = k;
    case (k)
      FAST, LATE: period = 20;
      MEDIUM:     period = $urandom_range(400, 21);
      default:    period = $urandom_range(1500, 1000);
    endcase
    do
      phase_ps = $urandom_range(999, 1);
    while (phase_ps == 500);

    // the plan of the test: one length, each partition's start 1 to 3 edges after bist_start
    if (k == LATE)
      len = $urandom_range(300, 100);
    else if ($urandom_range(3, 0) == 0)
      len = $urandom_range(329, 60);
    else
      len = $urandom_range(700, 330);
    target = (k == LATE) ? int'($urandom_range(8, 0)) - 4 : int'($urandom_range(11, 0)) - 4;
    // late: the clear 330 to 450 edges after bist_start, so that a capture
    // can be placed 4 tck before it or after it
    delay = (k == LATE) ? $urandom_range(450, 330) : 0;
    for (int p = 0; p < PARTS; p++) begin
      plan_len[p] = len;
      plan_delay[p] = (k == LATE) ? delay + $urandom_range(2, 0) : $urandom_range(3, 1);
    end
    plan_fail = fail_pattern();

    tck_restart(period, phase_ps);
    done_seen_low = 0;
    taken = starts_taken;
    tap_write_ir(IR_MBIST_START);
    tap_write_ir(IR_MBIST_STATUS);
    if (starts_taken != taken + 1) begin
      report_error($sformatf("ERROR at %0.3f ns (trial %0d): MBIST_START was not taken by the partitions", $realtime, trial));
      return;
    end

    // first capture: at the target tck offset from the end (late: from the clear)
    first_capture = last_rise + 3 * period;
    aim = (k == LATE) ? planned_clear[0] : planned_load[0];
    aim = aim + target * period + $urandom_range(period - 1, 0);
    idle = (aim > first_capture) ? int'($floor((aim - first_capture) / period)) : 0;
    tap_scan_status(idle, value);
    check_capture(value, k != LATE, "first after the start");
    record_sweep(value);
    if (live_due())
      check_live(value);

    // then until a capture is due to be live
    for (int scan = 0; !live_due(); scan++) begin
      if (scan == 8) begin
        report_error($sformatf("ERROR at %0.3f ns (trial %0d): no capture came %0d tck after the end", $realtime, trial, LIVE_TCKS));
        break;
      end
      tap_scan_status(0, value);
      check_capture(value, k != LATE, "after the end");
      if (live_due())
        check_live(value);
    end
    if (k == SLOW && !done_seen_low)
      slow_never_low++;
    trials_run[k]++;
  endtask

  // ------------------------------------------------------------------

  // simulated time: a fast or late trial takes about 3 us, a medium one up
  // to 45 us and a slow one up to 150 us
  realtime watchdog_ns = 0.0;
  bit      watchdog_armed = 0;

  initial begin
    wait (watchdog_armed);
    while (!over && $realtime < watchdog_ns)
      #(1000.0);
    if (!over) begin
      $display("WATCHDOG: the bench ran past %0.0f ns of simulated time (trial %0d)", watchdog_ns, trial);
      $display("BENCH FAIL");
      over = 1;
    end
  end

  initial begin
    kind_e order [$];
    logic [STATUS_BITS-1:0] value;
    int unsigned sync_changes;
    int unsigned sync_late;

    void'($value$plusargs("seed=%d", seed));
    trials_wanted[FAST] = 4000;
    trials_wanted[MEDIUM] = 300;
    trials_wanted[SLOW] = 40;
    trials_wanted[LATE] = 600;
    void'($value$plusargs("fast=%d", trials_wanted[FAST]));
    void'($value$plusargs("medium=%d", trials_wanted[MEDIUM]));
    void'($value$plusargs("slow=%d", trials_wanted[SLOW]));
    void'($value$plusargs("late=%d", trials_wanted[LATE]));
    void'($urandom(seed));
    watchdog_ns = 20.0e3 + 10.0e3 * (trials_wanted[FAST] + trials_wanted[LATE]) + 100.0e3 * trials_wanted[MEDIUM] +
                  300.0e3 * trials_wanted[SLOW];
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    watchdog_armed = 1;
    $display("pni_status_tb: seed %0d, trials fast %0d medium %0d slow %0d late %0d", seed,
             trials_wanted[FAST], trials_wanted[MEDIUM], trials_wanted[SLOW], trials_wanted[LATE]);

    for (int p = 0; p < PARTS; p++) begin
      pstate[p] = 0;
      running[p] = 0;
      ended[p] = 0;
      load_time[p] = 0.0;
      plan_delay[p] = 2;
      plan_len[p] = 100;
    end
    for (int i = 0; i <= HIST_HI - HIST_LO; i++) begin
      hist_reads[i] = 0;
      hist_done[i] = 0;
      late_reads[i] = 0;
      late_done[i] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      trials_run[k] = 0;
      incoherent_by_kind[k] = 0;
      captures_by_kind[k] = 0;
    end

    // reset: every reset low with tck running, trst_n released with tms
    // high, then the core reset, then the TAP to Run-Test/Idle
    kind = FAST;
    tck_restart(20, 250);
    repeat (4)
      tck_move(1'b1);
    trst_n = 1'b1;
    #(10.25);
    trst_c_rst_n = 1'b1;
    rst_n = 1'b1;
    #(20.0);
    c_core_ready = 1'b1;
    tck_restart(20, 250);
    tap_reset_to_idle();
    repeat (4)
      tck_move(1'b0);

    // a status scan before any test: all 0
    tap_write_ir(IR_MBIST_STATUS);
    tap_scan_status(0, value);
    check_capture(value, 1, "before any test");
    if (value !== '0)
      report_error($sformatf("ERROR: MBIST_STATUS after reset read 0x%08h, expected 0", value));

    // the trials in a random order
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < trials_wanted[k]; i++)
        order.push_back(kind_e'(k));
    order.shuffle();
    foreach (order[i]) begin
      trial = i;
      run_trial(order[i]);
    end

    sync_changes = u_tap.u_status_sync.changes;
    sync_late = u_tap.u_status_sync.late;

    $display("");
    $display("Capture-DR against the end of the test (fast trials, first capture of each; one read a macro):");
    $display("  tck periods after the end   reads   done=1");
    for (int i = 0; i <= HIST_HI - HIST_LO; i++)
      if (hist_reads[i] > 0)
        $display("  %3d to %3d               %6d   %6d", i + HIST_LO, i + HIST_LO + 1, hist_reads[i], hist_done[i]);
    $display("  latest done=0 after an end: %0.3f ns (%0.2f tck); earliest done=1: %0.3f ns after the end",
             worst_done_low, worst_done_low_tcks, first_done_high);
    $display("Capture-DR against the clear of a test started while the previous one's done and fail are set (late trials):");
    $display("  tck periods after the clear reads   done=1");
    for (int i = 0; i <= HIST_HI - HIST_LO; i++)
      if (late_reads[i] > 0)
        $display("  %3d to %3d               %6d   %6d", i + HIST_LO, i + HIST_LO + 1, late_reads[i], late_done[i]);
    $display("  latest done=1 after a clear: %0.3f ns", late_done_high);
    $display("status synchronizer: %0d bit changes, %0d taken one tck edge late", sync_changes, sync_late);
    $display("reads whose synchronized done was 1 with its fail not yet the latest test's: %0d", split_reads);
    $display("slow trials in which tck never saw done low: %0d of %0d", slow_never_low, trials_run[SLOW]);
    $display("bist_start pulses %0d, starts taken %0d, ignored %0d, partition model errors %0d",
             bist_pulses, starts_taken, starts_ignored, model_errors);
    if (model_errors != 0)
      report_error("ERROR: the partition model loaded off its planned edge");
    if (shown > MAX_SHOWN)
      $display("(%0d more error lines not shown)", shown - MAX_SHOWN);
    $display("trials: fast %0d, medium %0d, slow %0d, late %0d; simulated %0.1f us",
             trials_run[FAST], trials_run[MEDIUM], trials_run[SLOW], trials_run[LATE], $realtime / 1000.0);
    $display("captures (incoherent) by trial kind: fast %0d (%0d), medium %0d (%0d), slow %0d (%0d), late %0d (%0d)",
             captures_by_kind[FAST], incoherent_by_kind[FAST], captures_by_kind[MEDIUM], incoherent_by_kind[MEDIUM],
             captures_by_kind[SLOW], incoherent_by_kind[SLOW], captures_by_kind[LATE], incoherent_by_kind[LATE]);
    $display("captures %0d, incoherent captures %0d (macro reads %0d), stale captures %0d, liveness checks %0d, failed %0d, errors %0d",
             captures, incoherent_captures, incoherent_reads, stale_captures, live_checks, live_failures, errors);
    if (errors == 0 && captures > 0 && live_checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    over = 1;
  end

endmodule
