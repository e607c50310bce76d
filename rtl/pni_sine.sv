module pni_sine (
  input  logic               clk,
  input  logic [15:0]        phase,
  output logic signed [15:0] value
);

  // fold into the first quadrant
  logic        mirror;
  logic [14:0] position;
  logic [14:0] table_base;
  logic [9:0]  table_slope;

  assign mirror = phase[14];
  assign position = mirror ? 15'd16384 - {1'b0, phase[13:0]} : {1'b0, phase[13:0]};

  pni_sine_table u_table (
    .index (position[14:8]),
    .base  (table_base),
    .slope (table_slope)
  );

  // table read
  logic [14:0] base_a;
  logic [9:0]  slope_a;
  logic [7:0]  fraction_a;
  logic        negative_a;

  always_ff @(posedge clk) begin
    base_a <= table_base;
    slope_a <= table_slope;
    fraction_a <= position[7:0];
    negative_a <= phase[15];
  end

  // interpolation step
  logic [17:0] step;
  logic [9:0]  step_b;
  logic [14:0] base_b;
  logic        negative_b;

  assign step = slope_a * fraction_a;

  always_ff @(posedge clk) begin
    step_b <= step[17:8];
    base_b <= base_a;
    negative_b <= negative_a;
  end

  // interpolated magnitude and sign
  logic [15:0] magnitude;

  assign magnitude = {1'b0, base_b} + {6'd0, step_b};

  always_ff @(posedge clk) begin
    value <= negative_b ? -$signed(magnitude) : $signed(magnitude);
  end

endmodule
