`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_expect.svh"

  localparam int CYCLES = 3 * LONGEST + 16;
  localparam real HALF_PERIOD = 5.0;
  // a delay search over fewer bits than this could match a random stream by chance
  localparam int MIN_OVERLAP = 64;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES + 1];
  logic observed [CHAINS][CYCLES];

  `include "scan_dut.svh"

  always #HALF_PERIOD shift_clock = ~shift_clock;

  // xorshift32, a separate seed for each chain so that crossed chains show
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  function automatic int wrong_bits(int chain, int length, bit inverts);
    int count;
    count = 0;
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle + 1 - length] ^ inverts))
        count++;
    end
    return count;
  endfunction

  function automatic int first_wrong(int chain, int length, bit inverts);
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle + 1 - length] ^ inverts))
        return cycle;
    end
    return -1;
  endfunction

  function automatic bit follows(int chain, int source, int length, bit inverts);
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[source][cycle + 1 - length] ^ inverts))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // which scan_in, delay and polarity the output follows instead
  string diagnosis;
  string sense [2] = '{"in phase", "inverting"};

  task automatic diagnose(int chain);
    int unknown;
    unknown = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Icarus returns 1 from $isunknown on these elements inside an automatic task
      if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1)
        unknown++;
    end
    diagnosis = $sformatf("output follows no scan_in, %0d of %0d samples unknown", unknown, CYCLES);
    for (int source = CHAINS - 1; source >= 0; source--) begin
      for (int length = CYCLES - MIN_OVERLAP; length >= 1; length--) begin
        for (int inverts = 0; inverts < 2; inverts++) begin
          if (follows(chain, source, length, inverts))
            diagnosis = $sformatf("output follows scan_in[%0d] through %0d flops, %s", source, length,
                                  sense[inverts]);
        end
      end
    end
  endtask

  initial begin
    int failed;
    int flops;
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];

    // a bit applied before rising edge k shows on scan_out after edge k + length - 1
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      length = chain_length(chain);
      if (length < 1) begin
        diagnose(chain);
        $display("chain %2d  not traced  FAIL, %s", chain, diagnosis);
        failed++;
        continue;
      end
      flops += length;
      wrong = wrong_bits(chain, length, chain_inverts(chain));
      if (wrong == 0) begin
        $display("chain %2d  %-9s %4d flops  %-9s  %4d bits  pass", chain, chain_clock(chain), length,
                 sense[chain_inverts(chain)], CYCLES - length + 1);
      end else begin
        diagnose(chain);
        $display("chain %2d  %-9s %4d flops  %-9s  %4d bits  FAIL, %0d wrong from cycle %0d, %s", chain,
                 chain_clock(chain), length, sense[chain_inverts(chain)],
                 CYCLES - length + 1, wrong, first_wrong(chain, length, chain_inverts(chain)), diagnosis);
        failed++;
      end
    end

    $display("scan shift: %0d chains, %0d flops, %0d shift cycles at %0.0f MHz, %0d pass, %0d fail",
             CHAINS, flops, CYCLES, 1000.0 / (2 * HALF_PERIOD), CHAINS - failed, failed);
    if (failed != 0)
      $fatal(1, "scan shift FAIL");
    $display("scan shift PASS");
    $finish;
  end

endmodule
