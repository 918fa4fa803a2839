// Unknown control outputs after reset

`timescale 1ns/1ps

module control_monitor
  import mmu_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic wr0_valid,
  input logic wr1_valid,
  input logic deq0_valid,
  input logic deq1_valid,
  input logic wr0_credit,
  input logic wr1_credit,
  input logic deq0_grant,
  input logic deq1_grant,
  input logic out0_valid,
  input logic out1_valid,
  input logic out0_eop,
  input logic out1_eop,
  input logic out0_error,
  input logic out1_error,
  input logic [NUM_QUEUES-1:0] qstat_nonempty,
  input logic ring_out_valid,
  input logic [RING_W-1:0] ring_out_data
);

  int cycles_wanted = 2000;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknowns = 0;
  int writes = 0;
  int requests = 0;
  int grants = 0;
  int presented = 0;
  int credits = 0;
  int ring_frames = 0;
  bit core_out_of_reset = 1'b0;
  bit ring_out_of_reset = 1'b0;

  initial begin
    void'($value$plusargs("control_cycles=%d", cycles_wanted));
    $display("control monitor: every control output checked for X and Z after each reset ends, %0d cycles",
             cycles_wanted);
  end

  function automatic void unknown(string name, logic [NUM_QUEUES-1:0] value, int cycle);
    unknowns++;
    if (unknowns <= 10)
      $display("control monitor: %s is %b at %0t ns, core cycle %0d after reset", name, value, $realtime, cycle);
    if (unknowns == 1)
      $error("control output unknown after reset");
  endfunction

  // Sample the core outputs in the middle of each cycle, once the reset has been seen released at an edge
  always @(posedge clk)
    core_out_of_reset <= (rst_n === 1'b1);

  always @(negedge clk) begin
    if (core_out_of_reset && rst_n === 1'b1) begin
      core_cycles++;
      if ($isunknown(wr0_credit)) unknown("wr0_credit", wr0_credit, core_cycles);
      if ($isunknown(wr1_credit)) unknown("wr1_credit", wr1_credit, core_cycles);
      if ($isunknown(deq0_grant)) unknown("deq0_grant", deq0_grant, core_cycles);
      if ($isunknown(deq1_grant)) unknown("deq1_grant", deq1_grant, core_cycles);
      if ($isunknown(out0_valid)) unknown("out0_valid", out0_valid, core_cycles);
      if ($isunknown(out1_valid)) unknown("out1_valid", out1_valid, core_cycles);
      if ($isunknown(out0_eop)) unknown("out0_eop", out0_eop, core_cycles);
      if ($isunknown(out1_eop)) unknown("out1_eop", out1_eop, core_cycles);
      if ($isunknown(out0_error)) unknown("out0_error", out0_error, core_cycles);
      if ($isunknown(out1_error)) unknown("out1_error", out1_error, core_cycles);
      if ($isunknown(qstat_nonempty)) unknown("qstat_nonempty", qstat_nonempty, core_cycles);
      writes += (wr0_valid === 1'b1) + (wr1_valid === 1'b1);
      requests += (deq0_valid === 1'b1) + (deq1_valid === 1'b1);
      grants += (deq0_grant === 1'b1) + (deq1_grant === 1'b1);
      presented += (out0_valid === 1'b1) + (out1_valid === 1'b1);
      credits += (wr0_credit === 1'b1) + (wr1_credit === 1'b1);
      if (core_cycles % 100 == 0)
        $display("control monitor: cycle %0d, %0d writes, %0d requests, %0d grants, %0d cells out, %0d unknown",
                 core_cycles, writes, requests, grants, presented, unknowns);
      if (core_cycles == cycles_wanted)
        $finish;
    end
  end

  // Ring outputs in the middle of each ring cycle
  always @(posedge ring_clk)
    ring_out_of_reset <= (ring_rst_n === 1'b1);

  always @(negedge ring_clk) begin
    if (ring_out_of_reset && ring_rst_n === 1'b1) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", ring_out_valid, core_cycles);
      if ($isunknown(ring_out_data)) unknown("ring_out_data", ring_out_data, core_cycles);
      ring_frames += (ring_out_valid === 1'b1);
    end
  end

  // A run without traffic on every port proves nothing
  final begin
    automatic bit traffic = writes > 0 && requests > 0 && grants > 0 && presented > 0 && credits > 0 && ring_frames > 0;
    $display("control monitor: %0d core and %0d ring cycles out of reset, %0d writes, %0d requests, %0d grants, %0d cells out, %0d credits, %0d ring frames",
             core_cycles, ring_cycles, writes, requests, grants, presented, credits, ring_frames);
    if (unknowns == 0 && traffic && core_cycles >= cycles_wanted)
      $display("FOUR STATE PASS: no control output unknown after reset");
    else
      $display("FOUR STATE FAIL: %0d unknown samples, %0d of %0d cycles%s", unknowns, core_cycles, cycles_wanted,
               traffic ? "" : ", not every port saw traffic");
  end

endmodule

bind suir_mmu control_monitor monitor (.*);
