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
  // partition three cycles before its sample: it holds beat 2 in reset, and
  // lane_phase carries beat b two edges after the counter does.
  localparam logic [21:0] BEAT_AT_RESET = 22'd2;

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
  logic [31:0]        phi_new;
  logic [31:0]        phi_old;
  logic signed [31:0] delta_next;
  logic signed [40:0] delta_multiple_next [LANES];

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
      delta_next <= '0;
    end else begin
      delta_next <= phi_new - phi_old;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        delta_multiple_next[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        delta_multiple_next[lane] <= 41'(delta_next) * 41'(lane);
      end
    end
  end

  // NCO multiples of the shadow frequency, taken with it at the update
  logic [31:0] nco_delayed;
  logic [31:0] nco_multiple_next [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_delayed <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        nco_multiple_next[lane] <= '0;
      end
    end else begin
      nco_delayed <= nco_shadow;
      for (int lane = 0; lane < LANES; lane++) begin
        nco_multiple_next[lane] <= nco_shadow * 32'(lane);
      end
    end
  end

  // beat counter and frame update
  logic [21:0] beat;
  logic        frame_end;

  assign frame_end = beat[5:0] == 6'd63;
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
  logic signed [40:0] delta_multiple [LANES];
  logic signed [40:0] ramp;
  logic [31:0]        nco_frequency;
  logic [31:0]        nco_multiple [LANES];
  logic [31:0]        nco_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      delta_step <= '0;
      ramp <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        delta_multiple[lane] <= '0;
      end
    end else if (frame_end) begin
      base <= phi_old;
      delta_step <= 41'(delta_next) <<< 3;
      ramp <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        delta_multiple[lane] <= delta_multiple_next[lane];
      end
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
      for (int lane = 0; lane < LANES; lane++) begin
        nco_multiple[lane] <= '0;
      end
    end else if (apply_hit) begin
      nco_frequency <= nco_delayed;
      run_active <= run_shadow;
      for (int lane = 0; lane < LANES; lane++) begin
        nco_multiple[lane] <= nco_multiple_next[lane];
      end
    end
  end

  // The partition's pin register must take the lane update ten edges after
  // the counter starts the update frame, so that beat 64m is the first to meet
  // it at the imbalance stage. The register beside each partition is the tenth.
  localparam int LANE_APPLY_DELAY = 9;

  logic [LANE_APPLY_DELAY-1:0] apply_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pipe <= '0;
    end else begin
      apply_pipe <= {apply_pipe[LANE_APPLY_DELAY-2:0], apply_hit};
    end
  end

  assign apply_lanes = apply_pipe[LANE_APPLY_DELAY-1];

  // interpolation and NCO per lane
  // The sum base + (ramp + delta_multiple)[40:9] + nco_phase + nco_multiple
  // is split into a part shared by all lanes and a per-lane constant, joined
  // by the carry out of the nine bits that the shift drops. Only the 32-bit
  // constant, two carries and the 16-bit result then remain per lane, which
  // keeps the lane stages small along the middle channel. The shared sum of
  // three words is formed in halves, so that no adder is wider than 18 bits.
  logic [17:0] shared_lower;
  logic [15:0] shared_upper;
  logic [31:0] lane_constant [LANES];
  logic        lane_fraction_carry [LANES];

  always_ff @(posedge clk) begin
    shared_lower <= 18'(base[15:0]) + 18'(ramp[24:9]) + 18'(nco_phase[15:0]);
    shared_upper <= base[31:16] + ramp[40:25] + nco_phase[31:16];
    for (int lane = 0; lane < LANES; lane++) begin
      lane_constant[lane] <= 32'(delta_multiple[lane][40:9]) + nco_multiple[lane];
      lane_fraction_carry[lane] <= (10'(ramp[8:0]) + 10'(delta_multiple[lane][8:0])) >= 10'd512;
    end
  end

  // upper half and the carries into it
  logic [15:0] lane_upper [LANES];
  logic [1:0]  lane_carry [LANES];
  logic [16:0] lane_lower [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lower[lane] = 17'(shared_lower[15:0]) + 17'(lane_constant[lane][15:0]) + 17'(lane_fraction_carry[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_upper[lane] <= shared_upper + lane_constant[lane][31:16];
      lane_carry[lane] <= shared_lower[17:16] + 2'(lane_lower[lane][16]);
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
