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

  // rotation sum, rounded to 17 bits; the subtraction enters as the complement
  // with its one folded into the rounding constant
  logic [31:0] i_sum_save;
  logic [31:0] i_carry_save;
  logic [31:0] q_sum_save;
  logic [31:0] q_carry_save;
  logic [31:0] rotated_i_sum;
  logic [31:0] rotated_q_sum;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  assign i_sum_save = i_cos ^ ~q_sin ^ 32'd16385;
  assign i_carry_save = ((i_cos & ~q_sin) | (i_cos & 32'd16385) | (~q_sin & 32'd16385)) << 1;
  assign q_sum_save = i_sin ^ q_cos ^ 32'd16384;
  assign q_carry_save = ((i_sin & q_cos) | (i_sin & 32'd16384) | (q_cos & 32'd16384)) << 1;
  assign rotated_i_sum = i_sum_save + i_carry_save;
  assign rotated_q_sum = q_sum_save + q_carry_save;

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

  // imbalance sum: the offset lies above the 14 rounded-off bits, so offset and
  // rounding constant make one operand without an adder
  logic [34:0] offset_i;
  logic [34:0] offset_q;
  logic [34:0] i_terms [2];
  logic [34:0] q_terms [2];
  logic [34:0] out_i_sum;
  logic [34:0] out_q_sum;
  logic signed [20:0] out_i;
  logic signed [20:0] out_q;

  assign offset_i = {{5{dc_i[15]}}, dc_i, 14'h2000};
  assign offset_q = {{5{dc_q[15]}}, dc_q, 14'h2000};
  assign i_terms[0] = 35'(i_m11) ^ 35'(q_m12) ^ offset_i;
  assign i_terms[1] = ((35'(i_m11) & 35'(q_m12)) | (35'(i_m11) & offset_i) | (35'(q_m12) & offset_i)) << 1;
  assign q_terms[0] = 35'(i_m21) ^ 35'(q_m22) ^ offset_q;
  assign q_terms[1] = ((35'(i_m21) & 35'(q_m22)) | (35'(i_m21) & offset_q) | (35'(q_m22) & offset_q)) << 1;
  assign out_i_sum = i_terms[0] + i_terms[1];
  assign out_q_sum = q_terms[0] + q_terms[1];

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
