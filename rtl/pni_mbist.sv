module pni_mbist #(
  parameter int ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   active,
  output logic                   done,
  output logic [2*ENGINES-1:0]   fail,
  output logic                   tp_rd_en,
  output logic [5:0]             tp_rd_addr,
  output logic                   tp_wr_en,
  output logic [5:0]             tp_wr_addr,
  output logic [63:0]            tp_wr_data,
  output logic                   sp_en,
  output logic                   sp_we,
  output logic [5:0]             sp_addr,
  output logic [20:0]            sp_wdata,
  input  logic [ENGINES*64-1:0]  tp_rd_data,
  input  logic [ENGINES*21-1:0]  sp_rd_data
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [5:0] step;
  logic       second_op;

  // march c- element decode
  logic two_ops;
  logic descending;
  logic read_value;
  logic write_value;
  logic op_write;
  logic op_data;
  logic [5:0] op_addr;
  logic last_op;

  assign two_ops     = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign op_write    = (element == 3'd0) || second_op;
  assign op_data     = op_write ? write_value : read_value;
  assign op_addr     = descending ? ~step : step;
  assign last_op     = (element == LAST_ELEMENT) && (step == 6'd63);

  // sequence state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      element   <= 3'd0;
      step      <= 6'd0;
      second_op <= 1'b0;
    end else if (start && !active) begin
      running   <= 1'b1;
      element   <= 3'd0;
      step      <= 6'd0;
      second_op <= 1'b0;
    end else if (running) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        step      <= step + 6'd1;
        if (step == 6'd63) begin
          element <= element + 3'd1;
        end
        if (last_op) begin
          running <= 1'b0;
        end
      end
    end
  end

  // macro controls
  logic       read_en;
  logic       write_en;
  logic [5:0] macro_addr;
  logic       write_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en    <= 1'b0;
      write_en   <= 1'b0;
      macro_addr <= 6'd0;
      write_bit  <= 1'b0;
    end else begin
      read_en    <= running && !op_write;
      write_en   <= running && op_write;
      macro_addr <= op_addr;
      write_bit  <= op_data;
    end
  end

  assign tp_rd_en   = read_en;
  assign tp_rd_addr = macro_addr;
  assign tp_wr_en   = write_en;
  assign tp_wr_addr = macro_addr;
  assign tp_wr_data = {64{write_bit}};
  assign sp_en      = read_en || write_en;
  assign sp_we      = write_en;
  assign sp_addr    = macro_addr;
  assign sp_wdata   = {21{write_bit}};

  // read check pipeline, three stages from issue to capture
  // the macro controls above are its first stage
  logic [2:1] check;
  logic [2:1] expected;
  logic [2:0] final_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check    <= 2'b00;
      expected <= 2'b00;
      final_op <= 3'b000;
    end else begin
      check    <= {check[1], read_en};
      expected <= {expected[1], write_bit};
      final_op <= {final_op[1:0], running && last_op};
    end
  end

  logic [ENGINES*64-1:0] tp_captured;
  logic [ENGINES*21-1:0] sp_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tp_captured <= '0;
      sp_captured <= '0;
    end else begin
      tp_captured <= tp_rd_data;
      sp_captured <= sp_rd_data;
    end
  end

  // compare in full width
  logic [2*ENGINES-1:0] mismatch;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_compare
    assign mismatch[2*engine]   = |(tp_captured[64*engine +: 64] ^ {64{expected[2]}});
    assign mismatch[2*engine+1] = |(sp_captured[21*engine +: 21] ^ {21{expected[2]}});
  end

  logic [2*ENGINES-1:0] error;
  logic [2*ENGINES-1:0] error_next;

  assign error_next = check[2] ? (error | mismatch) : error;

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
      fail   <= '0;
      error  <= '0;
    end else if (start && !active) begin
      active <= 1'b1;
      done   <= 1'b0;
      fail   <= '0;
      error  <= '0;
    end else begin
      error <= error_next;
      if (final_op[2]) begin
        active <= 1'b0;
        done   <= 1'b1;
        fail   <= error_next;
      end
    end
  end

endmodule
