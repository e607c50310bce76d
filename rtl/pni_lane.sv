module pni_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        phase,        // registered, three cycles ahead of its sample
  input  logic [31:0]        sample,       // registered: I in 15:0, Q in 31:16
  input  logic               sample_valid,
  input  logic signed [15:0] m11,
  input  logic signed [15:0] m12,
  input  logic signed [15:0] m21,
  input  logic signed [15:0] m22,
  input  logic signed [15:0] dc_i,
  input  logic signed [15:0] dc_q,
  output logic [31:0]        result,
  output logic               result_valid
);

  // cosine and sine, ready with the sample
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  pni_sine u_sine (
    .clk   (clk),
    .phase (phase),
    .value (sine)
  );

  pni_sine u_cosine (
    .clk   (clk),
    .phase (phase + 16'h4000),
    .value (cosine)
  );

  logic signed [15:0] in_i;
  logic signed [15:0] in_q;

  assign in_i = sample[15:0];
  assign in_q = sample[31:16];

  // rotation products
  logic signed [31:0] i_cos;
  logic signed [31:0] q_sin;
  logic signed [31:0] i_sin;
  logic signed [31:0] q_cos;

  pni_mul_pipe #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1)) u_mul_i_cos (
    .clk (clk), .a (in_i), .b (cosine), .product (i_cos)
  );

  pni_mul_pipe #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1)) u_mul_q_sin (
    .clk (clk), .a (in_q), .b (sine), .product (q_sin)
  );

  pni_mul_pipe #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1)) u_mul_i_sin (
    .clk (clk), .a (in_i), .b (sine), .product (i_sin)
  );

  pni_mul_pipe #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1)) u_mul_q_cos (
    .clk (clk), .a (in_q), .b (cosine), .product (q_cos)
  );

  // rotation sum, rounded to 17 bits
  logic signed [31:0] rotated_i_sum;
  logic signed [31:0] rotated_q_sum;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  assign rotated_i_sum = i_cos - q_sin + 32'sd16384;
  assign rotated_q_sum = i_sin + q_cos + 32'sd16384;

  always_ff @(posedge clk) begin
    rotated_i <= rotated_i_sum[31:15];
    rotated_q <= rotated_q_sum[31:15];
  end

  // imbalance products
  logic signed [32:0] i_m11;
  logic signed [32:0] q_m12;
  logic signed [32:0] i_m21;
  logic signed [32:0] q_m22;

  pni_mul_pipe #(.A_WIDTH(17), .B_WIDTH(16), .B_SIGNED(1'b1)) u_mul_m11 (
    .clk (clk), .a (rotated_i), .b (m11), .product (i_m11)
  );

  pni_mul_pipe #(.A_WIDTH(17), .B_WIDTH(16), .B_SIGNED(1'b1)) u_mul_m12 (
    .clk (clk), .a (rotated_q), .b (m12), .product (q_m12)
  );

  pni_mul_pipe #(.A_WIDTH(17), .B_WIDTH(16), .B_SIGNED(1'b1)) u_mul_m21 (
    .clk (clk), .a (rotated_i), .b (m21), .product (i_m21)
  );

  pni_mul_pipe #(.A_WIDTH(17), .B_WIDTH(16), .B_SIGNED(1'b1)) u_mul_m22 (
    .clk (clk), .a (rotated_q), .b (m22), .product (q_m22)
  );

  // imbalance sum with rounding and offset; the offset enters above the 14 dropped bits
  logic signed [34:0] out_i_sum;
  logic signed [34:0] out_q_sum;
  logic signed [20:0] out_i;
  logic signed [20:0] out_q;

  assign out_i_sum = 35'(i_m11) + 35'(q_m12) + 35'sd8192 + (35'(dc_i) <<< 14);
  assign out_q_sum = 35'(i_m21) + 35'(q_m22) + 35'sd8192 + (35'(dc_q) <<< 14);

  always_ff @(posedge clk) begin
    out_i <= out_i_sum[34:14];
    out_q <= out_q_sum[34:14];
  end

  // valid beside the data
  logic [5:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], sample_valid};
    end
  end

  // saturation and output register
  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
      result_valid <= 1'b0;
    end else begin
      result <= valid_pipe[5] ? {saturate(out_q), saturate(out_i)} : 32'd0;
      result_valid <= valid_pipe[5];
    end
  end

endmodule
