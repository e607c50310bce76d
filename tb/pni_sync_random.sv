// Stands in for rtl/pni_sync.sv in the crossing bench. A bit whose input
// changed since the last edge takes the old or the new value at random, as a
// first stage may resolve either way.
module pni_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] d_last;

  // changes seen and changes taken one edge late, read by the benches
  int unsigned changes = 0;
  int unsigned late = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != d_last[i]) begin
          changes++;
          if ($urandom_range(1, 0) == 1) begin
            stage1[i] <= d_last[i];
            late++;
          end else begin
            stage1[i] <= d[i];
          end
        end else begin
          stage1[i] <= d[i];
        end
      end
      stage2 <= stage1;
    end
    d_last <= d;
  end

  assign q = stage2;

endmodule
