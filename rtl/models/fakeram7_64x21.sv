module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  logic [20:0] memory [64];

  // fault injection for the bench, off unless +stuck_ram is given
  logic [20:0] stuck_set;
  logic [20:0] stuck_clear;

  initial begin
    string path;
    string where;
    int bit_index;
    int value;
    stuck_set = '0;
    stuck_clear = '0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_ram=%s", where) && $value$plusargs("stuck_bit=%d", bit_index) &&
        $value$plusargs("stuck_value=%d", value))
      for (int i = 0; i + where.len() <= path.len(); i++)
        if (path.substr(i, i + where.len() - 1) == where) begin
          stuck_set = 21'(value != 0) << bit_index;
          stuck_clear = 21'(value == 0) << bit_index;
        end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // the output holds through write cycles and while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= (memory[addr_in] & ~stuck_clear) | stuck_set;
    end
  end

endmodule
