--- a/tb/mmu_ref_model.sv
+++ b/tb/mmu_ref_model.sv
@@ -248,6 +248,10 @@
     int last_eop_cycle[NUM_QUEUES];
 
     bit drops_allowed;
+    // Port that wins the next same-bank conflict, while the bench can tell
+    int conflict_winner;
+    bit conflict_known;
+    int conflicts_seen;
     // Set while the bench knows that admission keeps every packet it writes
     bit admission_keeps_all;
     int next_packet_id;
@@ -297,6 +301,9 @@
       packets_admission_predicted = 0;
       cells_corrected = 0;
       cells_uncorrectable = 0;
+      conflict_winner = 0;
+      conflict_known = 1'b1;
+      conflicts_seen = 0;
     endfunction
 
     // Write side
@@ -435,6 +442,26 @@
       return OUTCOME_GRANT;
     endfunction
 
+    // A same-bank conflict goes to the port that lost the last one, port 0 first after a core reset.
+    // Judge one, then hand the next to its loser.
+    function string conflict_lost(int loser);
+      string text = "";
+      string turn = "having lost the one before";
+      if (conflicts_seen == 0)
+        turn = "the first after the core reset";
+      if (conflict_known && loser == conflict_winner)
+        text = $sformatf("deq%0d lost a same-bank conflict that was its turn to win, %s", loser, turn);
+      conflict_winner = loser;
+      conflict_known = 1'b1;
+      conflicts_seen++;
+      return text;
+    endfunction
+
+    // A refusal that may or may not have been a conflict leaves the next winner unknown
+    function void conflict_unknown();
+      conflict_known = 1'b0;
+    endfunction
+
     function void request_made(int queue);
       if (queue < NUM_QUEUES)
         outstanding[queue]++;
--- a/tb/suir_mmu_tb.sv
+++ b/tb/suir_mmu_tb.sv
@@ -7,9 +7,6 @@
   import mmu_pkg::*;
   import mmu_ref_model::*;
 
-  // Port 0 wins a same-bank conflict in the base revision
-  localparam bit PORT0_WINS = 1'b1;
-
   // Cycles after a packet's last cell before a request must find it
   localparam int SETTLE = 16;
   localparam int NONEMPTY_SETTLE = 20;
@@ -269,7 +266,8 @@
   typedef enum int {
     READY_HIGH,
     READY_RANDOM,
-    READY_BURSTS
+    READY_BURSTS,
+    READY_LOW
   } ready_mode_e;
 
   typedef struct packed {
@@ -320,6 +318,18 @@
   int conflict_losses = 0;
   int conflict_followups = 0;
   int conflict_triples = 0;
+  int conflicts_lost_by [2] = '{0, 0};
+  int conflicts_judged = 0;
+  int conflicts_repeated = 0;
+  int conflicts_apart = 0;
+  int conflicts_since_reset = 0;
+  int last_conflict_cycle = -1000;
+  int replay_refusals = 0;
+  bit two_bank_pair [int];
+
+  // Granted cells of each port due at the output in recent cycles, and the start of a held cell
+  bit due_at [2][64];
+  int held_since [2] = '{-1, -1};
   int latency_min = 1000000;
   int latency_max = -1;
   int cells_transferred = 0;
@@ -457,6 +467,13 @@
       last_queue_activity[queue] = -1000;
       nonempty_zero_run[queue] = 0;
     end
+    for (int port = 0; port < 2; port++) begin
+      held_since[port] = -1;
+      for (int index = 0; index < 64; index++)
+        due_at[port][index] = 1'b0;
+    end
+    conflicts_since_reset = 0;
+    last_conflict_cycle = -1000;
     refused_bad_expected = 0;
     overflow_expected = 0;
     overflow_exact = 1'b1;
@@ -529,9 +546,60 @@
     return 1'b0;
   endfunction
 
+  // A replay may have refused a request, when a granted cell of the port was due by the request's
+  // arbitration cycle and has not been taken
+  function automatic bit replay_risk(int port);
+    foreach (granted_cells[port][index])
+      if (granted_cells[port][index].request_cycle + CELL_LATENCY < cycle)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A replay surely refused it, when the output has held a cell since before another granted cell
+  // was due and still held it in the request's arbitration cycle
+  function automatic bit replay_certain(int port, int request_cycle);
+    if (held_since[port] < 0)
+      return 1'b0;
+    for (int due = held_since[port] + 2; due <= request_cycle - 1; due++)
+      if (due_at[port][due & 63])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Follow the turn of same-bank conflicts. A refusal beside a grant of the other port that nothing
+  // else explains was a conflict, one that a replay may explain leaves the turn unknown, and a
+  // refusal for a replay takes part in no conflict.
+  task automatic follow_conflicts(request_t request [2], logic [1:0] grant_now, outcome_e alone [2]);
+    string text;
+    for (int port = 0; port < 2; port++) begin
+      if (grant_now[port] || !grant_now[1-port])
+        continue;
+      if (alone[port] == OUTCOME_GRANT) begin
+        if (model.conflict_known) begin
+          conflicts_judged++;
+          if (last_conflict_cycle == cycle - 1)
+            conflicts_repeated++;
+          else
+            conflicts_apart++;
+        end
+        text = model.conflict_lost(port);
+        if (text != "")
+          fail($sformatf("request of cycle %0d: %s", request[port].cycle, text));
+        last_conflict_cycle = cycle;
+        conflicts_since_reset++;
+      end else if (alone[port] == OUTCOME_EITHER) begin
+        if (replay_certain(port, request[port].cycle))
+          replay_refusals++;
+        else
+          model.conflict_unknown();
+      end
+    end
+  endtask
+
   task automatic check_grants(logic [1:0] grant_now, bit judged);
     request_t request [2];
     bit has_request [2];
+    outcome_e alone [2];
     bit conflict;
     bit would_grant;
     outcome_e outcome;
@@ -553,6 +621,7 @@
     end
 
     for (int port = 0; port < 2; port++) begin
+      alone[port] = OUTCOME_REFUSE;
       if (!has_request[port]) begin
         if (judged && grant_now[port])
           fail($sformatf("deq%0d_grant high with no request three cycles before", port));
@@ -563,7 +632,10 @@
         model.request_resolved(queue, 1'b0);
         continue;
       end
-      conflict = has_request[1-port] && grant_now[1-port] && (port == 1 || !PORT0_WINS);
+      conflict = has_request[1-port] && grant_now[1-port];
+      alone[port] = model.expected_outcome(port, queue, request[port].cycle,
+                                           request[port].core_ready && core_phase == CORE_READY, 1'b1, 1'b0,
+                                           replay_risk(port), SETTLE, free_reason);
       outcome = model.expected_outcome(port, queue, request[port].cycle,
                                        request[port].core_ready && core_phase == CORE_READY,
                                        strict_grants, conflict, replay_possible(port) || replay_possible(1 - port),
@@ -582,6 +654,7 @@
         would_grant = free_outcome == OUTCOME_GRANT;
         if (would_grant) begin
           conflict_losses++;
+          conflicts_lost_by[port]++;
           if (requests[port].size() > 0 && requests[port][0].cycle == request[port].cycle + 1 &&
               requests[port][0].queue == queue) begin
             conflict_followups++;
@@ -594,6 +667,7 @@
 
       model.request_resolved(queue, grant_now[port]);
       if (grant_now[port]) begin
+        due_at[port][(request[port].cycle + CELL_LATENCY) & 63] = 1'b1;
         granted_cells[port].push_back('{request_cycle: request[port].cycle, queue: queue, presented: 1'b0});
         grants[port]++;
         if (request[port].cycle >= window_start && request[port].cycle < window_end)
@@ -604,6 +678,11 @@
           note($sformatf("deq%0d request for queue %0d in cycle %0d refused", port, queue, request[port].cycle));
       end
     end
+    if (judged && has_request[0] && has_request[1]) begin
+      if (two_bank_pair.exists(request[0].cycle) && grant_now != 2'b11)
+        fail($sformatf("requests of cycle %0d for cells of two banks were not both granted", request[0].cycle));
+      follow_conflicts(request, grant_now, alone);
+    end
   endtask
 
   // Output ready
@@ -611,6 +690,7 @@
     for (int port = 0; port < 2; port++) begin
       case (ready_mode[port])
         READY_RANDOM: out_ready[port] = !chance(ready_low_percent);
+        READY_LOW: out_ready[port] = 1'b0;
         READY_BURSTS: begin
           if (ready_burst_left[port] > 0) begin
             ready_burst_left[port]--;
@@ -693,6 +773,11 @@
           fail($sformatf("out%0d: no cell %0d cycles after the granted request of cycle %0d for queue %0d",
                          port, cycle - entry.request_cycle, entry.request_cycle, entry.queue));
       end
+      if (!(valid_now[port] && !out_ready[port]))
+        held_since[port] = -1;
+      else if (held_since[port] < 0)
+        held_since[port] = cycle;
+      due_at[port][(cycle + 32) & 63] = 1'b0;
       previous_valid[port] = valid_now[port];
       previous_ready[port] = out_ready[port];
       previous_data[port] = data_now[port];
@@ -1559,6 +1644,8 @@
       return;
     note($sformatf("%0d cells transferred, %0d and %0d grants, %0d and %0d refusals, %0d core and %0d ring resets",
                    cells_transferred, grants[0], grants[1], refusals[0], refusals[1], core_resets, ring_resets));
+    note($sformatf("%0d same-bank conflicts judged, %0d refusals for a replay beside a grant", conflicts_judged,
+                   replay_refusals));
     finished = 1'b1;
     $display("BENCH PASS");
     $finish;
@@ -1668,7 +1755,8 @@
       int queue_b = random_port_queue(1);
       int grants_before = grants[0];
       int refusals_before = refusals[0];
-      int losses_before = conflict_losses;
+      int losses_before [2] = conflicts_lost_by;
+      int lost;
       write_packet(0, queue_a, 64);
       write_packet(0, queue_b, 64);
       wait_settled(2000);
@@ -1678,9 +1766,14 @@
       focus(1, queue_b, 2);
       wait_reads_done(2000);
       wait_focus_done(2000);
-      if (grants[0] - grants_before != 64 || refusals[0] != refusals_before)
-        fail($sformatf("deq0: %0d of 64 back-to-back requests granted", grants[0] - grants_before));
-      note($sformatf("directed: port 1 lost %0d conflicts", conflict_losses - losses_before));
+      lost = conflicts_lost_by[0] - losses_before[0];
+      if (grants[0] - grants_before != 64 - lost || refusals[0] - refusals_before != lost)
+        fail($sformatf("deq0: %0d of 64 back-to-back requests granted and %0d lost to conflicts",
+                       grants[0] - grants_before, lost));
+      note($sformatf("directed: port 0 lost %0d conflicts and port 1 lost %0d", lost,
+                     conflicts_lost_by[1] - losses_before[1]));
+      focus(0, queue_a, 0);
+      wait_focus_done(2000);
     end
     wait_quiet(2000);
 
@@ -1724,6 +1817,7 @@
     $display("FIGURE directed_writes_per_cycle %0.3f", writes_per_cycle);
     drain(4000);
     directed_link_bursts();
+    directed_link_queue();
     check_counters_quiet(no_baseline, 0);
   endtask
 
@@ -1768,6 +1862,147 @@
     end
   endtask
 
+  // Both lanes into the link-write queue of bank 0. From a settled empty buffer the steering sends every
+  // fourth cell of write port 0 to bank 0, so the last LISTS cells of each tail queue lie there, and every
+  // cell of the packets appended next writes its link into bank 0.
+  task automatic directed_link_queue();
+    int tails [4];
+    int filler = PORT_QUEUES - 1;
+    note("directed: link writes from both write ports into bank 0");
+    read_mode[0] = READ_IDLE;
+    read_mode[1] = READ_IDLE;
+    if (cells_in_buffer() != 0)
+      fail("bench meant to fill the link-write queue of bank 0 from an empty buffer");
+    foreach (tails[index])
+      tails[index] = index * (PORT_QUEUES / 4 + 1);
+
+    // Let the frees of the last drain reach the steering
+    wait_cycles(LINK_PAUSE);
+
+    // Build the tails from write port 0 alone
+    for (int step = 0; step < 4 * LISTS * $size(tails); step++)
+      write_script[0].push_back('{queue: (step % 4 == 0) ? tails[(step / 4) % $size(tails)] : filler, length: 1});
+    write_mode[0] = WRITE_SCRIPT;
+    write_mode[1] = WRITE_IDLE;
+    wait_writes_done(2000);
+
+    // Append a packet of LISTS cells to each tail, two from each write port
+    foreach (tails[index])
+      write_script[index % 2].push_back('{queue: tails[index], length: LISTS});
+    write_mode[0] = WRITE_SCRIPT;
+    write_mode[1] = WRITE_SCRIPT;
+    wait_writes_done(2000);
+    write_mode[0] = WRITE_IDLE;
+    write_mode[1] = WRITE_IDLE;
+
+    // Read only after the pause, so that every link comes from the register file
+    wait_cycles(LINK_PAUSE);
+    drain(4000);
+  endtask
+
+  // Write one-cell packets from write port 0 alone, one in each cycle from an empty buffer. The steering
+  // then takes the banks in turn, so the cells of the two queues, every fourth cell, share one bank.
+  // The fillers take the other banks.
+  task automatic same_bank_setup(int queue0, int queue1, int filler0, int filler1, int cells);
+    if (cells_in_buffer() != 0)
+      fail("bench meant to start the same-bank queues from an empty buffer");
+    for (int index = 0; index < cells; index++) begin
+      write_packet(0, (index % 2 == 0) ? queue0 : queue1, 1);
+      write_packet(0, filler0, 1);
+      write_packet(0, filler1, 1);
+      write_packet(0, filler0, 1);
+    end
+    wait_settled(4000);
+    write_mode[0] = WRITE_IDLE;
+  endtask
+
+  // Request in the next cycle, -1 for no request
+  task automatic request_pair(int queue0, int queue1);
+    read_script[0] = '{queue0};
+    read_script[1] = '{queue1};
+    read_mode[0] = READ_SCRIPT;
+    read_mode[1] = READ_SCRIPT;
+    wait_cycles(1);
+  endtask
+
+  task automatic request_pairs(int queue0, int queue1, int count);
+    repeat (count)
+      request_pair(queue0, queue1);
+  endtask
+
+  // Same-bank conflicts in a row and apart, the turn kept across idle cycles, one-port cycles and
+  // pairs on two banks
+  task automatic conflict_turns(int queue0, int queue1, int filler0, int filler1);
+    int judged_before = conflicts_judged;
+    int repeated_before = conflicts_repeated;
+    int apart_before = conflicts_apart;
+    note($sformatf("conflict: queues %0d and %0d with all their cells in one bank, requested in every cycle",
+                   queue0, queue1));
+    request_pairs(queue0, queue1, 24);
+    note("conflict: same-bank pairs apart, with idle cycles, one port alone and pairs on two banks between them");
+    for (int round = 0; round < 9; round++) begin
+      request_pair(queue0, queue1);
+      request_pair(-1, -1);
+      request_pair(queue0, queue1);
+      request_pair(queue0, -1);
+      two_bank_pair[cycle + 1] = 1'b1;
+      request_pair(filler0, queue1);
+      request_pair(queue0, queue1);
+      request_pair(-1, queue1);
+    end
+    request_pairs(-1, -1, 12);
+    note($sformatf("conflict: %0d conflicts judged, %0d in consecutive cycles and %0d apart",
+                   conflicts_judged - judged_before, conflicts_repeated - repeated_before,
+                   conflicts_apart - apart_before));
+    if (conflicts_repeated - repeated_before < 20 || conflicts_apart - apart_before < 20)
+      fail("too few same-bank conflicts were judged in a row or apart");
+  endtask
+
+  // Conflicts while one port stalls: first with its cells still in flight, then while it replays
+  task automatic conflict_stalls(int queue0, int queue1);
+    int queues [2] = '{queue0, queue1};
+    int judged_before;
+    int replay_before;
+    int due;
+    for (int stalled = 1; stalled >= 0; stalled--) begin
+      note($sformatf("conflict: same-bank conflicts while out%0d_ready is low and no cell of it is due", stalled));
+      judged_before = conflicts_judged;
+      request_pairs(-1, -1, 10);
+      ready_mode[stalled] = READY_LOW;
+      request_pairs(queue0, queue1, 4);
+      ready_mode[stalled] = READY_HIGH;
+      request_pairs(-1, -1, 12);
+      if (conflicts_judged - judged_before < 3)
+        fail("too few conflicts were judged during the stall");
+
+      // Hold the first of three cells at the output, so that the other two wait for a replay
+      note($sformatf("conflict: port %0d replays while both ports request cells of one bank", stalled));
+      replay_before = replay_refusals;
+      for (int index = 0; index < 3; index++)
+        request_pair(stalled == 0 ? queue0 : -1, stalled == 1 ? queue1 : -1);
+      due = cycle - 2 + CELL_LATENCY;
+      wait_cycles(due - 1 - cycle);
+      ready_mode[stalled] = READY_LOW;
+      request_pairs(-1, -1, 6);
+      request_pairs(queue0, queue1, 5);
+      request_pairs(-1, -1, 6);
+      ready_mode[stalled] = READY_HIGH;
+      request_pairs(-1, -1, 30);
+      if (replay_refusals - replay_before != 5)
+        fail($sformatf("%0d of 5 requests of the replaying port were judged refused for the replay",
+                       replay_refusals - replay_before));
+      if (!model.conflict_known)
+        fail("bench lost the turn of the conflicts across the replay");
+
+      // The next conflict goes by the turn from before the replay
+      judged_before = conflicts_judged;
+      request_pairs(queue0, queue1, 6);
+      request_pairs(-1, -1, 4);
+      if (conflicts_judged - judged_before < 2)
+        fail("too few conflicts were judged after the replay");
+    end
+  endtask
+
   // Conflicts, back-to-back requests and the window depth
   task automatic run_conflict();
     int queue_b;
@@ -1782,6 +2017,16 @@
     int eop_a;
     int eop_b;
 
+    // Same-bank conflicts from queues whose cells all lie in one bank
+    queue_a = random_port_queue(0);
+    queue_b = random_port_queue(1);
+    queue_c = port_partner(queue_a);
+    queue_d = port_partner(queue_b);
+    same_bank_setup(queue_a, queue_b, queue_c, queue_d, 180);
+    conflict_turns(queue_a, queue_b, queue_c, queue_d);
+    conflict_stalls(queue_a, queue_b);
+    drain(4000);
+
     sop_noise = 1'b1;
     queue_noise = 1'b1;
 
@@ -2638,11 +2883,44 @@
       fail("pushout dropped nothing on a credit stall with threshold 0");
   endtask
 
+  // A core reset after a conflict that port 1 lost, so that port 1 would win the next, while port 0
+  // requests in every cycle. The first conflict after the reset goes to port 0 all the same.
+  task automatic reset_conflict_turn();
+    int queue_a = random_port_queue(0);
+    int queue_b = random_port_queue(1);
+    int queue_c = port_partner(queue_a);
+    int queue_d = port_partner(queue_b);
+    int judged_before;
+    note("reset_core: one same-bank conflict, then a core reset while port 0 requests");
+    same_bank_setup(queue_a, queue_b, queue_c, queue_d, 20);
+    request_pairs(queue_a, queue_b, 1);
+    request_pairs(-1, -1, 3);
+    if (!model.conflict_known || model.conflict_winner != 1 || conflicts_since_reset != 1)
+      fail("bench meant to see one conflict lost by port 1 before the core reset");
+    request_pairs(queue_a, -1, 4);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    request_pairs(queue_a, -1, CORE_RESET_CYCLES + 2);
+    read_mode[0] = READ_IDLE;
+    read_mode[1] = READ_IDLE;
+    wait_core_ready();
+    wait_cycles(20);
+    note("reset_core: the first same-bank conflict after the core reset");
+    judged_before = conflicts_judged;
+    same_bank_setup(queue_a, queue_b, queue_c, queue_d, 20);
+    request_pairs(queue_a, queue_b, 1);
+    request_pairs(-1, -1, 3);
+    if (conflicts_judged - judged_before != 1 || conflicts_since_reset != 1)
+      fail("the same-bank pair after the core reset did not conflict");
+    drain(4000);
+    check_counters_quiet(no_baseline, 0);
+  endtask
+
   // Core reset alone
   task automatic run_reset_core();
     logic [31:0] values [12];
     logic [31:0] status;
 
+    reset_conflict_turn();
     note("reset_core: two configuration writes, then a core reset in mid-traffic");
     configure(ADDR_PUSHOUT_THRESHOLD, 32'd300);
     configure(ADDR_CLASS_FACTOR0, 32'h0049_2492);
--- a/tests/unit/top_units_tb.sv
+++ b/tests/unit/top_units_tb.sv
@@ -945,6 +945,154 @@
     step(10);
   endtask
 
+  // One same-bank pair of lookups, checked against the port whose turn it is
+  int pair_index = 0;
+
+  task automatic conflict_pair(input int bank, input int winner, input string what);
+    logic [CELL_W-1:0] pair_cell[2];
+    pair_cell[0] = make_cell(bank, 100 + pair_index % 100);
+    pair_cell[1] = make_cell(bank, 200 - pair_index % 100);
+    pair_index++;
+    set_lookup(0, 1, 0, 0, 3'b001, pair_cell[0], pair_cell[0], pair_cell[0]);
+    set_lookup(1, 1, 0, 0, 3'b001, pair_cell[1], pair_cell[1], pair_cell[1]);
+    step();
+    expect_grant(winner, 1, 0, pair_cell[winner], what);
+    expect_grant(1 - winner, 0, 0, pair_cell[1 - winner], what);
+    clear_lookups();
+  endtask
+
+  // Lookups that meet no conflict leave the turn where it is
+  task automatic pair_apart(input logic [CELL_W-1:0] cell0, input logic [CELL_W-1:0] cell1, input bit grant0,
+                            input bit grant1, input string what);
+    set_lookup(0, 1, 0, 0, 3'b001, cell0, cell0, cell0);
+    set_lookup(1, 1, 0, 0, 3'b001, cell1, cell1, cell1);
+    step();
+    check(gr_grant[0] == grant0 && gr_grant[1] == grant1, what);
+    clear_lookups();
+  endtask
+
+  task automatic test_conflict_turns();
+    align();
+    $display("arbiter conflict turns");
+    // Port 0 won the first conflict after reset, in the test before
+    conflict_pair(2, 1, "port 1 wins the conflict after the one it lost");
+    conflict_pair(2, 0, "port 0 wins the next conflict in the next cycle");
+    conflict_pair(0, 1, "turns alternate on another bank");
+    step();
+    conflict_pair(3, 0, "an idle cycle keeps the turn");
+    set_lookup(1, 1, 0, 0, 3'b001, make_cell(3, 60), make_cell(3, 60), make_cell(3, 60));
+    step();
+    clear_lookups();
+    check(gr_grant[1], "port 1 granted alone");
+    conflict_pair(1, 1, "a lookup of one port keeps the turn");
+    pair_apart(make_cell(1, 61), make_cell(2, 62), 1'b1, 1'b1, "lookups on two banks are both granted");
+    pair_apart(make_cell(0, 63), make_cell(3, 64), 1'b1, 1'b1, "lookups on two banks are both granted");
+    pair_apart(make_cell(2, 65), make_cell(1, 66), 1'b1, 1'b1, "lookups on two banks are both granted");
+    conflict_pair(1, 0, "pairs on two banks keep the turn");
+
+    // A refusal for another cause is no conflict
+    set_lookup(0, 1, 0, 0, 3'b000, make_cell(2, 67), make_cell(2, 67), make_cell(2, 67));
+    set_lookup(1, 1, 0, 0, 3'b001, make_cell(2, 68), make_cell(2, 68), make_cell(2, 68));
+    step();
+    clear_lookups();
+    check(!gr_grant[0] && gr_grant[1], "port 1 granted beside an invalid candidate on its bank");
+    conflict_pair(0, 1, "an invalid candidate on the same bank keeps the turn");
+    init_done = 4'b0111;
+    step(2);
+    for (int k = 0; k < 3; k++) begin
+      set_lookup(0, 1, 0, 0, 3'b001, make_cell(3, 69), make_cell(3, 69), make_cell(3, 69));
+      set_lookup(1, 1, 0, 0, 3'b001, make_cell(3, 70), make_cell(3, 70), make_cell(3, 70));
+      step();
+      check(!gr_grant[0] && !gr_grant[1], "no grant while core_ready is low");
+    end
+    clear_lookups();
+    init_done = 4'b1111;
+    step(2);
+    conflict_pair(0, 0, "same-bank lookups while core_ready is low keep the turn");
+
+    // A port that waits for a replay takes part in no conflict
+    for (int k = 0; k < 3; k++) begin
+      set_lookup(0, 1, 0, 0, 3'b001, make_cell(1, 71 + k), make_cell(1, 71 + k), make_cell(1, 71 + k));
+      step();
+      check(gr_grant[0], $sformatf("cell %0d granted before the stall", 71 + k));
+    end
+    clear_lookups();
+    step(3);
+    out_ready[0] = 1'b0;
+    step(4);
+    check(replay_pending[0], "cells wait for a replay behind the held cell");
+    for (int k = 0; k < 3; k++) begin
+      set_lookup(0, 1, 0, 0, 3'b001, make_cell(2, 80 + k), make_cell(2, 80 + k), make_cell(2, 80 + k));
+      set_lookup(1, 1, 0, 0, 3'b001, make_cell(2, 90 + k), make_cell(2, 90 + k), make_cell(2, 90 + k));
+      step();
+      check(!gr_grant[0] && gr_grant[1], "port 1 granted on the bank of a port that waits for a replay");
+    end
+    clear_lookups();
+    out_ready[0] = 1'b1;
+    step(20);
+    check(!replay_pending[0], "replay finished");
+    conflict_pair(2, 1, "lookups of a replaying port keep the turn");
+    step(10);
+  endtask
+
+  // Requests refused for a drop link read that claims their bank and port take part in no conflict
+  task automatic test_conflict_claims();
+    int winner;
+    align();
+    $display("arbiter conflict turns beside a claiming drop link read");
+    set_lookup(0, 1, 0, 0, 3'b001, make_cell(3, 150), make_cell(3, 150), make_cell(3, 150));
+    set_lookup(1, 1, 0, 0, 3'b001, make_cell(3, 151), make_cell(3, 151), make_cell(3, 151));
+    step();
+    clear_lookups();
+    check(gr_grant[0] != gr_grant[1], "one port wins a same-bank conflict");
+    winner = gr_grant[0] ? 1 : 0;
+
+    // Clear the drop count, then refuse a drop of port 0 twice while port 0 takes cells
+    dr_valid = 1'b1;
+    dr_cell = make_cell(0, 152);
+    dr_port = 1'b0;
+    step();
+    check(dr_grant, "drop link read on an idle bank");
+    dr_cell = make_cell(1, 153);
+    for (int k = 0; k < 2; k++) begin
+      set_lookup(0, 1, 0, 0, 3'b001, make_cell(2, 154 + k), make_cell(2, 154 + k), make_cell(2, 154 + k));
+      step();
+      check(gr_grant[0] && !dr_grant, "the drop link read waits while its port takes a cell");
+    end
+
+    // Both ports ask for the drop's bank when it claims the bank and port 0
+    set_lookup(0, 1, 0, 0, 3'b001, make_cell(1, 156), make_cell(1, 156), make_cell(1, 156));
+    set_lookup(1, 1, 0, 0, 3'b001, make_cell(1, 157), make_cell(1, 157), make_cell(1, 157));
+    step();
+    clear_lookups();
+    check(dr_grant && !gr_grant[0] && !gr_grant[1], "the claiming drop link read refuses both same-bank lookups");
+    conflict_pair(3, winner, "lookups refused for a claiming drop link read keep the turn");
+    step(10);
+  endtask
+
+  // A core reset alone gives the next conflict to port 0
+  task automatic test_conflict_reset();
+    align();
+    $display("arbiter conflict turn after a core reset");
+    // Leave the turn with port 1
+    set_lookup(0, 1, 0, 0, 3'b001, make_cell(1, 30), make_cell(1, 30), make_cell(1, 30));
+    set_lookup(1, 1, 0, 0, 3'b001, make_cell(1, 31), make_cell(1, 31), make_cell(1, 31));
+    step();
+    clear_lookups();
+    check(gr_grant[0] != gr_grant[1], "one port wins the conflict before the reset");
+    if (gr_grant[1]) begin
+      conflict_pair(1, 0, "port 0 wins the conflict after the one it lost");
+    end
+    #0.3 raw_rst_n = 1'b0;
+    step(8);
+    raw_rst_n = 1'b1;
+    while (!core_ready) begin
+      step();
+    end
+    conflict_pair(1, 0, "the first conflict after a core reset goes to port 0");
+    step(10);
+  endtask
+
   task automatic test_replay_priority();
     align();
     $display("replay read priority");
@@ -1472,8 +1620,10 @@
     test_ring_basic();
     test_initial_credits();
     test_arbiter();
+    test_conflict_turns();
     test_replay_priority();
     test_read_bounds();
+    test_conflict_claims();
     test_stream();
     test_ingress();
     overflow_total = 32'(overflow_seen);
@@ -1482,6 +1632,7 @@
     test_snapshot_pair();
     test_ring_reset();
     test_core_reset();
+    test_conflict_reset();
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
   end
