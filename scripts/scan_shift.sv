`include "scan_dut.svh"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int FLOPS [CHAINS] = `SCAN_FLOPS;
  localparam int LENGTH [CHAINS] = `SCAN_LENGTHS;
  localparam bit INVERTS [CHAINS] = `SCAN_INVERTS;
  localparam int PATTERN = 128;

  logic              scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT

  // 100 MHz scan clock, first rising edge at 5 ns
  always #5 scan_clock = !scan_clock;

  // shift pattern
  // every chain starts with 0011010 and goes on with its own LFSR, so
  // that a chain one flop short or long, or fed from another chain, differs
  function automatic int longest_chain();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int CYCLES = LONGEST + PATTERN + 1;
  localparam bit PREFIX [7] = '{0, 0, 1, 1, 0, 1, 0};

  bit stream [CHAINS][CYCLES];

  function automatic void make_streams();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'(chain) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 7) begin
          stream[chain][cycle] = PREFIX[cycle];
        end else begin
          state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
          stream[chain][cycle] = state[31];
        end
      end
    end
  endfunction

  // no initializer on a declaration inside a loop, since Verilator 5.046
  // runs it only once
  int position;
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failed;

  // drive before each rising edge, sample after the falling edge, where
  // the lockup latches have passed the last flop on
  initial begin
    make_streams();
    foreach (wrong[chain]) begin
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];
    #2.5;
    for (int cycle = 0; cycle < LONGEST + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - LENGTH[chain];
        if (position >= 0 && position < PATTERN) begin
          if (scan_out[chain] !== (stream[chain][position] ^ INVERTS[chain])) begin
            if (first_wrong[chain] < 0) first_wrong[chain] = position;
            wrong[chain]++;
          end
        end
      end
      #5;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle + 1];
      #5;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d cycles, %0s, flushed", chain, FLOPS[chain], LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "not inverting");
      end else begin
        $display("chain %0d: does not flush in %0d cycles (%0d of %0d bits wrong, first at bit %0d)",
                 chain, LENGTH[chain], wrong[chain], PATTERN, first_wrong[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS %s: %0d chains", `SCAN_DESIGN, CHAINS);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL %s: %0d of %0d chains do not flush", `SCAN_DESIGN, failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
