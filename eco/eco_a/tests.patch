--- a/tb/mmu_ref_model.sv
+++ b/tb/mmu_ref_model.sv
@@ -76,6 +76,11 @@
     return queue % CLASSES;
   endfunction
 
+  // The two highest classes of each egress port are lossless, and pushout never drops their packets
+  function automatic bit queue_lossless(int queue);
+    return class_of_queue(queue) >= CLASSES - 2;
+  endfunction
+
   function automatic inject_e inject_of(logic [1:0] setting);
     if (setting == 2'd0)
       return INJECT_NONE;
@@ -84,7 +89,8 @@
     return INJECT_DOUBLE;
   endfunction
 
-  // Admission limit of a class, free * 2^k taken as a shift of free
+  // Admission limit of a class, free * 2^k taken as a shift of free. The free cells are FREE_CELLS
+  // alone, because cells reserved for eviction no longer count as free.
   function automatic int admission_limit(int free, int factor);
     if (factor >= 0)
       return free << factor;
@@ -182,6 +188,7 @@
     bit complete;
     bit bad_queue;
     bit admission_dropped;
+    bit admitted;
     int delivered;
     logic [DATA_W-1:0] data[$];
     inject_e inject[$];
@@ -196,6 +203,7 @@
       complete = 1'b0;
       bad_queue = queue >= NUM_QUEUES;
       admission_dropped = 1'b0;
+      admitted = 1'b0;
       delivered = 0;
     endfunction
   endclass
@@ -240,6 +248,8 @@
     int last_eop_cycle[NUM_QUEUES];
 
     bit drops_allowed;
+    // Set while the bench knows that admission keeps every packet it writes
+    bit admission_keeps_all;
     int next_packet_id;
 
     // Counts since the last core reset
@@ -256,6 +266,7 @@
 
     function new();
       drops_allowed = 1'b0;
+      admission_keeps_all = 1'b0;
       next_packet_id = 0;
       foreach (queue_packets[queue])
         queue_packets[queue] = new();
@@ -302,6 +313,7 @@
         open_packet[port] = new(next_packet_id, queue, port, cycle);
         next_packet_id++;
         open_packet[port].admission_dropped = refused_by_admission;
+        open_packet[port].admitted = admission_keeps_all && !refused_by_admission;
       end
       packet = open_packet[port];
       last_packet[port] = packet;
@@ -469,6 +481,10 @@
         if (skip < 0)
           skip = 0;
       end
+      for (int index = 0; index < skip; index++)
+        if (queue_lossless(queue) && packets.at(index).admitted)
+          return $sformatf("queue %0d of lossless class %0d lost packet %0d (%0d cells) to pushout", queue,
+                           class_of_queue(queue), packets.at(index).id, packets.at(index).length);
       for (int index = 0; index < skip; index++) begin
         packet = packets.pop();
         removed_cells[queue] += packet.length;
@@ -537,7 +553,7 @@
           if (packet.delivered > 0)
             return $sformatf("queue %0d: packet %0d stopped after %0d of %0d cells", queue, packet.id,
                              packet.delivered, packet.length);
-          if (!drops_allowed)
+          if (!drops_allowed || (queue_lossless(queue) && packet.admitted))
             return $sformatf("queue %0d: packet %0d of %0d cells (last cell written in cycle %0d) was never delivered",
                              queue, packet.id, packet.length, packet.eop_cycle);
           removed_cells[queue] += packet.length;
--- a/tb/suir_mmu_tb.sv
+++ b/tb/suir_mmu_tb.sv
@@ -2287,7 +2287,7 @@
     logic [31:0] after [12];
     int factor = factor_of_class(snapshot_value(values, ADDR_ACTIVE_CLASS_FACTOR0),
                                  snapshot_value(values, ADDR_ACTIVE_CLASS_FACTOR1), class_of_queue(queue));
-    int free = int'(snapshot_value(values, ADDR_FREE_CELLS)) + int'(snapshot_value(values, ADDR_RESERVED_CELLS));
+    int free = int'(snapshot_value(values, ADDR_FREE_CELLS));
     int count = model.remaining(queue);
     int limit = admission_limit(free, factor);
     bit keeps = admission_keeps(count, free, factor);
@@ -2361,6 +2361,60 @@
       fail("no snapshot showed RESERVED_CELLS above 0 while pushout ran");
   endtask
 
+  // Lossless queues hold the most cells while pushout runs, and only the other queues may lose packets
+  task automatic pushout_lossless();
+    logic [31:0] values [12];
+    logic [31:0] pushed_before;
+    int lossy [$];
+    int lossless [$];
+    int deadline;
+    bit left;
+
+    // Every count stays far below the free cells, so admission keeps every packet
+    note("pushout: lossless queues hold 40 cells each and the others one 6-cell packet, threshold 2040");
+    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
+      if (queue_lossless(queue))
+        lossless.push_back(queue);
+      else
+        lossy.push_back(queue);
+    end
+    foreach (lossless[index])
+      for (int packet = 0; packet < 4; packet++)
+        write_packet(index % 2, lossless[index], 10);
+    foreach (lossy[index])
+      write_packet(index % 2, lossy[index], 6);
+    model.admission_keeps_all = 1'b1;
+    wait_settled(4000);
+    model.admission_keeps_all = 1'b0;
+    wait_cycles(40);
+    take_snapshot(values);
+    pushed_before = snapshot_value(values, ADDR_DROPPED_PUSHOUT);
+
+    // Every packet outside the lossless classes goes, one reservation at a time
+    configure(ADDR_PUSHOUT_THRESHOLD, 32'd2040);
+    deadline = cycle + 4000;
+    do begin
+      wait_cycles(1);
+      left = 1'b0;
+      foreach (lossy[index])
+        left |= nonempty_seen[lossy[index]];
+    end while (left && cycle < deadline);
+    wait_cycles(300);
+    take_snapshot(values);
+    configure(ADDR_PUSHOUT_THRESHOLD, DEFAULT_PUSHOUT_THRESHOLD);
+
+    // The drain finds a lossless packet that was dropped
+    drain(6000);
+    if (left)
+      fail("pushout left packets in queues outside the lossless classes");
+    if (snapshot_value(values, ADDR_DROPPED_PUSHOUT) - pushed_before != lossy.size())
+      fail($sformatf("DROPPED_PUSHOUT rose by %0d with %0d packets outside the lossless classes",
+                     snapshot_value(values, ADDR_DROPPED_PUSHOUT) - pushed_before, lossy.size()));
+    note($sformatf("pushout: %0d packets dropped, none of the %0d lossless queues touched", lossy.size(),
+                   lossless.size()));
+    check_counters_quiet(no_baseline, 0);
+  endtask
+
   // Pushout near full and on a credit stall
   task automatic run_pushout();
     logic [31:0] baseline [12];
@@ -2372,6 +2426,7 @@
     strict_grants = 1'b0;
     store_limit_on = 1'b0;
 
+    pushout_lossless();
     note("pushout: threshold 1600, writes only, then reads as well");
     configure(ADDR_PUSHOUT_THRESHOLD, 32'd1600);
     start_workload(0);
--- a/tests/unit/mmu_qm_tb.sv
+++ b/tests/unit/mmu_qm_tb.sv
@@ -242,6 +242,7 @@
 
   // Free cells the banks report
   int  free_override = -1;
+  int  free_exact = -1;
   int  tracked = 0;
   int  pool_at [16];
 
@@ -268,6 +269,21 @@
   int ev_pushout = 0;
   int cand_while_not_ready = 0;
 
+  // Share a free count over the eight bank halves
+  function automatic int free_share(input int total, input int half);
+    return total / 8 + int'(half < total % 8);
+  endfunction
+
+  // The two highest classes of each egress port are lossless
+  function automatic bit lossless(input int queue);
+    return queue % CLASSES >= CLASSES - 2;
+  endfunction
+
+  // Admission limit: the free cells shifted by the class factor
+  function automatic int admission_limit(input int free, input int factor);
+    return (factor >= 0) ? free << factor : free >> -factor;
+  endfunction
+
   function automatic int bank_of(input logic [CELL_W-1:0] address);
     return int'(address[CELL_W-1:BANK_CELL_W]);
   endfunction
@@ -519,6 +535,8 @@
         end
       end
       check(reserve_queue >= 0, $sformatf("first drop read of cell %0d that heads no queue", dr_cell));
+      check(reserve_queue < 0 || !lossless(reserve_queue),
+            $sformatf("queue %0d of lossless class %0d reserved for eviction", reserve_queue, reserve_queue % CLASSES));
       if (reserve_queue >= 0) begin
         reserve_last = model_head[reserve_queue];
         while (!model_cell[reserve_queue][reserve_last % ALL_CELLS][LINK_W-1]) begin
@@ -781,10 +799,12 @@
     // Report the pool split into two halves, or the fixed count
     pool_at[now & 15] = pool_count();
     for (int b = 0; b < BANKS; b++) begin
-      free_a[b*9 +: 9] <= 9'((free_override >= 0) ? free_override : (pool_size(b) + 1) / 2);
-      free_b[b*9 +: 9] <= 9'((free_override >= 0) ? free_override : pool_size(b) / 2);
+      free_a[b*9 +: 9] <= 9'((free_exact >= 0) ? free_share(free_exact, 2 * b) :
+                             (free_override >= 0) ? free_override : (pool_size(b) + 1) / 2);
+      free_b[b*9 +: 9] <= 9'((free_exact >= 0) ? free_share(free_exact, 2 * b + 1) :
+                             (free_override >= 0) ? free_override : pool_size(b) / 2);
     end
-    tracked = (free_override >= 0 || !rst_n) ? 0 : tracked + 1;
+    tracked = (free_override >= 0 || free_exact >= 0 || !rst_n) ? 0 : tracked + 1;
 
     cycle <= cycle + 1;
   end
@@ -882,6 +902,34 @@
     $display("  %0s: %0s", name, (failed == failed_before) ? "ok" : "errors");
   endtask
 
+  // Send one-cell packets to a queue at the four free counts around its limit and check each decision.
+  // Admission keeps from keep_free on, and counting the reserved cells as free would keep from
+  // keep_free - reserved on.
+  task automatic reserved_edges(input int queue, input int factor, input int reserved);
+    int keep_free;
+    int frees [4];
+    keep_free = 0;
+    while (model_size(queue) >= admission_limit(keep_free, factor)) begin
+      keep_free++;
+    end
+    frees = '{keep_free - reserved - 1, keep_free - reserved, keep_free - 1, keep_free};
+    foreach (frees[index]) begin
+      int count;
+      int refused_before;
+      bit keep;
+      count = model_size(queue);
+      keep = count < admission_limit(frees[index], factor);
+      free_exact = frees[index];
+      wait_cycles(8);
+      refused_before = ev_admission;
+      send_packet(0, queue, 1, 4, keep);
+      settle();
+      check(ev_admission - refused_before == int'(!keep),
+            $sformatf("k %0d, %0d cells, %0d free and %0d reserved: packet %0s", factor, count, frees[index],
+                      reserved, keep ? "refused, expected kept" : "kept, expected refused"));
+    end
+  endtask
+
   // Tests
   initial begin
     int failed_before;
@@ -1165,6 +1213,148 @@
     check_clean("admission");
     phase_result("admission", failed_before);
 
+    // Admission while a packet is reserved for eviction, at every class factor. The test queue is of
+    // a lossless class, so that pushout never takes it.
+    $display("admission with cells reserved for eviction");
+    failed_before = failed;
+    begin
+      int victim;
+      int target;
+      int lengths [3];
+      int reserved_expected [3];
+      int guard;
+      int sent;
+      int kept;
+      victim = 3 * CLASSES + 2;
+      target = CLASSES - 2;
+      lengths = '{9, 4, 1};
+      reserved_expected = '{LISTS, 4, 1};
+      free_exact = 4000;
+      for (int round = 0; round < 3; round++) begin
+        // Reserve the victim's head packet and hold its drop reads
+        send_packet(1, victim, lengths[round]);
+        if (round == 0) begin
+          send_packet(1, victim, 2);
+        end
+        settle();
+        drop_hold = 1'b1;
+        drop_release = -1;
+        pushout_threshold = 12'hFFF;
+        guard = 0;
+        while (reserve_queue != victim && guard < 2000) begin
+          @(posedge clk);
+          guard++;
+        end
+        pushout_threshold = '0;
+        check(reserve_queue == victim, "the victim's packet was not reserved");
+        wait_cycles(20);
+        check(int'(reserved_total) == reserved_expected[round],
+              $sformatf("reserved_total %0d, expected %0d", reserved_total, reserved_expected[round]));
+
+        // Fill the test queue behind the reservation
+        if (round == 0) begin
+          for (int port = 0; model_size(target) + send_size(0) + send_size(1) < 100; port = 1 - port) begin
+            send_packet(port, target, 10);
+          end
+          settle();
+        end
+
+        for (int factor = 3; factor >= -4; factor--) begin
+          class_factor[3*(target % CLASSES) +: 3] = 3'(factor);
+          reserved_edges(target, factor, int'(reserved_total));
+        end
+        $display("  %0d reserved cells: eight factors, the test queue at %0d cells", reserved_total,
+                 model_size(target));
+
+        // Open a packet in every cycle while the reservation is released and the next one made
+        if (round == 0) begin
+          class_factor[3*(target % CLASSES) +: 3] = 3'd0;
+          kept = model_size(target);
+          free_exact = kept;
+          wait_cycles(8);
+          events_before = ev_admission;
+          drops_before = ev_pushout;
+          sent = 0;
+          drop_hold = 1'b0;
+          pushout_threshold = 12'hFFF;
+          for (int step = 0; step < 150; step++) begin
+            if (send_size(0) == 0) begin
+              send_packet(0, target, 1, 4, 1'b0);
+              sent++;
+            end
+            @(posedge clk);
+          end
+          pushout_threshold = '0;
+          settle();
+          check(ev_pushout - drops_before == 1, "the next packet was not reserved while packets were opened");
+          check(ev_admission - events_before == sent && model_size(target) == kept,
+                $sformatf("%0d of %0d packets refused around a release and a reservation", ev_admission - events_before,
+                          sent));
+          $display("  %0d packets opened in consecutive cycles across a release and a reservation", sent);
+        end
+
+        // Let the walker drop the rest
+        drop_hold = 1'b0;
+        guard = 0;
+        while (reserve_queue >= 0 && guard < 2000) begin
+          @(posedge clk);
+          guard++;
+        end
+        wait_cycles(20);
+      end
+      free_exact = -1;
+      class_factor = {MAX_CLASSES{3'd3}};
+    end
+    drain();
+    check_clean("reserved admission");
+    phase_result("reserved admission", failed_before);
+
+    // Victims: the lossless queues hold the most cells and pushout takes only the others
+    $display("victim selection skips the lossless classes");
+    failed_before = failed;
+    events_before = ev_pushout;
+    drops_before = drop_packets;
+    begin
+      int victims [6];
+      int guard;
+      victims = '{1, 8, 15, PORT_QUEUES + 3, PORT_QUEUES + 9, PORT_QUEUES + 14};
+      for (int q = 0; q < NUM_QUEUES; q++) begin
+        if (lossless(q)) begin
+          for (int i = 0; i < 3; i++) begin
+            send_packet(q % 2, q, 8);
+          end
+        end
+      end
+      foreach (victims[index]) begin
+        send_packet(index % 2, victims[index], 3);
+      end
+      settle();
+      pushout_threshold = 12'hFFF;
+      guard = 0;
+      while (drop_packets - drops_before < 6 && guard < 20000) begin
+        @(posedge clk);
+        guard++;
+      end
+      wait_cycles(300);
+      pushout_threshold = '0;
+      guard = 0;
+      while (reserve_queue >= 0 && guard < 2000) begin
+        @(posedge clk);
+        guard++;
+      end
+      check(drop_packets - drops_before == 6 && ev_pushout - events_before == 6,
+            $sformatf("%0d packets dropped in %0d reservations, expected the 6 outside the lossless classes",
+                      drop_packets - drops_before, ev_pushout - events_before));
+      for (int q = 0; q < NUM_QUEUES; q++) begin
+        if (lossless(q)) begin
+          check(model_size(q) == 24, $sformatf("lossless queue %0d holds %0d of its 24 cells", q, model_size(q)));
+        end
+      end
+    end
+    drain();
+    check_clean("victims");
+    phase_result("victims", failed_before);
+
     // Pushout: reserve and drop head packets while the threshold is above the free cells
     $display("pushout by threshold and by credit stall");
     failed_before = failed;
