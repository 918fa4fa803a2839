// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int PATTERN = 256;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT

  bit sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  function automatic int longest();
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > cycles)
        cycles = LENGTH[chain];
    return cycles;
  endfunction

  // Shift every chain at once: a random bit goes in before each rising edge, and a chain of
  // length L presents the bit sent L edges earlier, inverted where the chain inverts
  initial begin : shift
    automatic int seed = 1;
    automatic int cycles;
    automatic int failed = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = longest() + PATTERN;
    $display("scan shift: %s, %0d chains, %0d shift cycles, scan_en=1 test_mode=1", LEVEL, CHAINS, cycles);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan shift: chain %0d to scan_out[%0d], %0d flops, %s", chain, SCAN_OUTPUT[chain], LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = 1'($urandom);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(HALF_PERIOD);

      // Compare each chain's output over its window
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int age = cycle - LENGTH[chain];
        if (age >= 0 && age < PATTERN) begin
          automatic logic observed = scan_out[SCAN_OUTPUT[chain]];
          automatic logic expected = sent[chain][age] ^ INVERTED[chain];
          checked[chain]++;
          if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("scan shift: chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b (bit %0d sent)",
                       chain, cycle, SCAN_OUTPUT[chain], observed, expected, age);
          end
        end
      end

      clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      ring_clk = 1'b0;
      if ((cycle + 1) % 1000 == 0)
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], mismatches[chain]);
      if (checked[chain] != PATTERN || mismatches[chain] != 0)
        failed++;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL %s: %0d of %0d chains", LEVEL, failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS %s", LEVEL);
    end
    $finish;
  end

endmodule
