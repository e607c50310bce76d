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

  // b is cut into four pieces; only the top piece carries the sign
  localparam int PIECE = B_WIDTH / 4;
  localparam int FULL = A_WIDTH + B_WIDTH;

  logic signed [PIECE:0] piece [4];

  assign piece[0] = $signed({1'b0, b[PIECE-1:0]});
  assign piece[1] = $signed({1'b0, b[2*PIECE-1:PIECE]});
  assign piece[2] = $signed({1'b0, b[3*PIECE-1:2*PIECE]});
  assign piece[3] = B_SIGNED ? $signed({b[B_WIDTH-1], b[B_WIDTH-1:3*PIECE]}) : $signed({1'b0, b[B_WIDTH-1:3*PIECE]});

  // partial products
  logic signed [A_WIDTH+PIECE:0] partial [4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      partial[index] <= a * piece[index];
    end
  end

  // carry-save sum of the shifted partial products, then one carry-propagate add
  logic [FULL-1:0] row [4];
  logic [FULL-1:0] sum_1;
  logic [FULL-1:0] carry_1;
  logic [FULL-1:0] sum_2;
  logic [FULL-1:0] carry_2;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      row[index] = FULL'(partial[index]) << (PIECE * index);
    end
  end

  assign sum_1 = row[0] ^ row[1] ^ row[2];
  assign carry_1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_2 = sum_1 ^ carry_1 ^ row[3];
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & row[3]) | (carry_1 & row[3])) << 1;

  always_ff @(posedge clk) begin
    product <= $signed(sum_2 + carry_2);
  end

endmodule
