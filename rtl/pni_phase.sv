module pni_phase #(
  parameter int PARTS = 8,
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PARTS*32-1:0]   partial,        // partial phases, registered beside each partition
  input  logic [PARTS-1:0]      partial_strobe,
  input  logic                  run_shadow,
  input  logic [31:0]           nco_shadow,
  input  logic                  apply_pending,
  input  logic [15:0]           apply_target,
  output logic                  apply_hit,
  output logic                  apply_lanes,    // for the lane registers, timed by the top
  output logic                  run_active,
  output logic [LANES*16-1:0]   lane_phase
);

  // The counter runs ahead of the input ports so that a lane phase reaches its
  // partition three cycles before its sample: it holds beat 3 in reset, and
  // lane_phase carries beat b three edges after the counter does.
  localparam logic [21:0] BEAT_AT_RESET = 22'd3;

  // frame sum: three adder levels, strobe beside them
  // Partitions p and p+4 face each other across the middle channel, so the
  // first level adds the two of a column where their registers stand, and
  // one word a column runs along the channel instead of two.
  localparam int COLUMNS = PARTS / 2;

  logic [31:0] level_1 [COLUMNS];
  logic [31:0] level_2 [2];
  logic [31:0] frame_value;
  logic [2:0]  strobe_pipe;

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      level_1[column] <= partial[column*32 +: 32] + partial[(column+COLUMNS)*32 +: 32];
    end
    for (int index = 0; index < 2; index++) begin
      level_2[index] <= level_1[2*index] + level_1[2*index+1];
    end
    frame_value <= level_2[0] + level_2[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_pipe <= '0;
    end else begin
      strobe_pipe <= {strobe_pipe[1:0], &partial_strobe};
    end
  end

  // last two frame values and the step between them
  // The step and its lane multiples are formed in halves, a stage each.
  // They change about 20 cycles into a frame and are taken at its end.
  logic [31:0]        phi_new;
  logic [31:0]        phi_old;
  logic [16:0]        delta_lower;
  logic [15:0]        delta_upper;
  logic signed [31:0] delta_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phi_new <= '0;
      phi_old <= '0;
    end else if (strobe_pipe[2]) begin
      phi_new <= frame_value;
      phi_old <= phi_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_lower <= '0;
      delta_upper <= '0;
      delta_next <= '0;
    end else begin
      delta_lower <= {1'b0, phi_new[15:0]} - {1'b0, phi_old[15:0]};
      delta_upper <= phi_new[31:16] - phi_old[31:16];
      delta_next <= {delta_upper - 16'(delta_lower[16]), delta_lower[15:0]};
    end
  end

  // lane multiples of the step: lane times each half, then the halves joined
  logic [18:0]        delta_product_lower [LANES];
  logic signed [18:0] delta_product_upper [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        delta_product_lower[lane] <= '0;
        delta_product_upper[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        delta_product_lower[lane] <= 19'(delta_next[15:0]) * 19'(lane);
        delta_product_upper[lane] <= 19'(signed'(delta_next[31:16])) * 19'(lane);
      end
    end
  end

  // NCO word and its lane multiples, formed in halves like the step's
  logic [31:0] nco_delayed;
  logic [18:0] nco_product_lower [LANES];
  logic [15:0] nco_product_upper [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_delayed <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        nco_product_lower[lane] <= '0;
        nco_product_upper[lane] <= '0;
      end
    end else begin
      nco_delayed <= nco_shadow;
      for (int lane = 0; lane < LANES; lane++) begin
        nco_product_lower[lane] <= 19'(nco_delayed[15:0]) * 19'(lane);
        nco_product_upper[lane] <= nco_delayed[31:16] * 16'(lane);
      end
    end
  end

  // beat counter and frame update
  logic [21:0] beat;
  logic        frame_end;
  logic        frame_start;

  assign frame_end = beat[5:0] == 6'd63;
  assign frame_start = beat[5:0] == 6'd0;
  assign apply_hit = frame_end && apply_pending && apply_target == beat[21:6] + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= BEAT_AT_RESET;
    end else begin
      beat <= beat + 22'd1;
    end
  end

  // per-frame constants and running sums for the beat in the counter
  logic [31:0]        base;
  logic signed [40:0] delta_step;
  logic signed [40:0] ramp;
  logic [31:0]        nco_frequency;
  logic [31:0]        nco_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      delta_step <= '0;
      ramp <= '0;
    end else if (frame_end) begin
      base <= phi_old;
      delta_step <= 41'(delta_next) <<< 3;
      ramp <= '0;
    end else begin
      ramp <= ramp + delta_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_phase <= '0;
    end else begin
      nco_phase <= nco_phase + (nco_frequency << 3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_frequency <= '0;
      run_active <= 1'b0;
    end else if (apply_hit) begin
      nco_frequency <= nco_delayed;
      run_active <= run_shadow;
    end
  end

  // The partition's pin register must take the lane update eleven edges
  // after the counter starts the update frame, so that beat 64m is the first
  // to meet it at the imbalance stage. The register beside each partition is
  // the eleventh.
  localparam int LANE_APPLY_DELAY = 10;

  logic [LANE_APPLY_DELAY-1:0] apply_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pipe <= '0;
    end else begin
      apply_pipe <= {apply_pipe[LANE_APPLY_DELAY-2:0], apply_hit};
    end
  end

  assign apply_lanes = apply_pipe[LANE_APPLY_DELAY-1];

  // lane multiples, one cycle behind the counter
  // They are taken one edge after the frame's first beat, because the lane
  // constants that use them are formed one stage later than the shared sum.
  // The products then still come from the NCO word that the update took.
  // The NCO multiples load on the first stage of the lane update pipe. A
  // flop of their own for that edge would copy it, and synthesis would merge
  // the two under one name.
  logic signed [40:0] delta_multiple [LANES];
  logic [31:0]        nco_multiple [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        delta_multiple[lane] <= '0;
      end
    end else if (frame_start) begin
      for (int lane = 0; lane < LANES; lane++) begin
        delta_multiple[lane] <= {25'(delta_product_upper[lane]) + 25'(delta_product_lower[lane][18:16]),
                                 delta_product_lower[lane][15:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        nco_multiple[lane] <= '0;
      end
    end else if (apply_pipe[0]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        nco_multiple[lane] <= {nco_product_upper[lane] + 16'(nco_product_lower[lane][18:16]),
                               nco_product_lower[lane][15:0]};
      end
    end
  end

  // interpolation and NCO per lane
  // The sum base + (ramp + delta_multiple)[40:9] + nco_phase + nco_multiple
  // is split into a part shared by all lanes and a per-lane constant, joined
  // by the carry out of the nine bits that the shift drops. The shared sum of
  // three words is first reduced to two by one carry-save level, then added
  // in halves, so that every stage holds at most one 17-bit carry chain.
  logic [31:0] shared_sum;
  logic [31:0] shared_carry;
  logic [8:0]  ramp_fraction;

  always_ff @(posedge clk) begin
    shared_sum <= base ^ ramp[40:9] ^ nco_phase;
    shared_carry <= {(base[30:0] & ramp[39:9]) | (base[30:0] & nco_phase[30:0]) | (ramp[39:9] & nco_phase[30:0]), 1'b0};
    ramp_fraction <= ramp[8:0];
  end

  logic [16:0] shared_lower;
  logic [15:0] shared_upper;
  logic [16:0] constant_lower [LANES];
  logic [15:0] constant_upper [LANES];
  logic        fraction_carry [LANES];

  always_ff @(posedge clk) begin
    shared_lower <= 17'(shared_sum[15:0]) + 17'(shared_carry[15:0]);
    shared_upper <= shared_sum[31:16] + shared_carry[31:16];
    for (int lane = 0; lane < LANES; lane++) begin
      constant_lower[lane] <= 17'(delta_multiple[lane][24:9]) + 17'(nco_multiple[lane][15:0]);
      constant_upper[lane] <= delta_multiple[lane][40:25] + nco_multiple[lane][31:16];
      fraction_carry[lane] <= (10'(ramp_fraction) + 10'(delta_multiple[lane][8:0])) >= 10'd512;
    end
  end

  // upper half and the carries into it
  logic [15:0] lane_upper [LANES];
  logic [1:0]  lane_carry [LANES];
  logic [16:0] lane_lower [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lower[lane] = 17'(shared_lower[15:0]) + 17'(constant_lower[lane][15:0]) + 17'(fraction_carry[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_upper[lane] <= shared_upper + constant_upper[lane];
      lane_carry[lane] <= 2'(shared_lower[16]) + 2'(constant_lower[lane][16]) + 2'(lane_lower[lane][16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_phase <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_phase[lane*16 +: 16] <= lane_upper[lane] + 16'(lane_carry[lane]);
      end
    end
  end

endmodule
