module pni_mul_pipe #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]                b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int FULL = A_WIDTH + B_WIDTH;

  // b split in halves: the low half is always unsigned
  logic signed [LOW:0]  b_low;
  logic signed [HIGH:0] b_high;

  assign b_low = $signed({1'b0, b[LOW-1:0]});
  assign b_high = B_SIGNED ? $signed({b[B_WIDTH-1], b[B_WIDTH-1:LOW]}) : $signed({1'b0, b[B_WIDTH-1:LOW]});

  // partial products
  logic signed [A_WIDTH+LOW:0]  low_product;
  logic signed [A_WIDTH+HIGH:0] high_product;

  always_ff @(posedge clk) begin
    low_product <= a * b_low;
    high_product <= a * b_high;
  end

  // final sum
  always_ff @(posedge clk) begin
    product <= FULL'(low_product) + (FULL'(high_product) <<< LOW);
  end

endmodule
