`timescale 1ns / 1fs

package pni_model;

  localparam int PARTITIONS = 8;
  localparam int ENGINES = 1;
  localparam int TONES = 64;
  localparam int LANES = 8;
  localparam int FRAME_BEATS = 64;

  localparam logic [31:0] ID_VALUE = 32'h504E_4901;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(PARTITIONS), 6'd0, 2'(ENGINES)};
  localparam logic [31:0] IDCODE_VALUE = 32'h1504_9001;

  // MBIST_STATUS holds a done and a fail bit for each of two macros per engine
  localparam int MACROS = 2 * ENGINES * PARTITIONS;
  localparam int STATUS_BITS = 2 * MACROS;
  localparam logic [63:0] MBIST_PASS = 64'h5555_5555_5555_5555 & ((64'd1 << STATUS_BITS) - 64'd1);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // stream and engine timing, in clk edges after E
  localparam int FIRST_BEAT = 5;
  localparam int FIRST_SLOT = 7;
  localparam int LATENCY = 12;

  // a table access reaches its engine in this window of clk edges
  localparam int ARRIVE_MIN = 5;
  localparam int ARRIVE_MAX = 12;

  // MBIST in clk edges from the tck edge that leaves Update-IR
  localparam int MBIST_START_MIN = 5;
  localparam int MBIST_START_MAX = 7;
  localparam int MBIST_CYCLES = 643;
  localparam int MBIST_END_MIN = MBIST_START_MIN + MBIST_CYCLES;
  localparam int MBIST_END_MAX = MBIST_START_MAX + MBIST_CYCLES;
  // the status changes three clk edges after the test ends and is read
  // three tck cycles after that change
  localparam int TAP_SYNC_MAX = 64;

  // timed register reads accept any value seen this many edges around the read
  localparam int TIMED_MARGIN = 4;

  typedef enum int {
    FIELD_NONE,
    FIELD_ID,
    FIELD_CONFIG,
    FIELD_CONTROL,
    FIELD_NCO,
    FIELD_APPLY,
    FIELD_FRAME,
    FIELD_STATUS,
    FIELD_PHASE,
    FIELD_FREQ,
    FIELD_AMP,
    FIELD_STAGED,
    FIELD_LANE
  } field_e;

  typedef enum int {
    MODE_REGISTER,
    MODE_IMMEDIATE,
    MODE_SLOT,
    MODE_MBIST,
    MODE_UNCERTAIN
  } mode_e;

  typedef struct packed {
    logic [15:0] m11;
    logic [15:0] m12;
    logic [15:0] m21;
    logic [15:0] m22;
    logic [15:0] dci;
    logic [15:0] dcq;
  } lane_regs_t;

  localparam lane_regs_t LANE_RESET = '{m11: 16'h4000, m12: 16'h0000, m21: 16'h0000,
                                        m22: 16'h4000, dci: 16'h0000, dcq: 16'h0000};

  // sine table built from its definition
  int sine_table [65];
  int sine_delta [65];
  bit sine_built = 0;

  function automatic int round_half_away(real x);
    if (x < 0.0)
      return -$rtoi($floor(-x + 0.5));
    return $rtoi($floor(x + 0.5));
  endfunction

  function automatic void build_sine_table();
    real pi;
    pi = 3.14159265358979323846;
    for (int i = 0; i <= 64; i++)
      sine_table[i] = round_half_away(32767.0 * $sin(pi * real'(i) / 128.0));
    for (int i = 0; i < 64; i++)
      sine_delta[i] = sine_table[i + 1] - sine_table[i];
    sine_delta[64] = 0;
    sine_built = 1;
  endfunction

  function automatic int sine(logic [15:0] p);
    int r;
    int u;
    int i;
    int f;
    int mag;
    r = int'(p[13:0]);
    u = p[14] ? 16384 - r : r;
    i = u >> 8;
    f = u % 256;
    mag = sine_table[i] + ((sine_delta[i] * f) >>> 8);
    return p[15] ? -mag : mag;
  endfunction

  function automatic int cosine(logic [15:0] p);
    return sine(p + 16'h4000);
  endfunction

  function automatic logic [31:0] tone_term(logic [31:0] phi, logic [20:0] amp);
    longint product;
    if (!amp[20])
      return 32'd0;
    product = longint'(sine(phi[31:16])) * longint'({48'd0, amp[15:0]});
    product = product >>> amp[19:16];
    return product[31:0];
  endfunction

  function automatic logic [15:0] lane_phase(logic [31:0] phi_older, logic [31:0] phi_newer,
                                             int sample, logic [31:0] nco_phase, int lane,
                                             logic [31:0] nco_freq);
    logic [31:0] delta;
    longint slope;
    logic [31:0] theta;
    logic [31:0] psi;
    delta = phi_newer - phi_older;
    slope = longint'($signed(delta)) * longint'(sample);
    slope = slope >>> 9;
    theta = phi_older + slope[31:0];
    psi = theta + nco_phase + 32'(lane) * nco_freq;
    return psi[31:16];
  endfunction

  function automatic longint saturate16(longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  function automatic logic [31:0] rotate_sample(logic [31:0] sample, logic [15:0] phase,
                                                lane_regs_t regs);
    longint i_in;
    longint q_in;
    longint c;
    longint s;
    longint i_rot;
    longint q_rot;
    longint i_out;
    longint q_out;
    i_in = longint'($signed(sample[15:0]));
    q_in = longint'($signed(sample[31:16]));
    c = longint'(cosine(phase));
    s = longint'(sine(phase));
    i_rot = (i_in * c - q_in * s + 16384) >>> 15;
    q_rot = (i_in * s + q_in * c + 16384) >>> 15;
    i_out = ((longint'($signed(regs.m11)) * i_rot + longint'($signed(regs.m12)) * q_rot + 8192) >>> 14)
            + longint'($signed(regs.dci));
    q_out = ((longint'($signed(regs.m21)) * i_rot + longint'($signed(regs.m22)) * q_rot + 8192) >>> 14)
            + longint'($signed(regs.dcq));
    i_out = saturate16(i_out);
    q_out = saturate16(q_out);
    return {q_out[15:0], i_out[15:0]};
  endfunction

  function automatic logic [15:0] lane_field(lane_regs_t regs, int index);
    case (index)
      0: return regs.m11;
      1: return regs.m12;
      2: return regs.m21;
      3: return regs.m22;
      4: return regs.dci;
      default: return regs.dcq;
    endcase
  endfunction

  function automatic lane_regs_t lane_set(lane_regs_t regs, int index, logic [15:0] value);
    lane_regs_t result;
    result = regs;
    case (index)
      0: result.m11 = value;
      1: result.m12 = value;
      2: result.m21 = value;
      3: result.m22 = value;
      4: result.dci = value;
      default: result.dcq = value;
    endcase
    return result;
  endfunction

  class access_rec;
    bit is_write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    field_e field;
    int partition;
    int engine;
    int tone;
    int lane_index;
    mode_e mode;
    longint hs_edge;
    longint slot_edge;
    bit ambiguous;
    bit done;
    bit aborted;
    bit resp_any;
    logic [1:0] exp_resp;
    bit value_any;
    logic [31:0] exp_value [$];
    longint not_before;
    string note;

    function new();
      is_write = 0;
      addr = '0;
      data = '0;
      strb = '0;
      field = FIELD_NONE;
      partition = 0;
      engine = 0;
      tone = 0;
      lane_index = 0;
      mode = MODE_REGISTER;
      hs_edge = 0;
      slot_edge = 0;
      ambiguous = 0;
      done = 0;
      aborted = 0;
      resp_any = 0;
      exp_resp = RESP_OKAY;
      value_any = 0;
      not_before = 0;
      note = "";
    endfunction
  endclass

  class pni_ref;

    // tone tables and staging
    logic [31:0] phase [PARTITIONS][ENGINES][TONES];
    logic [31:0] freq [PARTITIONS][ENGINES][TONES];
    logic [20:0] amp [PARTITIONS][ENGINES][TONES];
    bit phase_unknown [PARTITIONS][ENGINES][TONES];
    bit freq_unknown [PARTITIONS][ENGINES][TONES];
    bit amp_unknown [PARTITIONS][ENGINES][TONES];
    bit staged_valid [PARTITIONS][ENGINES];
    int staged_tone [PARTITIONS][ENGINES];
    logic [31:0] staged_value [PARTITIONS][ENGINES];

    // registers
    bit run_shadow;
    logic [31:0] nco_shadow;
    logic [31:0] nco_active;
    lane_regs_t lane_shadow [PARTITIONS];
    lane_regs_t lane_active [PARTITIONS];
    bit apply_pending;
    logic [15:0] apply_target;
    bit shadow_dirty;

    // core timing state
    bit core_started;
    bit in_reset;
    longint reset_edge;
    longint stream_frame;
    longint engine_frame;
    bit running;
    bit run_switch_armed;
    bit run_switch_value;
    longint run_switch_frame;
    bit frame_undefined;
    logic [31:0] partial [PARTITIONS];
    logic [31:0] nco_phase;
    longint last_run_edge;

    // frame values, ring indexed by frame number
    logic [31:0] phi_value [8];
    bit phi_defined [8];
    longint phi_frame [8];

    // logs for reads whose value depends on the cycle they are served in
    longint run_log_edge [$];
    bit run_log_value [$];
    longint pending_log_edge [$];
    bit pending_log_value [$];

    // MBIST
    bit mbist_active;
    longint mbist_update_edge;
    bit mbist_tested;
    longint mbist_last_update;

    access_rec slot_queue [$];
    access_rec outstanding;

    string errors [$];
    int undefined_frames;

    function new();
      if (!sine_built)
        build_sine_table();
      for (int p = 0; p < PARTITIONS; p++)
        for (int e = 0; e < ENGINES; e++)
          for (int t = 0; t < TONES; t++) begin
            phase[p][e][t] = '0;
            freq[p][e][t] = '0;
            amp[p][e][t] = '0;
            phase_unknown[p][e][t] = 1;
            freq_unknown[p][e][t] = 1;
            amp_unknown[p][e][t] = 1;
          end
      core_started = 0;
      in_reset = 1;
      reset_edge = 0;
      last_run_edge = -1000;
      undefined_frames = 0;
      outstanding = null;
      mbist_active = 0;
      mbist_tested = 0;
      mbist_update_edge = 0;
      mbist_last_update = -100000;
      clear_core();
    endfunction

    function void note_error(string text);
      errors.push_back(text);
    endfunction

    function void clear_core();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int e = 0; e < ENGINES; e++) begin
          staged_valid[p][e] = 0;
          staged_tone[p][e] = 0;
          staged_value[p][e] = '0;
        end
        lane_shadow[p] = LANE_RESET;
        lane_active[p] = LANE_RESET;
        partial[p] = '0;
      end
      run_shadow = 0;
      nco_shadow = '0;
      nco_active = '0;
      apply_pending = 0;
      apply_target = '0;
      shadow_dirty = 0;
      stream_frame = -1;
      engine_frame = -1;
      running = 0;
      run_switch_armed = 0;
      run_switch_value = 0;
      run_switch_frame = 0;
      frame_undefined = 0;
      nco_phase = '0;
      for (int i = 0; i < 8; i++) begin
        phi_value[i] = '0;
        phi_defined[i] = 1;
        phi_frame[i] = -100;
      end
      run_log_edge.delete();
      run_log_value.delete();
      pending_log_edge.delete();
      pending_log_value.delete();
      slot_queue.delete();
    endfunction

    // resets

    function void core_reset_asserted(longint at_edge);
      if (outstanding != null && !outstanding.done) begin
        outstanding.aborted = 1;
        if (outstanding.mode == MODE_SLOT && at_edge > outstanding.hs_edge + ARRIVE_MAX + 2 &&
            at_edge < outstanding.slot_edge - 2) begin
          outstanding.resp_any = 0;
          outstanding.exp_resp = RESP_SLVERR;
          outstanding.value_any = 0;
          outstanding.exp_value.delete();
          outstanding.exp_value.push_back(32'd0);
        end else begin
          outstanding.resp_any = 1;
          outstanding.value_any = 1;
        end
        if (outstanding.is_write)
          mark_unknown(outstanding);
      end else if (outstanding != null) begin
        // done in the model, the response may still be replaced by SLVERR
        outstanding.resp_any = 1;
        outstanding.value_any = 1;
        if (outstanding.is_write && is_table(outstanding.field) && at_edge <= outstanding.hs_edge + ARRIVE_MAX + 2)
          mark_unknown(outstanding);
      end
      slot_queue.delete();
      // write-back of the advanced phase near the reset edge is not defined
      if (running || at_edge - last_run_edge < 2 * FRAME_BEATS)
        for (int p = 0; p < PARTITIONS; p++)
          for (int e = 0; e < ENGINES; e++)
            for (int t = 0; t < TONES; t++)
              phase_unknown[p][e][t] = 1;
      if (mbist_active) begin
        for (int p = 0; p < PARTITIONS; p++)
          for (int e = 0; e < ENGINES; e++)
            for (int t = 0; t < TONES; t++) begin
              phase_unknown[p][e][t] = 1;
              freq_unknown[p][e][t] = 1;
              amp_unknown[p][e][t] = 1;
            end
        mbist_active = 0;
      end
      in_reset = 1;
      running = 0;
    endfunction

    function void core_reset_released(longint at_edge);
      clear_core();
      reset_edge = at_edge;
      in_reset = 0;
      core_started = 1;
      mbist_tested = 0;
      run_log_edge.push_back(at_edge);
      run_log_value.push_back(0);
      pending_log_edge.push_back(at_edge);
      pending_log_value.push_back(0);
    endfunction

    // the register interface was reset at clk edge c
    function void axi_reset(longint c);
      if (outstanding != null && !outstanding.done && outstanding.mode == MODE_SLOT &&
          c <= outstanding.hs_edge + ARRIVE_MAX + 1) begin
        foreach (slot_queue[i])
          if (slot_queue[i] == outstanding) begin
            slot_queue.delete(i);
            break;
          end
        if (outstanding.is_write)
          mark_unknown(outstanding);
      end
      outstanding = null;
    endfunction

    function void mark_unknown(access_rec r);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (r.partition >= 0 && r.partition != p)
          continue;
        case (r.field)
          FIELD_PHASE: phase_unknown[p][r.engine][r.tone] = 1;
          FIELD_FREQ: begin
            freq_unknown[p][r.engine][r.tone] = 1;
            phase_unknown[p][r.engine][r.tone] = 1;
          end
          FIELD_AMP: amp_unknown[p][r.engine][r.tone] = 1;
          default: ;
        endcase
      end
    endfunction

    // frame arithmetic

    function longint stream_frame_of(longint c);
      if (c < reset_edge + FIRST_BEAT)
        return -1;
      return (c - reset_edge - FIRST_BEAT) / FRAME_BEATS;
    endfunction

    function longint engine_frame_of(longint c);
      if (c < reset_edge + FIRST_SLOT)
        return -1;
      return (c - reset_edge - FIRST_SLOT) / FRAME_BEATS;
    endfunction

    function longint slot_edge_of(longint n, int t);
      return reset_edge + FIRST_SLOT + FRAME_BEATS * n + t;
    endfunction

    function logic [15:0] frame_register(longint c);
      longint m;
      m = stream_frame_of(c);
      if (m < 0)
        return 16'd0;
      return m[15:0];
    endfunction

    // absolute stream frame at which the pending update fires
    function longint apply_switch_frame();
      longint next;
      logic [15:0] gap;
      next = stream_frame + 1;
      gap = apply_target - next[15:0];
      return next + longint'(gap);
    endfunction

    function bit run_in_frame(longint n);
      bit r;
      if (n < 0)
        return 0;
      if (n <= engine_frame)
        return running;
      r = running;
      if (run_switch_armed && run_switch_frame <= n)
        r = run_switch_value;
      if (apply_pending && apply_switch_frame() <= n)
        r = run_shadow;
      return r;
    endfunction

    function bit mbist_window(longint c);
      return mbist_active && c >= mbist_update_edge;
    endfunction

    // per clk edge

    function void stream_frame_start(longint m, longint c);
      stream_frame = m;
      if (apply_pending && apply_target == m[15:0]) begin
        if (shadow_dirty)
          note_error("a shadow register was written while an update was pending");
        nco_active = nco_shadow;
        for (int p = 0; p < PARTITIONS; p++)
          lane_active[p] = lane_shadow[p];
        run_switch_armed = 1;
        run_switch_value = run_shadow;
        run_switch_frame = m;
        apply_pending = 0;
        shadow_dirty = 0;
        pending_log_edge.push_back(c);
        pending_log_value.push_back(0);
      end
    endfunction

    function void engine_frame_start(longint n, longint c);
      engine_frame = n;
      if (run_switch_armed && run_switch_frame == n) begin
        if (running != run_switch_value) begin
          run_log_edge.push_back(c);
          run_log_value.push_back(run_switch_value);
        end
        running = run_switch_value;
        run_switch_armed = 0;
      end
      frame_undefined = mbist_window(c) || mbist_window(c + FRAME_BEATS - 1);
      for (int p = 0; p < PARTITIONS; p++)
        partial[p] = '0;
    endfunction

    function void engine_frame_end(longint n);
      logic [31:0] sum;
      int index;
      sum = '0;
      for (int p = 0; p < PARTITIONS; p++)
        sum += partial[p];
      index = int'(n % 8);
      phi_frame[index] = n;
      if (running) begin
        phi_value[index] = sum;
        phi_defined[index] = !frame_undefined;
        if (frame_undefined)
          undefined_frames++;
      end else begin
        phi_value[index] = '0;
        phi_defined[index] = 1;
      end
    endfunction

    function bit frame_value(longint n, output logic [31:0] value);
      int index;
      value = '0;
      if (n < 0)
        return 1;
      index = int'(n % 8);
      if (phi_frame[index] != n) begin
        note_error($sformatf("model: frame value %0d missing", n));
        return 0;
      end
      value = phi_value[index];
      return phi_defined[index];
    endfunction

    function void process_slot(longint n, int t, longint c);
      access_rec hits [$];
      for (int i = slot_queue.size() - 1; i >= 0; i--)
        if (slot_queue[i].slot_edge == c) begin
          hits.push_front(slot_queue[i]);
          slot_queue.delete(i);
        end
      if (!running) begin
        foreach (hits[i])
          note_error($sformatf("model: slot access to 0x%04h in a stopped frame", hits[i].addr));
        return;
      end
      last_run_edge = c;
      for (int p = 0; p < PARTITIONS; p++)
        for (int e = 0; e < ENGINES; e++) begin
          logic [31:0] phi;
          logic [31:0] next_phi;
          bit next_unknown;
          phi = phase[p][e][t];
          next_phi = phi + freq[p][e][t];
          next_unknown = phase_unknown[p][e][t] || freq_unknown[p][e][t];
          foreach (hits[i]) begin
            access_rec hit;
            hit = hits[i];
            if (hit.engine != e || (hit.partition >= 0 && hit.partition != p))
              continue;
            if (!hit.is_write) begin
              if (hit.partition == p || (hit.partition < 0 && p == 0))
                record_read(hit, phi, freq[p][e][t], amp[p][e][t], phase_unknown[p][e][t],
                            freq_unknown[p][e][t], amp_unknown[p][e][t]);
            end else begin
              case (hit.field)
                FIELD_AMP: begin
                  amp[p][e][t] = hit.data[20:0];
                  amp_unknown[p][e][t] = 0;
                end
                FIELD_PHASE: begin
                  next_phi = hit.data;
                  next_unknown = 0;
                end
                FIELD_FREQ: begin
                  if (staged_valid[p][e] && staged_tone[p][e] == t) begin
                    next_phi = staged_value[p][e];
                    next_unknown = 0;
                    staged_valid[p][e] = 0;
                    staged_value[p][e] = '0;
                  end
                  freq[p][e][t] = hit.data;
                  freq_unknown[p][e][t] = 0;
                end
                default: ;
              endcase
            end
          end
          if (amp_unknown[p][e][t] || (amp[p][e][t][20] && phase_unknown[p][e][t]))
            frame_undefined = 1;
          partial[p] += tone_term(phi, amp[p][e][t]);
          phase[p][e][t] = next_phi;
          phase_unknown[p][e][t] = next_unknown;
        end
      foreach (hits[i])
        hits[i].done = 1;
    endfunction

    function void record_read(access_rec r, logic [31:0] phi, logic [31:0] step, logic [20:0] word,
                              bit phi_unknown, bit step_unknown, bit word_unknown);
      r.exp_value.delete();
      case (r.field)
        FIELD_PHASE: begin
          r.value_any = phi_unknown || (r.ambiguous && step_unknown);
          r.exp_value.push_back(phi);
          if (r.ambiguous)
            r.exp_value.push_back(phi + step);
        end
        FIELD_FREQ: begin
          r.value_any = step_unknown;
          r.exp_value.push_back(step);
        end
        default: begin
          r.value_any = word_unknown;
          r.exp_value.push_back({11'd0, word});
        end
      endcase
    endfunction

    function void step(longint c, bit in_valid, logic [255:0] in_data, output bit out_valid,
                       output logic [255:0] out_data, output bit out_known);
      longint rel;
      out_valid = 0;
      out_data = '0;
      out_known = 1;
      if (mbist_active && c >= mbist_update_edge + MBIST_END_MAX) begin
        for (int p = 0; p < PARTITIONS; p++)
          for (int e = 0; e < ENGINES; e++)
            for (int t = 0; t < TONES; t++) begin
              phase[p][e][t] = '0;
              freq[p][e][t] = '0;
              amp[p][e][t] = '0;
              phase_unknown[p][e][t] = 0;
              freq_unknown[p][e][t] = 0;
              amp_unknown[p][e][t] = 0;
            end
        mbist_active = 0;
        mbist_tested = 1;
      end
      if (in_reset || !core_started)
        return;
      rel = c - reset_edge;
      if (rel >= FIRST_BEAT && (rel - FIRST_BEAT) % FRAME_BEATS == 0)
        stream_frame_start((rel - FIRST_BEAT) / FRAME_BEATS, c);
      if (rel >= FIRST_SLOT) begin
        longint n;
        int t;
        n = (rel - FIRST_SLOT) / FRAME_BEATS;
        t = int'((rel - FIRST_SLOT) % FRAME_BEATS);
        if (t == 0)
          engine_frame_start(n, c);
        process_slot(n, t, c);
        if (t == TONES - 1)
          engine_frame_end(n);
      end
      if (rel >= FIRST_BEAT) begin
        longint b;
        b = rel - FIRST_BEAT;
        compute_beat(b, in_valid, in_data, out_valid, out_data, out_known);
        nco_phase += {nco_active[28:0], 3'b000};
      end
    endfunction

    function void compute_beat(longint b, bit in_valid, logic [255:0] in_data, output bit out_valid,
                               output logic [255:0] out_data, output bit out_known);
      longint m;
      int j;
      logic [31:0] phi_older;
      logic [31:0] phi_newer;
      bit known_older;
      bit known_newer;
      out_valid = in_valid;
      out_data = '0;
      out_known = 1;
      if (!in_valid)
        return;
      m = b / FRAME_BEATS;
      j = int'(b % FRAME_BEATS);
      known_newer = frame_value(m - 2, phi_newer);
      known_older = frame_value(m - 3, phi_older);
      out_known = known_newer && known_older;
      for (int k = 0; k < LANES; k++) begin
        logic [15:0] p;
        p = lane_phase(phi_older, phi_newer, 8 * j + k, nco_phase, k, nco_active);
        out_data[32 * k +: 32] = rotate_sample(in_data[32 * k +: 32], p, lane_active[k]);
      end
    endfunction

    // register map

    function void decode(access_rec r);
      logic [11:0] offset;
      r.field = FIELD_NONE;
      r.partition = 0;
      if (r.addr[1:0] != 2'b00)
        return;
      if (r.addr < 16'h4000) begin
        case (r.addr)
          16'h0000: r.field = FIELD_ID;
          16'h0004: r.field = FIELD_CONFIG;
          16'h0008: r.field = FIELD_CONTROL;
          16'h000C: r.field = FIELD_NCO;
          16'h0010: r.field = FIELD_APPLY;
          16'h0014: r.field = FIELD_FRAME;
          16'h0018: r.field = FIELD_STATUS;
          default: r.field = FIELD_NONE;
        endcase
        return;
      end
      if (r.addr < 16'h5000)
        r.partition = -1;
      else if (r.addr >= 16'h8000)
        r.partition = int'(r.addr[14:12]);
      else
        return;
      offset = r.addr[11:0];
      if (offset < 12'hC00) begin
        r.engine = int'(offset[11:10]);
        r.tone = int'(offset[9:4]);
        if (r.engine >= ENGINES)
          return;
        case (offset[3:2])
          2'd0: r.field = FIELD_PHASE;
          2'd1: r.field = FIELD_FREQ;
          2'd2: r.field = FIELD_AMP;
          default: r.field = FIELD_STAGED;
        endcase
      end else if (offset <= 12'hC14) begin
        r.field = FIELD_LANE;
        r.lane_index = int'((offset - 12'hC00) >> 2);
      end
    endfunction

    function bit is_table(field_e f);
      return f == FIELD_PHASE || f == FIELD_FREQ || f == FIELD_AMP;
    endfunction

    // how a table access presented at clk edge c0 is carried out
    function void table_mode(access_rec r, longint c0);
      longint first;
      longint last;
      longint slot;
      longint n;
      bit run_first;
      bit run_last;
      first = c0 + ARRIVE_MIN;
      last = c0 + ARRIVE_MAX;
      if (mbist_active && c0 + ARRIVE_MAX >= mbist_update_edge + MBIST_START_MIN) begin
        r.mode = MODE_MBIST;
        return;
      end
      run_first = run_in_frame(engine_frame_of(first));
      run_last = run_in_frame(engine_frame_of(last));
      if (!run_first && !run_last && !run_in_frame(engine_frame_of(last) + 1)) begin
        r.mode = MODE_IMMEDIATE;
        return;
      end
      if (!run_first || !run_last) begin
        r.mode = MODE_UNCERTAIN;
        return;
      end
      n = engine_frame_of(first);
      slot = slot_edge_of(n, r.tone);
      if (slot < first) begin
        n++;
        slot = slot_edge_of(n, r.tone);
      end
      r.slot_edge = slot;
      r.ambiguous = slot <= last;
      if (!run_in_frame(n) || (r.ambiguous && !run_in_frame(n + 1))) begin
        r.mode = MODE_UNCERTAIN;
        return;
      end
      r.mode = MODE_SLOT;
    endfunction

    function void write_table_now(int p, int e, int t, field_e f, logic [31:0] value);
      case (f)
        FIELD_PHASE: begin
          phase[p][e][t] = value;
          phase_unknown[p][e][t] = 0;
        end
        FIELD_FREQ: begin
          if (staged_valid[p][e] && staged_tone[p][e] == t) begin
            phase[p][e][t] = staged_value[p][e];
            phase_unknown[p][e][t] = 0;
            staged_valid[p][e] = 0;
            staged_value[p][e] = '0;
          end
          freq[p][e][t] = value;
          freq_unknown[p][e][t] = 0;
        end
        FIELD_AMP: begin
          amp[p][e][t] = value[20:0];
          amp_unknown[p][e][t] = 0;
        end
        default: ;
      endcase
    endfunction

    function access_rec on_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, longint c0);
      access_rec r;
      r = new();
      r.is_write = 1;
      r.addr = addr;
      r.data = data;
      r.strb = strb;
      r.hs_edge = c0;
      outstanding = r;
      decode(r);
      r.done = 1;
      if (r.field == FIELD_NONE) begin
        r.exp_resp = RESP_DECERR;
        return r;
      end
      if (strb != 4'hF) begin
        r.exp_resp = RESP_SLVERR;
        return r;
      end
      r.exp_resp = RESP_OKAY;
      case (r.field)
        FIELD_ID, FIELD_CONFIG, FIELD_FRAME, FIELD_STATUS: r.resp_any = 1;
        FIELD_CONTROL: begin
          run_shadow = data[0];
          shadow_dirty |= apply_pending;
        end
        FIELD_NCO: begin
          nco_shadow = data;
          shadow_dirty |= apply_pending;
        end
        FIELD_APPLY: begin
          apply_target = data[15:0];
          apply_pending = 1;
          pending_log_edge.push_back(c0);
          pending_log_value.push_back(1);
        end
        FIELD_LANE: begin
          for (int p = 0; p < PARTITIONS; p++)
            if (r.partition < 0 || r.partition == p)
              lane_shadow[p] = lane_set(lane_shadow[p], r.lane_index, data[15:0]);
          shadow_dirty |= apply_pending;
        end
        FIELD_STAGED: begin
          for (int p = 0; p < PARTITIONS; p++)
            if (r.partition < 0 || r.partition == p) begin
              staged_valid[p][r.engine] = 1;
              staged_tone[p][r.engine] = r.tone;
              staged_value[p][r.engine] = data;
            end
        end
        default: begin
          table_mode(r, c0);
          case (r.mode)
            MODE_IMMEDIATE: begin
              for (int p = 0; p < PARTITIONS; p++)
                if (r.partition < 0 || r.partition == p)
                  write_table_now(p, r.engine, r.tone, r.field, data);
            end
            MODE_SLOT: begin
              if (r.ambiguous) begin
                note_error($sformatf("table write to 0x%04h taken at edge %0d with its slot %0d inside the arrival window",
                                     addr, c0, r.slot_edge));
                mark_unknown(r);
                r.resp_any = 1;
              end else begin
                r.done = 0;
                slot_queue.push_back(r);
              end
            end
            default: begin
              note_error($sformatf("table write to 0x%04h at edge %0d: engine state changes around its arrival",
                                   addr, c0));
              mark_unknown(r);
              r.resp_any = 1;
            end
          endcase
        end
      endcase
      return r;
    endfunction

    function access_rec on_read(logic [15:0] addr, longint c0);
      access_rec r;
      int p;
      r = new();
      r.is_write = 0;
      r.addr = addr;
      r.hs_edge = c0;
      outstanding = r;
      decode(r);
      r.done = 1;
      if (r.field == FIELD_NONE) begin
        r.exp_resp = RESP_DECERR;
        r.value_any = 1;
        return r;
      end
      r.exp_resp = RESP_OKAY;
      p = r.partition < 0 ? 0 : r.partition;
      case (r.field)
        FIELD_ID: r.exp_value.push_back(ID_VALUE);
        FIELD_CONFIG: r.exp_value.push_back(CONFIG_VALUE);
        FIELD_CONTROL: r.exp_value.push_back({31'd0, run_shadow});
        FIELD_NCO: r.exp_value.push_back(nco_shadow);
        FIELD_APPLY, FIELD_FRAME, FIELD_STATUS: ;
        FIELD_LANE: r.exp_value.push_back({16'd0, lane_field(lane_shadow[p], r.lane_index)});
        FIELD_STAGED: begin
          if (!staged_valid[p][r.engine])
            r.exp_value.push_back(32'd0);
          else if (staged_tone[p][r.engine] == r.tone)
            r.exp_value.push_back(staged_value[p][r.engine]);
          else
            r.value_any = 1;
        end
        default: begin
          table_mode(r, c0);
          case (r.mode)
            MODE_IMMEDIATE:
              record_read(r, phase[p][r.engine][r.tone], freq[p][r.engine][r.tone],
                          amp[p][r.engine][r.tone],
                          phase_unknown[p][r.engine][r.tone],
                          freq_unknown[p][r.engine][r.tone],
                          amp_unknown[p][r.engine][r.tone]);
            MODE_SLOT: begin
              r.done = 0;
              slot_queue.push_back(r);
            end
            MODE_MBIST: begin
              if (c0 + ARRIVE_MIN < mbist_update_edge + MBIST_START_MAX) begin
                note_error($sformatf("table read of 0x%04h at edge %0d may arrive before the MBIST", addr, c0));
                r.value_any = 1;
              end else begin
                r.exp_value.push_back(32'd0);
                if (c0 + ARRIVE_MAX < mbist_update_edge + MBIST_END_MIN)
                  r.not_before = mbist_update_edge + MBIST_END_MIN;
              end
            end
            default: begin
              note_error($sformatf("table read of 0x%04h at edge %0d: engine state changes around its arrival",
                                   addr, c0));
              r.value_any = 1;
            end
          endcase
        end
      endcase
      return r;
    endfunction

    function bit run_at(longint c);
      bit v;
      v = 0;
      foreach (run_log_edge[i])
        if (run_log_edge[i] <= c)
          v = run_log_value[i];
      return v;
    endfunction

    function bit pending_at(longint c);
      bit v;
      v = 0;
      foreach (pending_log_edge[i])
        if (pending_log_edge[i] <= c)
          v = pending_log_value[i];
      return v;
    endfunction

    function string check_response(access_rec r, logic [1:0] resp, logic [31:0] rdata, longint c_resp);
      string text;
      bit found;
      text = "";
      if (outstanding == r)
        outstanding = null;
      if (!r.done && !r.aborted)
        return $sformatf("response at edge %0d before the slot of its tone at edge %0d", c_resp, r.slot_edge);
      if (r.not_before != 0 && c_resp < r.not_before)
        return $sformatf("table access answered at edge %0d while the MBIST runs (not before %0d)",
                         c_resp, r.not_before);
      if (!r.resp_any && resp != r.exp_resp)
        return $sformatf("response %0d, expected %0d", resp, r.exp_resp);
      if (!r.is_write && resp != RESP_OKAY && rdata != 32'd0)
        return $sformatf("read with response %0d and data 0x%08h", resp, rdata);
      if (r.is_write || r.value_any || resp != RESP_OKAY)
        return "";
      case (r.field)
        FIELD_FRAME: begin
          found = 0;
          for (longint c = r.hs_edge; c <= c_resp; c++)
            if (rdata == {16'd0, frame_register(c)})
              found = 1;
          if (!found)
            text = $sformatf("FRAME read 0x%08h, expected a frame from %0d to %0d",
                             rdata, frame_register(r.hs_edge), frame_register(c_resp));
        end
        FIELD_STATUS: begin
          found = 0;
          for (longint c = r.hs_edge - TIMED_MARGIN; c <= c_resp + TIMED_MARGIN; c++)
            if (rdata == {31'd0, run_at(c)})
              found = 1;
          if (!found)
            text = $sformatf("STATUS read 0x%08h, expected RUN active %0d", rdata, run_at(c_resp));
        end
        FIELD_APPLY: begin
          found = 0;
          for (longint c = r.hs_edge - TIMED_MARGIN; c <= c_resp + TIMED_MARGIN; c++)
            if (rdata == {pending_at(c), 15'd0, apply_target})
              found = 1;
          if (!found)
            text = $sformatf("APPLY read 0x%08h, expected target 0x%04h pending %0d",
                             rdata, apply_target, pending_at(c_resp));
        end
        default: begin
          found = 0;
          foreach (r.exp_value[i])
            if (rdata == r.exp_value[i])
              found = 1;
          if (!found) begin
            text = $sformatf("read 0x%08h, expected", rdata);
            foreach (r.exp_value[i])
              text = {text, $sformatf(" 0x%08h", r.exp_value[i])};
          end
        end
      endcase
      return text;
    endfunction

    // MBIST

    function void mbist_update(longint c);
      if (in_reset || !core_started || c < reset_edge + 2)
        return;
      if (mbist_active)
        return;
      mbist_active = 1;
      mbist_update_edge = c;
      mbist_last_update = c;
      if (running)
        frame_undefined = 1;
    endfunction

    // MBIST_STATUS captured at clk edge c, or 0 when the capture is too close to a change
    function bit mbist_status(longint c, output logic [63:0] value);
      value = '0;
      if (mbist_active) begin
        if (c >= mbist_update_edge + MBIST_START_MAX + TAP_SYNC_MAX &&
            c < mbist_update_edge + MBIST_END_MIN)
          return 1;
        return 0;
      end
      if (!mbist_tested)
        return c > reset_edge + TAP_SYNC_MAX;
      if (c >= mbist_last_update + MBIST_END_MAX + TAP_SYNC_MAX) begin
        value = MBIST_PASS;
        return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
