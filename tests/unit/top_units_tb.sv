// Top unit testbench

`timescale 1ns/1ps

module top_units_tb;
  import mmu_pkg::*;

  localparam int COUNTERS = 7;
  localparam int FACTORS_W = FACTOR_W * MAX_CLASSES;
  localparam int SEQUENCE = 4096;

  // Clocks, ring_clk drifts against clk
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.5 clk = !clk;
  always #5.15 ring_clk = !ring_clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL in cycle %0d: %s", cycle, what);
    end
  endtask

  // Wait for falling clk edges; inputs change there and outputs are read there
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Line up with clk after waiting on ring_clk
  task automatic align();
    @(negedge clk);
  endtask

  task automatic ring_step(input int cycles = 1);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Resets
  logic raw_rst_n = 1'b0;
  logic raw_ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n;
  logic partition_rst_n;
  logic ring_reset_n;

  top_reset u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .test_mode       (test_mode),
    .rst_n           (raw_rst_n),
    .ring_rst_n      (raw_ring_rst_n),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .ring_reset_n    (ring_reset_n)
  );

  // Read side: arbiter, crossbar and a bank read model

  logic [BANKS-1:0]                  init_done = '0;
  logic                              core_ready;
  logic [1:0]                        lk_valid = '0;
  logic [1:0]                        lk_same1 = '0;
  logic [1:0]                        lk_same2 = '0;
  logic [1:0][2:0]                   lk_cand_valid = '0;
  logic [1:0][3*CELL_W-1:0]          lk_cand_cell = '0;
  logic [1:0][2:0]                   lk_cand_eop = '0;
  logic                              dr_valid = 1'b0;
  logic [CELL_W-1:0]                 dr_cell = '0;
  logic                              dr_port = 1'b0;
  logic [1:0]                        out_ready = 2'b11;
  logic [1:0]                        replay_pending;
  logic [1:0]                        replay_ready;
  logic [1:0][CELL_W-1:0]            replay_cell;
  logic [1:0]                        push;
  logic [1:0][CELL_W-1:0]            push_cell;
  logic [1:0]                        push_eop;
  logic [1:0]                        reread;
  logic [1:0]                        gr_valid;
  logic [1:0]                        gr_grant;
  logic [1:0][1:0]                   gr_index;
  logic                              dr_grant;
  logic [BANKS-1:0]                  rc_valid;
  logic [BANKS-1:0][BANK_CELL_W-1:0] rc_cell;
  logic [BANKS-1:0]                  rc_data;
  logic [BANKS-1:0]                  rc_link;
  logic [BANKS-1:0]                  rd_valid;
  logic [BANKS-1:0][DATA_W-1:0]      rd_data;
  logic [BANKS-1:0]                  rd_error;
  logic [BANKS-1:0]                  rd_corrected;
  logic [1:0]                        out_valid;
  logic [1:0][DATA_W-1:0]            out_data;
  logic [1:0]                        out_eop;
  logic [1:0]                        out_error;
  logic [1:0][BANKS-1:0]             ft_valid;
  logic [1:0][BANK_CELL_W-1:0]       ft_cell;
  logic [1:0]                        ecc_corrected;
  logic [1:0]                        ecc_uncorrectable;

  top_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .init_done      (init_done),
    .core_ready     (core_ready),
    .lk_valid       (lk_valid),
    .lk_same1       (lk_same1),
    .lk_same2       (lk_same2),
    .lk_cand_valid  (lk_cand_valid),
    .lk_cand_cell   (lk_cand_cell),
    .lk_cand_eop    (lk_cand_eop),
    .dr_valid       (dr_valid),
    .dr_cell        (dr_cell),
    .dr_port        (dr_port),
    .replay_pending (replay_pending),
    .replay_ready   (replay_ready),
    .replay_cell    (replay_cell),
    .push           (push),
    .push_cell      (push_cell),
    .push_eop       (push_eop),
    .reread         (reread),
    .gr_valid       (gr_valid),
    .gr_grant       (gr_grant),
    .gr_index       (gr_index),
    .dr_grant       (dr_grant),
    .rc_valid       (rc_valid),
    .rc_cell        (rc_cell),
    .rc_data        (rc_data),
    .rc_link        (rc_link)
  );

  top_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_error          (rd_error),
    .rd_corrected      (rd_corrected),
    .out_ready         (out_ready),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_eop           (out_eop),
    .out_error         (out_error),
    .push              (push),
    .push_cell         (push_cell),
    .push_eop          (push_eop),
    .reread            (reread),
    .replay_pending    (replay_pending),
    .replay_ready      (replay_ready),
    .replay_cell       (replay_cell),
    .free_valid        (ft_valid),
    .free_cell         (ft_cell),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  function automatic logic [DATA_W-1:0] cell_pattern(input logic [CELL_W-1:0] cell_address);
    logic [DATA_W-1:0] pattern;
    for (int word = 0; word < DATA_W / 32; word++) begin
      pattern[32*word +: 32] = {21'h15A5A ^ 21'(word * 977), cell_address};
    end
    return pattern;
  endfunction

  function automatic bit cell_corrected(input logic [CELL_W-1:0] cell_address);
    return cell_address[3:0] == 4'd5;
  endfunction

  function automatic bit cell_uncorrectable(input logic [CELL_W-1:0] cell_address);
    return cell_address[3:0] == 4'd9;
  endfunction

  // Bank read model: command pins to output register in four stages
  logic [3:0][BANKS-1:0]                  bank_valid;
  logic [3:0][BANKS-1:0][BANK_CELL_W-1:0] bank_cell;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= {bank_valid[2:0], rc_valid & rc_data};
    end
    bank_cell <= {bank_cell[2:0], rc_cell};
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_valid[b] = bank_valid[3][b];
      rd_data[b] = cell_pattern({2'(b), bank_cell[3][b]});
      rd_error[b] = bank_valid[3][b] & cell_uncorrectable({2'(b), bank_cell[3][b]});
      rd_corrected[b] = bank_valid[3][b] & cell_corrected({2'(b), bank_cell[3][b]});
    end
  end

  // Write side: ingress, descriptor pipe and a bank free-count model

  logic [1:0]                        cell_valid = '0;
  logic [1:0]                        cell_sop = '0;
  logic [1:0]                        cell_eop = '0;
  logic [1:0][QUEUE_W-1:0]           cell_queue = '0;
  logic [1:0][DATA_W-1:0]            cell_data = '0;
  logic [1:0]                        credit;
  logic [BANKS-1:0][BANK_CELL_W-1:0] free_a = '0;
  logic [BANKS-1:0][BANK_CELL_W-1:0] free_b = '0;
  logic                              qm_hold = 1'b0;
  logic [1:0]                        cfg_inject;
  logic [1:0][DATA_W-1:0]            write_data;
  logic [BANKS-1:0]                  write_valid;
  logic [BANKS-1:0]                  write_port;
  logic [BANKS-1:0][1:0]             write_inject;
  logic [1:0]                        entry_valid;
  logic [1:0]                        entry_sop;
  logic [1:0]                        entry_eop;
  logic [1:0][QUEUE_W-1:0]           entry_queue;
  logic [1:0][1:0]                   entry_bank;
  logic [1:0]                        desc_valid;
  logic [1:0]                        desc_sop;
  logic [1:0]                        desc_eop;
  logic [1:0][QUEUE_W-1:0]           desc_queue;
  logic [1:0][1:0]                   desc_bank;
  logic                              credit_stall;
  logic [1:0]                        overflow;

  top_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cell_valid   (cell_valid),
    .cell_sop     (cell_sop),
    .cell_eop     (cell_eop),
    .cell_queue   (cell_queue),
    .cell_data    (cell_data),
    .credit       (credit),
    .free_a       (free_a),
    .free_b       (free_b),
    .init_done    (init_done),
    .qm_hold      (qm_hold),
    .cfg_inject   (cfg_inject),
    .write_data   (write_data),
    .write_valid  (write_valid),
    .write_port   (write_port),
    .write_inject (write_inject),
    .desc_valid   (entry_valid),
    .desc_sop     (entry_sop),
    .desc_eop     (entry_eop),
    .desc_queue   (entry_queue),
    .desc_bank    (entry_bank),
    .credit_stall (credit_stall),
    .overflow     (overflow)
  );

  top_descriptor_pipe u_descriptor_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (entry_valid),
    .in_sop    (entry_sop),
    .in_eop    (entry_eop),
    .in_queue  (entry_queue),
    .in_bank   (entry_bank),
    .out_valid (desc_valid),
    .out_sop   (desc_sop),
    .out_eop   (desc_eop),
    .out_queue (desc_queue),
    .out_bank  (desc_bank)
  );

  // Bank free model: write register, then a pop into a random half, reported a cycle later
  logic [BANKS-1:0] bank_write;
  int               empty_pops = 0;
  int               free_rate = 0;
  int               set_free_b = -1;
  bit               pop_smaller = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      bank_write <= '0;
    end else begin
      bank_write <= write_valid;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (!init_done[b]) begin
        free_a[b] <= 9'd256;
        free_b[b] <= 9'd256;
      end else if (set_free_b >= 0) begin
        free_b[b] <= 9'(set_free_b + b);
      end else begin
        logic take_b;
        logic [BANK_CELL_W-1:0] next_a;
        logic [BANK_CELL_W-1:0] next_b;
        next_a = free_a[b];
        next_b = free_b[b];
        take_b = pop_smaller ? free_b[b] < free_a[b] : 1'($urandom_range(0, 1));
        if (bank_write[b]) begin
          if (free_a[b] == 0 || free_b[b] == 0) begin
            empty_pops++;
          end
          if (take_b) begin
            next_b = next_b - 1'b1;
          end else begin
            next_a = next_a - 1'b1;
          end
        end
        if (free_rate > 0 && $urandom_range(0, 99) < free_rate) begin
          if (next_a < 256 && $urandom_range(0, 1) == 0) begin
            next_a = next_a + 1'b1;
          end else if (next_b < 256) begin
            next_b = next_b + 1'b1;
          end
        end
        free_a[b] <= next_a;
        free_b[b] <= next_b;
      end
    end
  end

  // Ring, crossings and counters

  logic                             ring_in_valid = 1'b0;
  logic [RING_W-1:0]                ring_in_data = '0;
  logic [3:0]                       node_valid;
  logic [3:0][RING_W-1:0]           node_data;
  logic                             ring_out_valid;
  logic [RING_W-1:0]                ring_out_data;
  logic [3:0]                       read_hit;
  logic [3:0][31:0]                 read_value;
  logic                             config_toggle;
  logic [11:0]                      ring_threshold;
  logic [FACTORS_W-1:0]             ring_class_factor;
  logic [1:0]                       ring_inject;
  logic                             snapshot_request;
  logic                             snapshot_acknowledge;
  logic [11:0]                      cfg_threshold;
  logic [FACTORS_W-1:0]             cfg_class_factor;
  logic [COUNTERS-1:0][COUNT_W-1:0] counts;
  logic [COUNTERS-1:0][COUNT_W-1:0] held_counts;
  logic [11:0]                      held_free;
  logic [11:0]                      held_reserved;
  logic [11:0]                      held_threshold;
  logic [FACTORS_W-1:0]             held_class_factor;
  logic [1:0]                       ev_drop_admission = '0;
  logic                             ev_drop_pushout = 1'b0;
  logic [1:0]                       ev_drop_bad_queue = '0;
  logic [1:0]                       ev_refuse_bad_queue = '0;
  logic [11:0]                      free_total = 12'd1234;
  logic [11:0]                      reserved_total = 12'd56;

  assign node_valid[0] = ring_in_valid;
  assign node_data[0] = ring_in_data;

  top_ring_node u_ring_node0 (
    .ring_clk (ring_clk), .rst_n (ring_reset_n), .in_valid (node_valid[0]), .in_data (node_data[0]),
    .read_hit (read_hit[0]), .read_value (read_value[0]), .out_valid (node_valid[1]), .out_data (node_data[1])
  );

  top_ring_node u_ring_node1 (
    .ring_clk (ring_clk), .rst_n (ring_reset_n), .in_valid (node_valid[1]), .in_data (node_data[1]),
    .read_hit (read_hit[1]), .read_value (read_value[1]), .out_valid (node_valid[2]), .out_data (node_data[2])
  );

  top_ring_node u_ring_node2 (
    .ring_clk (ring_clk), .rst_n (ring_reset_n), .in_valid (node_valid[2]), .in_data (node_data[2]),
    .read_hit (read_hit[2]), .read_value (read_value[2]), .out_valid (node_valid[3]), .out_data (node_data[3])
  );

  top_ring_node u_ring_node3 (
    .ring_clk (ring_clk), .rst_n (ring_reset_n), .in_valid (node_valid[3]), .in_data (node_data[3]),
    .read_hit (read_hit[3]), .read_value (read_value[3]), .out_valid (ring_out_valid), .out_data (ring_out_data)
  );

  top_ring_registers u_ring_registers (
    .ring_clk             (ring_clk),
    .rst_n                (ring_reset_n),
    .node_valid           (node_valid),
    .node_data            (node_data),
    .read_hit             (read_hit),
    .read_value           (read_value),
    .config_toggle        (config_toggle),
    .pushout_threshold    (ring_threshold),
    .class_factor         (ring_class_factor),
    .inject               (ring_inject),
    .core_ready           (core_ready),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .held_counts          (held_counts),
    .held_free            (held_free),
    .held_reserved        (held_reserved),
    .held_threshold       (held_threshold),
    .held_class_factor    (held_class_factor)
  );

  top_config_crossing u_config_crossing (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_toggle       (config_toggle),
    .held_threshold    (ring_threshold),
    .held_class_factor (ring_class_factor),
    .held_inject       (ring_inject),
    .pushout_threshold (cfg_threshold),
    .class_factor      (cfg_class_factor),
    .inject            (cfg_inject)
  );

  top_snapshot_crossing u_snapshot_crossing (
    .clk               (clk),
    .ring_request      (snapshot_request),
    .acknowledge       (snapshot_acknowledge),
    .counts            (counts),
    .free_total        (free_total),
    .reserved_total    (reserved_total),
    .pushout_threshold (cfg_threshold),
    .class_factor      (cfg_class_factor),
    .held_counts       (held_counts),
    .held_free         (held_free),
    .held_reserved     (held_reserved),
    .held_threshold    (held_threshold),
    .held_class_factor (held_class_factor)
  );

  top_counters u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .drop_admission    (ev_drop_admission),
    .drop_pushout      (ev_drop_pushout),
    .drop_bad_queue    (ev_drop_bad_queue),
    .refuse_bad_queue  (ev_refuse_bad_queue),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .overflow          (overflow),
    .counts            (counts)
  );

  // Watchdog
  initial begin
    #400000;
    $display("FAIL: watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // Read-side stream model: one queue per port behind the three-candidate lookup

  bit                 stream_on = 1'b0;
  bit                 stream_check = 1'b0;
  bit                 steady = 1'b0;
  int                 latency_checked = 0;
  int                 ready_percent = 100;
  int                 drop_percent = 0;
  int                 look_percent = 100;
  int                 queue_length = SEQUENCE;
  logic [SEQUENCE-1:0][1:0] sequence_bank;
  int                 looked[2][int];
  int                 granted[2][int];
  int                 grant_cycle[2][int];
  int                 known[2];
  int                 next_grant[2];
  int                 next_out[2];
  int                 stream_errors = 0;
  int                 latency_errors = 0;
  int                 drop_errors = 0;
  int                 drops_granted = 0;
  int                 drops_refused = 0;
  int                 rereads_seen = 0;
  int                 expected_corrected = 0;
  int                 expected_uncorrectable = 0;
  logic [CELL_W-1:0]  free_expected[2][$];
  int                 free_errors = 0;

  function automatic logic [CELL_W-1:0] sequence_cell(input int port, input int index);
    return {sequence_bank[index % SEQUENCE], 1'(port), 8'(index)};
  endfunction

  function automatic bit sequence_eop(input int index);
    return index % 3 == 2;
  endfunction

  task automatic stream_clear();
    for (int n = 0; n < 2; n++) begin
      looked[n].delete();
      granted[n].delete();
      grant_cycle[n].delete();
      known[n] = 0;
      next_grant[n] = 0;
      next_out[n] = 0;
      free_expected[n].delete();
    end
  endtask

  // Score last cycle's decisions, then drive this cycle's lookups
  always @(negedge clk) begin
    int previous;
    previous = cycle - 1;
    for (int n = 0; n < 2; n++) begin
      if (looked[n].exists(previous)) begin
        granted[n][previous] = gr_grant[n];
        if (gr_grant[n]) begin
          grant_cycle[n][next_grant[n]] = previous;
          next_grant[n]++;
        end
      end
    end
    if (stream_on) begin
      if (dr_valid) begin
        logic [1:0] bank;
        bank = dr_cell[CELL_W-1 -: 2];
        if (dr_grant) begin
          drops_granted++;
          if (!(rc_valid[bank] && !rc_data[bank] && rc_link[bank] && rc_cell[bank] == dr_cell[8:0]) ||
              gr_grant[dr_port]) begin
            drop_errors++;
          end
        end else begin
          drops_refused++;
          if (!(rc_valid[bank] && rc_data[bank]) && !gr_grant[dr_port]) begin
            drop_errors++;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (rc_valid[b] && rc_data[b] && !rc_link[b]) begin
          rereads_seen++;
        end
      end

      // QM view: grants of lookups three cycles old and older are known
      for (int n = 0; n < 2; n++) begin
        if (granted[n].exists(cycle - 3) && granted[n][cycle - 3] != 0) begin
          known[n]++;
        end
      end

      for (int n = 0; n < 2; n++) begin
        bit valid;
        int index;
        int expected;
        valid = $urandom_range(0, 99) < look_percent;
        lk_valid[n] = valid;
        lk_same1[n] = valid & looked[n].exists(cycle - 1);
        lk_same2[n] = valid & looked[n].exists(cycle - 2);
        for (int k = 0; k < 3; k++) begin
          lk_cand_valid[n][k] = known[n] + k < queue_length;
          lk_cand_cell[n][CELL_W*k +: CELL_W] = sequence_cell(n, known[n] + k);
          lk_cand_eop[n][k] = sequence_eop(known[n] + k);
        end
        if (valid) begin
          looked[n][cycle] = 1;
          expected = known[n] + (lk_same1[n] && granted[n][cycle - 1] != 0 ? 1 : 0) +
                     (lk_same2[n] && granted[n][cycle - 2] != 0 ? 1 : 0);
          index = next_grant[n];
          if (expected != index) begin
            stream_errors++;
            $display("  port %0d lookup offers index %0d, next grant is %0d", n, expected, index);
          end
        end
      end

      dr_valid = $urandom_range(0, 99) < drop_percent;
      dr_port = 1'($urandom_range(0, 1));
      dr_cell = 11'($urandom());
    end
  end

  // Drive outN_ready in stream runs
  always @(negedge clk) begin
    if (stream_on) begin
      for (int n = 0; n < 2; n++) begin
        out_ready[n] = steady || $urandom_range(0, 99) < ready_percent;
      end
    end
  end

  // Check every completed transfer and every free, sampled just before the edge
  always @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (ft_valid[n] != '0) begin
        logic [CELL_W-1:0] expected_free;
        if (free_expected[n].size() == 0) begin
          free_errors++;
        end else begin
          expected_free = free_expected[n].pop_front();
          if (ft_valid[n] != 4'(1 << expected_free[CELL_W-1 -: 2]) || ft_cell[n] != expected_free[8:0]) begin
            free_errors++;
          end
        end
      end
    end
    for (int n = 0; n < 2; n++) begin
      if (out_valid[n] && out_ready[n]) begin
        logic [CELL_W-1:0] cell_address;
        cell_address = out_data[n][CELL_W-1:0];
        if (out_data[n] != cell_pattern(cell_address) || out_error[n] != cell_uncorrectable(cell_address)) begin
          stream_errors++;
          $display("  port %0d presents a damaged cell", n);
        end
        if (stream_check) begin
          if (cell_address != sequence_cell(n, next_out[n]) || out_eop[n] != sequence_eop(next_out[n])) begin
            stream_errors++;
            $display("  port %0d presents a wrong cell for index %0d", n, next_out[n]);
          end
          if (steady && grant_cycle[n].exists(next_out[n])) begin
            latency_checked++;
            if (cycle - grant_cycle[n][next_out[n]] != 6) begin
              latency_errors++;
            end
          end
          next_out[n]++;
        end
        expected_corrected += int'(cell_corrected(cell_address));
        expected_uncorrectable += int'(cell_uncorrectable(cell_address));
        free_expected[n].push_back(cell_address);
      end
    end
  end

  // Write-side sender and checker

  bit                sender_on = 1'b0;
  bit                sender_rogue = 1'b0;
  bit                write_check = 1'b1;
  int                send_percent = 100;
  int                sender_credits[2];
  int                credit_pulses[2];
  int                cells_sent[2];
  int                overflow_sent = 0;
  int                overflow_seen = 0;
  int                write_errors = 0;
  int                desc_errors = 0;
  int                same_bank_errors = 0;
  logic [DATA_W-1:0] sent_data[2][int];
  logic [9:0]        sent_descriptor[2][int];
  int                sent_bank[2][int];

  always @(negedge clk) begin
    // Check the bank write inputs for last cycle's cells
    int steered;
    int expected_writes;
    steered = -1;
    expected_writes = 0;
    for (int n = 0; n < 2; n++) begin
      if (write_check && sent_data[n].exists(cycle - 1)) begin
        int found;
        found = 0;
        expected_writes++;
        for (int b = 0; b < BANKS; b++) begin
          if (write_valid[b] && write_port[b] == 1'(n)) begin
            found++;
            sent_bank[n][cycle - 1] = b;
            if (write_inject[b] != (n == 0 ? cfg_inject : 2'b00)) begin
              write_errors++;
            end
            if (n == 1 && steered == b) begin
              same_bank_errors++;
            end
            steered = b;
          end
        end
        if (found != 1 || write_data[n] != sent_data[n][cycle - 1]) begin
          write_errors++;
        end
      end
      if (write_check && sent_descriptor[n].exists(cycle - 3)) begin
        if (!desc_valid[n] || {desc_sop[n], desc_eop[n], desc_queue[n]} != 9'(sent_descriptor[n][cycle - 3]) ||
            int'(desc_bank[n]) != sent_bank[n][cycle - 3]) begin
          desc_errors++;
        end
      end else if (write_check && desc_valid[n]) begin
        desc_errors++;
      end
    end
    if (write_check && $countones(write_valid) != expected_writes) begin
      write_errors++;
    end
    overflow_seen += $countones(overflow);

    // Send on held credits, the sender seeing each pulse one cycle late
    for (int n = 0; n < 2; n++) begin
      bit send;
      send = sender_on && sender_credits[n] > 0 && $urandom_range(0, 99) < send_percent;
      if (sender_rogue && n == 1 && sender_credits[n] == 0 && !credit[n]) begin
        send = 1'b1;
        overflow_sent++;
      end
      cell_valid[n] = send;
      cell_sop[n] = 1'($urandom());
      cell_eop[n] = 1'($urandom());
      cell_queue[n] = 7'($urandom());
      cell_data[n] = {16{$urandom()}};
      if (send && sender_credits[n] > 0) begin
        sender_credits[n]--;
        cells_sent[n]++;
        sent_data[n][cycle] = cell_data[n];
        sent_descriptor[n][cycle] = {1'b0, cell_sop[n], cell_eop[n], cell_queue[n]};
      end
      sender_credits[n] += int'(credit[n]);
      credit_pulses[n] += int'(credit[n]);
    end
  end

  // Ring access

  task automatic ring_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    bit early;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    early = 1'b0;
    repeat (2) begin
      @(negedge ring_clk);
      early |= ring_out_valid;
    end
    @(negedge ring_clk);
    check(!early && ring_out_valid && ring_out_data[RING_W-1:32] == {write, address},
          $sformatf("ring frame to 0x%02h leaves after four ring cycles", address));
    result = ring_out_data[31:0];
  endtask

  task automatic ring_read(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_access(1'b0, address, 32'hDEAD_BEEF, value);
    check(value == expected, $sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b1, address, data, value);
    check(value == data, $sformatf("write to 0x%02h leaves its data unchanged", address));
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      ring_access(1'b0, 7'h01, '0, status);
      tries++;
    end while (status[1] && tries < 20);
    check(!status[1], "snapshot_busy clears");
  endtask

  // Test sequence

  task automatic test_reset_sync();
    int edges;
    $display("reset synchronizers");
    step(10);
    #0.2 raw_rst_n = 1'b1;
    edges = 0;
    while (!core_rst_n) begin
      @(posedge clk);
      #0.01 edges++;
    end
    check(edges == 2, $sformatf("core reset release after %0d edges", edges));
    @(posedge clk);
    #0.01 check(partition_rst_n, "partition reset register follows one edge later");
    step(3);
    #0.3 raw_rst_n = 1'b0;
    edges = 0;
    while (core_rst_n) begin
      @(posedge clk);
      #0.01 edges++;
    end
    check(edges == 2, $sformatf("core reset assertion after %0d edges", edges));
    test_mode = 1'b1;
    #0.1 raw_rst_n = 1'b1;
    #0.05 check(core_rst_n, "test mode bypasses the core synchronizer");
    #0.05 raw_rst_n = 1'b0;
    #0.05 check(!core_rst_n, "test mode passes the raw reset");
    test_mode = 1'b0;
    step(10);
    raw_rst_n = 1'b1;
    ring_step(6);
    raw_ring_rst_n = 1'b1;
    edges = 0;
    while (!ring_reset_n) begin
      @(posedge ring_clk);
      #0.01 edges++;
    end
    check(edges == 2, $sformatf("ring reset release after %0d ring edges", edges));
    ring_step(2);
  endtask

  task automatic test_ring_basic();
    $display("ring registers before core_ready");
    ring_read(7'h00, {8'h53, 8'h4D, 8'(NUM_QUEUES), 8'h01}, "ID");
    ring_read(7'h01, 32'h0, "STATUS before core_ready");
    ring_read(7'h04, 32'd256, "PUSHOUT_THRESHOLD default");
    ring_read(7'h05, 32'h0, "CLASS_FACTOR0 default");
    ring_read(7'h07, 32'h0, "ERROR_INJECT default");
    ring_read(7'h03, 32'h0, "unused address");
    ring_read(7'h02, 32'h0, "SNAPSHOT read");
    ring_read(7'h7F, 32'h0, "address 0x7F");
    ring_write(7'h00, 32'h1234_5678);
    ring_read(7'h00, {8'h53, 8'h4D, 8'(NUM_QUEUES), 8'h01}, "ID after a write");
    check(cfg_threshold == 12'd256 && cfg_class_factor == '0 && cfg_inject == 2'b00,
          "core configuration holds the defaults");
  endtask

  task automatic test_initial_credits();
    int first_pulse;
    int pulses;
    align();
    $display("core_ready and initial credits");
    for (int n = 0; n < 2; n++) begin
      sender_credits[n] = 0;
      credit_pulses[n] = 0;
    end
    step(20);
    check(credit_pulses[0] == 0 && credit_pulses[1] == 0, "no credit before core_ready");
    check(!core_ready, "core_ready low before the banks are initialized");
    init_done = 4'b1111;
    first_pulse = -1;
    pulses = 0;
    for (int k = 0; k < 20; k++) begin
      step();
      if (credit == 2'b11) begin
        if (first_pulse < 0) begin
          first_pulse = k;
        end
        pulses++;
      end
    end
    check(pulses == CREDITS && credit_pulses[0] == CREDITS && credit_pulses[1] == CREDITS,
          "four credits to each port, both ports in the same cycles");
    check(core_ready, "core_ready raised");
    ring_read(7'h01, 32'h1, "STATUS after core_ready");
  endtask

  task automatic set_lookup(input int n, input bit valid, input bit same1, input bit same2,
                            input logic [2:0] cand_valid, input logic [CELL_W-1:0] cell0,
                            input logic [CELL_W-1:0] cell1, input logic [CELL_W-1:0] cell2);
    lk_valid[n] = valid;
    lk_same1[n] = same1;
    lk_same2[n] = same2;
    lk_cand_valid[n] = cand_valid;
    lk_cand_cell[n] = {cell2, cell1, cell0};
    lk_cand_eop[n] = 3'b000;
  endtask

  task automatic clear_lookups();
    lk_valid = '0;
    lk_same1 = '0;
    lk_same2 = '0;
    dr_valid = 1'b0;
  endtask

  // Expect one decision of the cycle just ended
  task automatic expect_grant(input int n, input bit grant, input int index, input logic [CELL_W-1:0] cell_address,
                              input string what);
    logic [1:0] bank;
    bank = cell_address[CELL_W-1 -: 2];
    if (grant) begin
      check(gr_valid[n] && gr_grant[n] && int'(gr_index[n]) == index && rc_valid[bank] &&
            rc_cell[bank] == cell_address[8:0] && rc_data[bank] && rc_link[bank], what);
    end else begin
      check(gr_valid[n] && !gr_grant[n] && int'(gr_index[n]) == index, what);
    end
  endtask

  function automatic logic [CELL_W-1:0] make_cell(input int bank, input int index);
    return {2'(bank), 1'b0, 8'(index)};
  endfunction

  task automatic test_arbiter();
    logic [CELL_W-1:0] a[8];
    align();
    $display("arbiter candidate choice");
    for (int k = 0; k < 8; k++) begin
      a[k] = make_cell(k % 4, 16 + k);
    end
    // Lookups of one queue back to back; the QM learns of each grant three lookups later
    set_lookup(0, 1, 0, 0, 3'b111, a[0], a[1], a[2]);
    step();
    expect_grant(0, 1, 0, a[0], "first lookup takes candidate 0");
    set_lookup(0, 1, 1, 0, 3'b111, a[0], a[1], a[2]);
    step();
    expect_grant(0, 1, 1, a[1], "second lookup takes candidate 1 after a grant");
    set_lookup(0, 1, 1, 1, 3'b111, a[0], a[1], a[2]);
    step();
    expect_grant(0, 1, 2, a[2], "third lookup takes candidate 2 after two grants");
    set_lookup(0, 1, 1, 1, 3'b111, a[1], a[2], a[3]);
    step();
    expect_grant(0, 1, 2, a[3], "fourth lookup, first grant known, takes candidate 2");
    set_lookup(0, 1, 1, 1, 3'b011, a[2], a[3], a[4]);
    step();
    expect_grant(0, 0, 2, a[4], "an invalid chosen candidate is refused");
    set_lookup(0, 1, 1, 1, 3'b111, a[3], a[4], a[5]);
    step();
    expect_grant(0, 1, 1, a[4], "a refusal one lookup back counts nothing");
    set_lookup(0, 1, 1, 1, 3'b111, a[4], a[5], a[6]);
    step();
    expect_grant(0, 1, 1, a[5], "a refusal two lookups back counts nothing");
    clear_lookups();
    step(8);

    $display("arbiter conflicts and refusals");
    set_lookup(0, 1, 0, 0, 3'b001, make_cell(2, 40), a[0], a[0]);
    set_lookup(1, 1, 0, 0, 3'b001, make_cell(2, 41), a[0], a[0]);
    step();
    expect_grant(0, 1, 0, make_cell(2, 40), "port 0 wins a same-bank conflict");
    expect_grant(1, 0, 0, make_cell(2, 41), "port 1 loses a same-bank conflict");
    set_lookup(0, 1, 0, 0, 3'b001, make_cell(1, 42), a[0], a[0]);
    set_lookup(1, 1, 0, 0, 3'b001, make_cell(3, 43), a[0], a[0]);
    step();
    expect_grant(0, 1, 0, make_cell(1, 42), "port 0 granted on its own bank");
    expect_grant(1, 1, 0, make_cell(3, 43), "port 1 granted on another bank");
    set_lookup(0, 0, 0, 0, 3'b000, a[0], a[0], a[0]);
    set_lookup(1, 1, 0, 0, 3'b001, make_cell(1, 44), a[0], a[0]);
    dr_valid = 1'b1;
    dr_cell = make_cell(2, 45);
    dr_port = 1'b0;
    step();
    check(dr_grant && rc_valid[2] && !rc_data[2] && rc_link[2] && rc_cell[2] == 9'd45,
          "drop link read on an idle bank reads the link only");
    check(!gr_valid[0] && !gr_grant[0] && gr_grant[1], "no lookup gives no grant");
    set_lookup(1, 1, 0, 0, 3'b001, make_cell(2, 46), a[0], a[0]);
    dr_cell = make_cell(2, 47);
    step();
    check(!dr_grant && rc_data[2] && rc_cell[2] == 9'd46, "a grant on the same bank beats the drop read");
    set_lookup(1, 1, 0, 0, 3'b001, make_cell(3, 48), a[0], a[0]);
    dr_cell = make_cell(0, 49);
    dr_port = 1'b1;
    step();
    check(!dr_grant && gr_grant[1], "no drop read while its port takes a cell");
    set_lookup(1, 1, 0, 0, 3'b001, make_cell(3, 50), a[0], a[0]);
    dr_port = 1'b0;
    step();
    check(dr_grant && gr_grant[1] && rc_valid[0] && !rc_data[0], "drop read beside the other port's grant");
    clear_lookups();
    init_done = 4'b0111;
    step();
    set_lookup(0, 1, 0, 0, 3'b111, a[0], a[1], a[2]);
    step();
    expect_grant(0, 0, 0, a[0], "every request refused while core_ready is low");
    clear_lookups();
    init_done = 4'b1111;
    step(10);
  endtask

  task automatic test_replay_priority();
    align();
    $display("replay read priority");
    // Hold cell 60 at the output, so that 61 and 62 wait for a replay
    for (int k = 0; k < 3; k++) begin
      set_lookup(0, 1, 0, 0, 3'b001, make_cell(1, 60 + k), make_cell(3, 255), make_cell(3, 255));
      step();
      check(gr_grant[0], $sformatf("cell %0d granted before the stall", 60 + k));
    end
    clear_lookups();
    step(3);
    check(out_valid[0], "first cell presented");
    out_ready[0] = 1'b0;
    step(4);
    check(replay_pending[0] && !replay_ready[0], "cells wait while the held cell stays");
    set_lookup(0, 1, 0, 0, 3'b001, make_cell(0, 70), make_cell(3, 255), make_cell(3, 255));
    step();
    check(!gr_grant[0] && gr_valid[0], "new request refused while cells wait for a replay");
    clear_lookups();
    out_ready[0] = 1'b1;
    step();
    check(replay_ready[0] && replay_cell[0] == make_cell(1, 61), "replay starts at the first dropped cell");
    // The other port takes the replay's bank, and a drop read asks for it too
    set_lookup(1, 1, 0, 0, 3'b001, make_cell(1, 80), make_cell(3, 255), make_cell(3, 255));
    dr_valid = 1'b1;
    dr_cell = make_cell(1, 81);
    dr_port = 1'b0;
    step();
    check(gr_grant[1] && rc_cell[1] == 9'd80 && rc_link[1] && !dr_grant, "a new grant beats the replay read");
    clear_lookups();
    dr_valid = 1'b1;
    dr_cell = make_cell(1, 82);
    dr_port = 1'b1;
    step();
    check(rc_valid[1] && rc_data[1] && !rc_link[1] && rc_cell[1] == 9'd61 && !dr_grant,
          "the replay read beats a drop read");
    clear_lookups();
    step(20);
    check(!replay_pending[0] && !out_valid[0], "replay finished");
  endtask

  // Replay and drop link reads against new grants on their bank in every cycle
  task automatic test_read_bounds();
    int first_read;
    int refused;
    align();
    $display("replay and drop link reads against a grant in every cycle");
    // Hold cell 100 at the output, so that 101 and 102 wait for a replay in bank 2
    for (int k = 0; k < 3; k++) begin
      set_lookup(0, 1, 0, 0, 3'b001, make_cell(2, 100 + k), make_cell(3, 255), make_cell(3, 255));
      step();
      check(gr_grant[0], $sformatf("cell %0d granted before the stall", 100 + k));
    end
    clear_lookups();
    step(3);
    out_ready[0] = 1'b0;
    step(4);
    check(replay_pending[0] && out_valid[0], "cells wait for a replay behind the held cell");
    out_ready[0] = 1'b1;

    // Port 1 asks for bank 2 in every cycle
    first_read = -1;
    refused = 0;
    for (int k = 0; k < 16; k++) begin
      set_lookup(1, 1, 0, 0, 3'b001, make_cell(2, 110 + k), make_cell(3, 255), make_cell(3, 255));
      step();
      refused += int'(!gr_grant[1]);
      if (first_read < 0 && rc_valid[2] && rc_data[2] && !rc_link[2] && rc_cell[2] == 9'd101) begin
        first_read = k;
      end
    end
    clear_lookups();
    check(first_read >= 0 && first_read <= 5,
          $sformatf("replay read of cell 101 in cycle %0d of the other port's grants on its bank", first_read));
    check(refused >= 1 && refused <= 2, $sformatf("the other port refused %0d times for the replay", refused));
    step(20);
    check(!replay_pending[0] && !out_valid[0], "replay finished");

    // A drop link read sent every fourth cycle, as the drop walker does, while its own port or the other
    // port on its bank is granted in every cycle. A drop on an idle bank first clears its count.
    dr_valid = 1'b1;
    dr_cell = make_cell(1, 129);
    dr_port = 1'b0;
    step();
    dr_valid = 1'b0;
    check(dr_grant, "drop link read on an idle bank");
    step(3);
    for (int other = 0; other < 2; other++) begin
      int attempts;
      bit taken;
      string place;
      attempts = 0;
      taken = 1'b0;
      place = "beside its own port's grants";
      if (other == 1) begin
        place = "on the other port's bank";
      end
      dr_cell = make_cell(0, 130 + other);
      dr_port = other == 0 ? 1'b1 : 1'b0;
      for (int k = 0; k < 16 && !taken; k++) begin
        set_lookup(1, 1, 0, 0, 3'b001, make_cell(other == 0 ? 3 : 0, 140 + k), make_cell(3, 255), make_cell(3, 255));
        dr_valid = k % 4 == 0;
        step();
        if (k % 4 == 0) begin
          attempts++;
          taken = dr_grant;
          if (dr_grant) begin
            check(!gr_grant[1] && rc_valid[0] && !rc_data[0] && rc_link[0] && rc_cell[0] == 9'(130 + other),
                  "the drop link read takes its bank and refuses the grant that would stop it");
          end else begin
            check(gr_grant[1], "a new grant goes first while the drop link read has waited less");
          end
        end else begin
          check(gr_grant[1], "grants between the drop link reads");
        end
      end
      clear_lookups();
      check(taken && attempts == 3,
            $sformatf("drop link read %s granted at attempt 3 (granted %0d, %0d attempts)", place, taken,
                      attempts));
      step(10);
    end
  endtask

  task automatic drain_outputs(input int cycles);
    out_ready = 2'b11;
    step(cycles);
  endtask

  task automatic test_stream();
    align();
    $display("replay order with outN_ready toggling");
    for (int i = 0; i < SEQUENCE; i++) begin
      sequence_bank[i] = 2'($urandom());
    end
    stream_clear();
    queue_length = SEQUENCE;
    look_percent = 90;
    ready_percent = 60;
    drop_percent = 30;
    stream_check = 1'b1;
    stream_on = 1'b1;
    step(1500);
    $display("  %0d and %0d cells out, %0d re-reads, %0d drop reads granted, %0d refused",
             next_out[0], next_out[1], rereads_seen, drops_granted, drops_refused);
    $display("fixed latency with outN_ready high");
    steady = 1'b1;
    drop_percent = 0;
    step(60);
    latency_errors = 0;
    latency_checked = 0;
    step(300);
    stream_on = 1'b0;
    clear_lookups();
    drain_outputs(30);
    steady = 1'b0;
    stream_check = 1'b0;
    check(stream_errors == 0, $sformatf("stream order and data (%0d errors)", stream_errors));
    check(latency_checked > 300 && latency_errors == 0,
          $sformatf("%0d cells presented six cycles after the grant, %0d late", latency_checked, latency_errors));
    check(drop_errors == 0, $sformatf("drop reads follow their rule (%0d errors)", drop_errors));
    check(drops_granted > 50 && drops_refused > 50 && rereads_seen > 100, "replays and drops were exercised");
    check(next_out[0] == next_grant[0] && next_out[1] == next_grant[1],
          $sformatf("every granted cell was presented (%0d of %0d, %0d of %0d)", next_out[0], next_grant[0],
                    next_out[1], next_grant[1]));
    check(free_errors == 0 && free_expected[0].size() == 0 && free_expected[1].size() == 0,
          "each cell freed once, after its transfer");
    check(!replay_pending[0] && !replay_pending[1], "replay queues empty after the drain");
  endtask

  task automatic wait_credits_home(input int cycles);
    sender_on = 1'b0;
    step(cycles);
    check(sender_credits[0] == CREDITS && sender_credits[1] == CREDITS,
          $sformatf("every credit returned (%0d, %0d)", sender_credits[0], sender_credits[1]));
  endtask

  task automatic test_ingress();
    int held_pulses;
    align();
    $display("steering with credits, buffer plenty");
    empty_pops = 0;
    free_rate = 100;
    send_percent = 80;
    sender_on = 1'b1;
    step(400);
    wait_credits_home(20);
    check(write_errors == 0 && desc_errors == 0 && same_bank_errors == 0,
          $sformatf("cells reach the steered bank and the QM (%0d, %0d, %0d errors)",
                    write_errors, desc_errors, same_bank_errors));
    check(cells_sent[0] > 250 && cells_sent[1] > 250, "both ports kept sending");

    $display("credit hold for the link-write buffers");
    send_percent = 100;
    sender_on = 1'b1;
    step(20);
    qm_hold = 1'b1;
    step(2);
    held_pulses = credit_pulses[0] + credit_pulses[1];
    step(30);
    check(credit_pulses[0] + credit_pulses[1] == held_pulses, "no credit while the QM holds");
    qm_hold = 1'b0;
    step(10);
    check(credit_pulses[0] + credit_pulses[1] > held_pulses, "credits flow again");
    wait_credits_home(20);

    $display("steering near full with uneven halves");
    free_rate = 0;
    pop_smaller = 1'b1;
    set_free_b = 3;
    step(8);
    set_free_b = -1;
    sender_on = 1'b1;
    step(60);
    check(credit_stall, "credit_stall raised while credits are owed for lack of cells");
    check(sender_credits[0] + sender_credits[1] < 2 * CREDITS, "credits held back");
    check(empty_pops == 0, "no pop from an empty half");
    free_rate = 100;
    step(200);
    pop_smaller = 1'b0;
    check(!credit_stall, "credit_stall drops once the banks have room");
    wait_credits_home(20);
    check(empty_pops == 0 && write_errors == 0 && desc_errors == 0 && same_bank_errors == 0,
          $sformatf("near-full steering clean (%0d empty pops)", empty_pops));

    $display("overflow");
    overflow_sent = 0;
    overflow_seen = 0;
    sender_on = 1'b1;
    sender_rogue = 1'b1;
    for (int k = 0; k < 5; k++) begin
      qm_hold = 1'b1;
      step(12);
      qm_hold = 1'b0;
      step(8);
    end
    sender_rogue = 1'b0;
    wait_credits_home(20);
    check(overflow_sent > 10 && overflow_seen == overflow_sent,
          $sformatf("each cell without a credit discarded and counted (%0d sent, %0d seen)",
                    overflow_sent, overflow_seen));
    check(write_errors == 0 && desc_errors == 0, "discarded cells reach no bank and no descriptor");
  endtask

  task automatic test_configuration();
    logic [31:0] value;
    align();
    $display("configuration crossing");
    ring_write(7'h04, 32'h0000_0123);
    ring_write(7'h05, 32'hFFAB_CDEF);
    ring_write(7'h06, 32'hFFFF_F456);
    ring_write(7'h07, 32'h0000_0002);
    ring_read(7'h04, 32'h123, "PUSHOUT_THRESHOLD");
    ring_read(7'h05, 32'hAB_CDEF, "CLASS_FACTOR0 keeps 24 bits");
    ring_read(7'h06, 32'h456, "CLASS_FACTOR1 keeps 12 bits");
    ring_read(7'h07, 32'h2, "ERROR_INJECT");
    check(cfg_threshold == 12'h123 && cfg_class_factor == 36'h456AB_CDEF && cfg_inject == 2'd2,
          "core copies the configuration");
    sender_on = 1'b1;
    step(40);
    wait_credits_home(20);
    check(write_errors == 0, "ERROR_INJECT reaches the banks for port 0 cells only");
  endtask

  task automatic pulse_events();
    align();
    for (int k = 0; k < 10; k++) begin
      ev_drop_admission = 2'b11;
      ev_drop_pushout = k < 4;
      ev_drop_bad_queue = k < 3 ? 2'b01 : 2'b00;
      ev_refuse_bad_queue = k < 5 ? 2'b10 : 2'b00;
      step();
    end
    ev_drop_admission = '0;
    ev_drop_pushout = 1'b0;
    ev_drop_bad_queue = '0;
    ev_refuse_bad_queue = '0;
    step(4);
  endtask

  task automatic test_snapshot(input int overflow_expected);
    $display("snapshot crossing");
    pulse_events();
    ring_write(7'h02, 32'h0);
    wait_not_busy();
    ring_read(7'h10, 32'd20, "DROPPED_ADMISSION");
    ring_read(7'h11, 32'd4, "DROPPED_PUSHOUT");
    ring_read(7'h12, 32'd3, "DROPPED_BAD_QUEUE");
    ring_read(7'h13, 32'd5, "REFUSED_BAD_QUEUE");
    ring_read(7'h14, 32'(expected_corrected), "ECC_CORRECTED");
    ring_read(7'h15, 32'(expected_uncorrectable), "ECC_UNCORRECTABLE");
    ring_read(7'h16, 32'(overflow_expected), "OVERFLOW");
    ring_read(7'h17, 32'd1234, "FREE_CELLS");
    ring_read(7'h18, 32'd56, "RESERVED_CELLS");
    ring_read(7'h19, 32'h123, "ACTIVE_PUSHOUT_THRESHOLD");
    ring_read(7'h1A, 32'hAB_CDEF, "ACTIVE_CLASS_FACTOR0");
    ring_read(7'h1B, 32'h456, "ACTIVE_CLASS_FACTOR1");
    ring_read(7'h1C, 32'h0, "address past the snapshot");
    pulse_events();
    ring_read(7'h10, 32'd20, "snapshot holds until the next request");
    ring_write(7'h02, 32'h0);
    wait_not_busy();
    ring_read(7'h10, 32'd40, "second snapshot");
  endtask

  // Two SNAPSHOT writes in consecutive ring cycles, right behind a read of FREE_CELLS, while
  // the free count moves in every clk cycle. The second write flips the request back before
  // the first acknowledge returns, so snapshot_busy reads 0 in the next ring cycle while the
  // core loads the second snapshot, and node 3 takes the held registers for the read in that
  // cycle. The assertion on the held registers in the ring registers checks that they have
  // settled at that edge, and the read returns the second snapshot (interface specification,
  // Requests that meet). Each write takes a snapshot, and the values are stable once
  // snapshot_busy reads 0.
  bit count_acknowledges = 1'b0;
  int acknowledges = 0;
  logic last_acknowledge = 1'b0;
  bit free_moving = 1'b0;

  always @(negedge clk) begin
    if (count_acknowledges && snapshot_acknowledge != last_acknowledge) acknowledges++;
    last_acknowledge <= snapshot_acknowledge;
    if (free_moving) free_total <= free_total + 12'd1;
  end

  task automatic test_snapshot_pair();
    logic [31:0] free_read;
    logic [31:0] first;
    logic [31:0] again;
    logic [11:0] free_at_write;
    $display("two snapshot writes in a row");
    ring_write(7'h02, 32'h0);
    wait_not_busy();
    align();
    free_moving = 1'b1;
    step(8);
    acknowledges = 0;
    count_acknowledges = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 7'h17, 32'hDEAD_BEEF};
    @(negedge ring_clk);
    ring_in_data = {1'b1, 7'h02, 32'h0};
    @(negedge ring_clk);
    ring_in_data = {1'b1, 7'h02, 32'h0};
    free_at_write = free_total;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    free_read = ring_out_data[31:0];
    check(ring_out_valid && ring_out_data[RING_W-1:32] == {1'b0, 7'h17},
          "read of FREE_CELLS ahead of two SNAPSHOT writes leaves the ring");
    wait_not_busy();
    count_acknowledges = 1'b0;
    check(acknowledges == 2, $sformatf("two SNAPSHOT writes in a row take %0d snapshots, expected 2", acknowledges));
    align();
    free_moving = 1'b0;
    step(4);
    ring_access(1'b0, 7'h17, 32'hDEAD_BEEF, first);
    ring_access(1'b0, 7'h17, 32'hDEAD_BEEF, again);
    check(first == again, $sformatf("snapshot stable once snapshot_busy reads 0 (0x%08h, 0x%08h)", first, again));
    check(first > 32'(free_at_write),
          $sformatf("second snapshot taken after the second write (%0d, count at the write %0d)",
                    first, free_at_write));
    check(free_read == first,
          $sformatf("read that meets the second snapshot's load returns it (0x%08h, expected 0x%08h)",
                    free_read, first));
    free_total = 12'd1234;
  endtask

  // Keep frames flowing through the ring in the background
  bit ring_traffic = 1'b0;
  int ring_frames_out = 0;

  always @(negedge ring_clk) begin
    if (ring_traffic) begin
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, 7'h00, 32'h0};
    end
    ring_frames_out += int'(ring_out_valid);
  end

  task automatic test_ring_reset();
    int frames;
    bit leaked;
    $display("ring reset alone in mid-traffic");
    ring_traffic = 1'b1;
    ring_step(6);
    frames = ring_frames_out;
    check(frames > 0, "ring carries frames before the reset");
    // Hold the raw reset low for its minimum of four ring cycles
    #0.37 raw_ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    leaked = 1'b0;
    repeat (2) begin
      @(posedge ring_clk);
      #0.01 leaked |= ring_out_valid;
    end
    #2.1 raw_ring_rst_n = 1'b1;
    repeat (2) begin
      @(posedge ring_clk);
      #0.01 leaked |= ring_out_valid;
    end
    check(!leaked, "ring_out_valid stays low through the ring reset");
    ring_traffic = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_step(5);
    ring_read(7'h04, 32'd256, "PUSHOUT_THRESHOLD back to its default");
    ring_read(7'h07, 32'h0, "ERROR_INJECT back to its default");
    check(cfg_threshold == 12'd256 && cfg_class_factor == '0 && cfg_inject == 2'b00,
          "core takes the defaults after the ring reset");
    ring_read(7'h10, 32'h0, "snapshot registers read 0 after the ring reset");
    ring_write(7'h02, 32'h0);
    wait_not_busy();
    ring_read(7'h10, 32'd40, "core counters kept through the ring reset");

    $display("ring access right after a ring reset");
    #0.7 raw_ring_rst_n = 1'b0;
    ring_step(4);
    #1.3 raw_ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_read(7'h00, {8'h53, 8'h4D, 8'(NUM_QUEUES), 8'h01}, "first read after the third edge");
  endtask

  task automatic test_core_reset();
    int credits_in_reset;
    int valid_in_reset;
    int first_credit;
    align();
    $display("core reset alone in mid-traffic");
    ring_write(7'h04, 32'h0000_0050);
    ring_write(7'h04, 32'h0000_0060);
    if (config_toggle) begin
      ring_write(7'h05, 32'h0000_0000);
    end
    check(!config_toggle && cfg_threshold == 12'h060, "even number of toggles before the core reset");
    stream_clear();
    queue_length = SEQUENCE;
    look_percent = 100;
    ready_percent = 70;
    drop_percent = 20;
    stream_on = 1'b1;
    sender_on = 1'b1;
    step(50);
    // Cells and credits in flight are lost with the reset, so the checks pause
    #0.3 raw_rst_n = 1'b0;
    write_check = 1'b0;
    sender_on = 1'b0;
    step(3);
    stream_on = 1'b0;
    clear_lookups();
    init_done = 4'b0000;
    credits_in_reset = 0;
    valid_in_reset = 0;
    for (int k = 0; k < 6; k++) begin
      step();
      credits_in_reset += $countones(credit);
      valid_in_reset += $countones(out_valid);
    end
    raw_rst_n = 1'b1;
    for (int k = 0; k < 130; k++) begin
      step();
      credits_in_reset += $countones(credit);
      valid_in_reset += $countones(out_valid);
    end
    check(credits_in_reset == 0, "no credit during the core reset and initialization");
    check(valid_in_reset == 0, "no cell presented during the core reset and initialization");
    check(cfg_threshold == 12'd256, "core configuration back to defaults");
    ring_read(7'h01, 32'h0, "STATUS shows core_ready low");
    ring_read(7'h04, 32'h60, "ring registers keep their values");
    ring_read(7'h10, 32'h0, "snapshot registers reset with the core");

    // Send a cell in the first cycle a credit is held
    for (int n = 0; n < 2; n++) begin
      sender_credits[n] = 0;
      sent_data[n].delete();
      sent_descriptor[n].delete();
      sent_bank[n].delete();
      free_expected[n].delete();
    end
    write_check = 1'b1;
    send_percent = 100;
    sender_on = 1'b1;
    init_done = 4'b1111;
    first_credit = -1;
    for (int k = 0; k < 10 && first_credit < 0; k++) begin
      step();
      if (credit[0]) begin
        first_credit = cycle;
      end
    end
    step(3);
    check(write_errors == 0 && sent_bank[0].exists(first_credit + 1),
          "first cell after the reset is sent and taken at once");
    step(60);
    check(cfg_threshold == 12'h060, "configuration sent again once core_ready rises");
    ring_read(7'h01, 32'h1, "STATUS shows core_ready again");
    wait_credits_home(20);
    check(write_errors == 0 && desc_errors == 0, "write side clean after the core reset");

    // The read side works again from a clean state
    stream_clear();
    queue_length = 200;
    look_percent = 100;
    ready_percent = 95;
    drop_percent = 0;
    stream_check = 1'b1;
    stream_on = 1'b1;
    step(500);
    stream_on = 1'b0;
    clear_lookups();
    drain_outputs(30);
    stream_check = 1'b0;
    check(stream_errors == 0 && next_out[0] == 200 && next_out[1] == 200,
          $sformatf("read side recovers after the core reset (%0d, %0d cells)", next_out[0], next_out[1]));
  endtask

  initial begin
    logic [31:0] overflow_total;
    $display("top unit testbench");
    test_reset_sync();
    test_ring_basic();
    test_initial_credits();
    test_arbiter();
    test_replay_priority();
    test_read_bounds();
    test_stream();
    test_ingress();
    overflow_total = 32'(overflow_seen);
    test_configuration();
    test_snapshot(int'(overflow_total));
    test_snapshot_pair();
    test_ring_reset();
    test_core_reset();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
