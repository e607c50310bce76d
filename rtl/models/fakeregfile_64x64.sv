module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // fault injection for the bench, off unless +stuck_regfile is given
  logic [63:0] stuck_set;
  logic [63:0] stuck_clear;

  initial begin
    string path;
    string where;
    int bit_index;
    int value;
    stuck_set = '0;
    stuck_clear = '0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_regfile=%s", where) && $value$plusargs("stuck_bit=%d", bit_index) &&
        $value$plusargs("stuck_value=%d", value))
      for (int i = 0; i + where.len() <= path.len(); i++)
        if (path.substr(i, i + where.len() - 1) == where) begin
          stuck_set = 64'(value != 0) << bit_index;
          stuck_clear = 64'(value == 0) << bit_index;
        end
  end

  // a read and a write of one address on the same edge return the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~stuck_clear) | stuck_set;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index]) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

endmodule
