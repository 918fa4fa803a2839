// Suir-MMU queue manager

module mmu_qm
  import mmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out,
  input  logic                          core_ready,

  // Dequeue requests
  input  logic                          deq0_valid,
  input  logic [QUEUE_W-1:0]            deq0_queue,
  input  logic                          deq1_valid,
  input  logic [QUEUE_W-1:0]            deq1_queue,

  // Descriptors and allocated cells
  input  logic                          desc0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          desc0_sop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          desc0_eop,
  input  logic [QUEUE_W-1:0]            desc0_queue,
  input  logic [1:0]                    desc0_bank,
  input  logic                          desc1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          desc1_sop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          desc1_eop,
  input  logic [QUEUE_W-1:0]            desc1_queue,
  input  logic [1:0]                    desc1_bank,
  input  logic [BANKS-1:0]              alloc_valid,
  input  logic [BANKS*BANK_CELL_W-1:0]  alloc_cell,

  // Lookup outputs
  output logic                          lk0_valid,
  output logic                          lk0_same1,
  output logic                          lk0_same2,
  output logic [2:0]                    lk0_cand_valid,
  output logic [3*CELL_W-1:0]           lk0_cand_cell,
  output logic [2:0]                    lk0_cand_eop,
  output logic                          lk1_valid,
  output logic                          lk1_same1,
  output logic                          lk1_same2,
  output logic [2:0]                    lk1_cand_valid,
  output logic [3*CELL_W-1:0]           lk1_cand_cell,
  output logic [2:0]                    lk1_cand_eop,

  // Grants
  input  logic                          gr0_valid,
  input  logic                          gr0_grant,
  input  logic [1:0]                    gr0_index,
  input  logic                          gr1_valid,
  input  logic                          gr1_grant,
  input  logic [1:0]                    gr1_index,

  // Drop link reads
  output logic                          dr_valid,
  output logic [CELL_W-1:0]             dr_cell,
  output logic                          dr_port,
  input  logic                          dr_grant,

  // Link returns and link writes
  input  logic [BANKS-1:0]              lr_valid,
  input  logic [BANKS*LINK_W-1:0]       lr_value,
  input  logic [BANKS-1:0]              lwq_hold,
  output logic [BANKS-1:0]              lw0_valid,
  output logic [BANK_CELL_W-1:0]        lw0_slot,
  output logic [LINK_W-1:0]             lw0_value,
  output logic [BANKS-1:0]              lw1_valid,
  output logic [BANK_CELL_W-1:0]        lw1_slot,
  output logic [LINK_W-1:0]             lw1_value,

  // Frees
  output logic [BANKS-1:0]              fq0_valid,
  output logic [BANK_CELL_W-1:0]        fq0_cell,
  output logic [BANKS-1:0]              fq1_valid,
  output logic [BANK_CELL_W-1:0]        fq1_cell,

  // Free cells, configuration and status
  input  logic [BANKS*9-1:0]            free_a,
  input  logic [BANKS*9-1:0]            free_b,
  input  logic                          credit_stall,
  input  logic [POS_W-1:0]              cfg_pushout_threshold,
  input  logic [3*MAX_CLASSES-1:0]      cfg_class_factor,
  output logic                          qm_hold,
  output logic [NUM_QUEUES-1:0]         qstat_nonempty,
  output logic [1:0]                    ev_drop_admission,
  output logic [1:0]                    ev_drop_bad_queue,
  output logic [1:0]                    ev_refuse_bad_queue,
  output logic                          ev_drop_pushout,
  output logic [POS_W-1:0]              free_total,
  output logic [POS_W-1:0]              reserved_total
);

  localparam int PORT_QUEUES = NUM_QUEUES / 2;

  // Scan is inserted in the layout flow
  assign scan_out = 4'b0;

  // Register the reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input registers
  logic                                 core_ready_q;
  logic [1:0]                           desc_valid_q;
  logic [1:0]                           desc_eop_q;
  logic [1:0][QUEUE_W-1:0]              desc_queue_q;
  logic [1:0][1:0]                      desc_bank_q;
  logic [BANKS-1:0][BANK_CELL_W-1:0]    alloc_cell_q;
  logic [1:0]                           grant_valid_q;
  logic [1:0]                           grant_grant_q;
  logic [1:0][1:0]                      grant_index_q;
  logic                                 drop_grant_q;
  logic [BANKS-1:0]                     return_valid_q;
  logic [BANKS-1:0][LINK_W-1:0]         return_value_q;
  logic [BANKS-1:0]                     bank_hold_q;
  logic [BANKS-1:0][8:0]                free_a_q;
  logic [BANKS-1:0][8:0]                free_b_q;
  logic                                 credit_stall_q;
  logic [POS_W-1:0]                     pushout_threshold_q;
  logic [3*MAX_CLASSES-1:0]             class_factor_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready_q <= 1'b0;
      desc_valid_q <= '0;
      grant_valid_q <= '0;
      grant_grant_q <= '0;
      drop_grant_q <= 1'b0;
      return_valid_q <= '0;
      bank_hold_q <= '0;
      credit_stall_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
      desc_valid_q <= {desc1_valid, desc0_valid};
      grant_valid_q <= {gr1_valid, gr0_valid};
      grant_grant_q <= {gr1_grant, gr0_grant};
      drop_grant_q <= dr_grant;
      return_valid_q <= lr_valid;
      bank_hold_q <= lwq_hold;
      credit_stall_q <= credit_stall;
    end
  end

  always_ff @(posedge clk) begin
    desc_eop_q <= {desc1_eop, desc0_eop};
    desc_queue_q <= {desc1_queue, desc0_queue};
    desc_bank_q <= {desc1_bank, desc0_bank};
    alloc_cell_q <= alloc_cell;
    grant_index_q <= {gr1_index, gr0_index};
    return_value_q <= lr_value;
    free_a_q <= free_a;
    free_b_q <= free_b;
    pushout_threshold_q <= cfg_pushout_threshold;
    class_factor_q <= cfg_class_factor;
  end

  // Request input registers
  logic [1:0]              request_valid;
  logic [1:0][QUEUE_W-1:0] request_queue;

  qm_request_input u_request_input (
    .clk           (clk),
    .reset_n       (reset_n),
    .deq0_valid    (deq0_valid),
    .deq0_queue    (deq0_queue),
    .deq1_valid    (deq1_valid),
    .deq1_queue    (deq1_queue),
    .request_valid (request_valid),
    .request_queue (request_queue)
  );

  // Queue state
  logic [NUM_QUEUES-1:0][POS_W-1:0]             count;
  logic [NUM_QUEUES-1:0][7:0]                   count_least;
  logic [NUM_QUEUES-1:0][2:0]                   head_index;
  logic [NUM_QUEUES-1:0][2:0]                   tail_index;
  logic [NUM_QUEUES-1:0]                        head_start;
  logic [NUM_QUEUES-1:0][LISTS-1:0]             head_valid;
  logic [NUM_QUEUES-1:0][LISTS-1:0][LINK_W-1:0] head_link;

  // Pops of the granted cells, and of the dropped cell on its port's lane
  logic [1:0]                  grant_pop_valid;
  logic [1:0][QUEUE_W-1:0]     grant_pop_queue;
  logic [1:0][2:0]             grant_pop_index;
  logic [1:0][LINK_W-1:0]      grant_pop_link;
  logic                        drop_pop_valid;
  logic [2:0]                  drop_pop_index;
  logic [LINK_W-1:0]           drop_pop_link;
  logic [1:0]                  pop_valid;
  logic [1:0][QUEUE_W-1:0]     pop_queue;
  logic [1:0][2:0]             pop_index;
  logic [1:0][LINK_W-1:0]      pop_link;
  logic [1:0]                  pop_eop;

  // Reservation
  logic                        walker_active;
  logic [2:0]                  reserved_now;
  logic [2:0]                  reserved_cells;
  logic [QUEUE_W-1:0]          walker_queue;
  logic                        walker_port;
  logic                        reserve_valid;
  logic [QUEUE_W-1:0]          reserve_queue;

  // Lookups
  logic [1:0][3:0]             busy_valid;
  logic [1:0][3:0][QUEUE_W-1:0] busy_queue;
  logic [1:0]                  refuse_bad;
  logic [1:0][PORT_QUEUES-1:0][3:0] port_count_least;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      port_count_least[q / PORT_QUEUES][q % PORT_QUEUES] = count_least[q][3:0];
    end
  end

  qm_lookup #(.PORT(0)) u_lookup0 (
    .clk            (clk),
    .reset_n        (reset_n),
    .core_ready     (core_ready_q),
    .request_valid  (request_valid[0]),
    .request_queue  (request_queue[0]),
    .grant_valid    (grant_valid_q[0]),
    .grant_grant    (grant_grant_q[0]),
    .grant_index    (grant_index_q[0]),
    .head_valid     (head_valid[PORT_QUEUES-1:0]),
    .head_link      (head_link[PORT_QUEUES-1:0]),
    .head_index     (head_index[PORT_QUEUES-1:0]),
    .count_least    (port_count_least[0]),
    .reserve_active (walker_active),
    .reserve_queue  (walker_queue),
    .lk_valid       (lk0_valid),
    .lk_same1       (lk0_same1),
    .lk_same2       (lk0_same2),
    .lk_cand_valid  (lk0_cand_valid),
    .lk_cand_cell   (lk0_cand_cell),
    .lk_cand_eop    (lk0_cand_eop),
    .pop_valid      (grant_pop_valid[0]),
    .pop_queue      (grant_pop_queue[0]),
    .pop_index      (grant_pop_index[0]),
    .pop_link       (grant_pop_link[0]),
    .busy_valid     (busy_valid[0]),
    .busy_queue     (busy_queue[0]),
    .refuse_bad     (refuse_bad[0])
  );

  qm_lookup #(.PORT(1)) u_lookup1 (
    .clk            (clk),
    .reset_n        (reset_n),
    .core_ready     (core_ready_q),
    .request_valid  (request_valid[1]),
    .request_queue  (request_queue[1]),
    .grant_valid    (grant_valid_q[1]),
    .grant_grant    (grant_grant_q[1]),
    .grant_index    (grant_index_q[1]),
    .head_valid     (head_valid[NUM_QUEUES-1:PORT_QUEUES]),
    .head_link      (head_link[NUM_QUEUES-1:PORT_QUEUES]),
    .head_index     (head_index[NUM_QUEUES-1:PORT_QUEUES]),
    .count_least    (port_count_least[1]),
    .reserve_active (walker_active),
    .reserve_queue  (walker_queue),
    .lk_valid       (lk1_valid),
    .lk_same1       (lk1_same1),
    .lk_same2       (lk1_same2),
    .lk_cand_valid  (lk1_cand_valid),
    .lk_cand_cell   (lk1_cand_cell),
    .lk_cand_eop    (lk1_cand_eop),
    .pop_valid      (grant_pop_valid[1]),
    .pop_queue      (grant_pop_queue[1]),
    .pop_index      (grant_pop_index[1]),
    .pop_link       (grant_pop_link[1]),
    .busy_valid     (busy_valid[1]),
    .busy_queue     (busy_queue[1]),
    .refuse_bad     (refuse_bad[1])
  );

  // Merge the drop walker's pop into the lane of its queue's port, which has no grant then
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      if (drop_pop_valid && (walker_port == 1'(n))) begin
        pop_valid[n] = 1'b1;
        pop_queue[n] = walker_queue;
        pop_index[n] = drop_pop_index;
        pop_link[n] = drop_pop_link;
      end else begin
        pop_valid[n] = grant_pop_valid[n];
        pop_queue[n] = grant_pop_queue[n];
        pop_index[n] = grant_pop_index[n];
        pop_link[n] = grant_pop_link[n];
      end
      pop_eop[n] = pop_link[n][LINK_W-1];
    end
  end

  // Appends
  logic [1:0]                           append_valid;
  logic [1:0][QUEUE_W-1:0]              append_queue;
  logic [1:0][POS_W-1:0]                append_count;
  logic [1:0][2:0]                      append_tail;
  // Port 1's own append signals have no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][POS_W-1:0]                append_length;
  logic [1:0][2:0]                      append_residue;
  logic [1:0][LISTS-1:0]                tail_mask;
  logic [1:0][LISTS-1:0][CELL_W-1:0]    tail_cell;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                           fill_valid;
  logic [1:0][QUEUE_W-1:0]              fill_queue;
  logic [1:0][LISTS-1:0]                fill_mask;
  logic [1:0][LISTS-1:0][LINK_W-1:0]    fill_link;
  logic [1:0]                           tail_write_valid;
  logic [1:0][LISTS-1:0]                tail_write_mask;
  logic [1:0][LISTS-1:0][CELL_W-1:0]    tail_write_cell;
  logic [1:0][QUEUE_W-1:0]              tail_read_queue;
  logic [1:0][LISTS-1:0][CELL_W-1:0]    tail_read_row;

  qm_queue_table u_queue_table (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .pop_valid      (pop_valid),
    .pop_queue      (pop_queue),
    .pop_eop        (pop_eop),
    .append_valid   (append_valid),
    .append_queue   (append_queue),
    .append_count   (append_count),
    .append_tail    (append_tail),
    .count          (count),
    .count_least    (count_least),
    .head_index     (head_index),
    .tail_index     (tail_index),
    .head_start     (head_start),
    .qstat_nonempty (qstat_nonempty)
  );

  // Link returns into the head window
  logic [1:0][CELL_W-1:0]       expect_cell;
  logic [1:0]                   query_valid;
  logic [1:0][CELL_W-1:0]       query_slot;
  logic [1:0][1:0]              forward_hit;
  logic [1:0][1:0][LINK_W-1:0]  forward_link;
  logic [1:0]                   return_write;
  logic [1:0][QUEUE_W-1:0]      return_queue;
  logic [1:0][2:0]              return_index;
  logic [1:0][LINK_W-1:0]       return_link;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      expect_cell[n] = pop_link[n][CELL_W-1:0];
    end
  end

  qm_link_return u_link_return (
    .clk          (clk),
    .reset_n      (reset_n),
    .expect_valid (pop_valid),
    .expect_queue (pop_queue),
    .expect_index (pop_index),
    .expect_cell  (expect_cell),
    .query_valid  (query_valid),
    .query_slot   (query_slot),
    .forward_hit  (forward_hit),
    .forward_link (forward_link),
    .return_valid (return_valid_q),
    .return_value (return_value_q),
    .count_least  (count_least),
    .write_valid  (return_write),
    .write_queue  (return_queue),
    .write_index  (return_index),
    .write_link   (return_link)
  );

  qm_head_window u_head_window (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .return_valid (return_write),
    .return_queue (return_queue),
    .return_index (return_index),
    .return_link  (return_link),
    .fill_valid   (fill_valid),
    .fill_queue   (fill_queue),
    .fill_mask    (fill_mask),
    .fill_link    (fill_link),
    .pop_valid    (pop_valid),
    .pop_queue    (pop_queue),
    .pop_index    (pop_index),
    .head_valid   (head_valid),
    .head_link    (head_link)
  );

  qm_tail_window u_tail_window (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (tail_write_valid),
    .write_queue (fill_queue),
    .write_mask  (tail_write_mask),
    .write_cell  (tail_write_cell),
    .read_queue  (tail_read_queue),
    .read_row    (tail_read_row)
  );

  // Enqueue of both write ports
  logic [POS_W-1:0]                     free_cells;
  logic [1:0][POS_W-1:0]                admit_count;
  logic [1:0][FACTOR_W-1:0]             admit_factor;
  logic [1:0]                           admit;
  logic [1:0]                           insert_internal;
  logic [1:0][CELL_W-1:0]               insert_internal_slot;
  logic [1:0][LINK_W-1:0]               insert_internal_link;
  logic [1:0][2:0]                      insert_first;
  logic [1:0][2:0]                      insert_last;
  logic [1:0][LISTS-1:0][CELL_W-1:0]    insert_parent;
  logic [1:0][LISTS-1:0][LINK_W-1:0]    insert_child;
  logic [1:0]                           refuse_valid;
  logic [1:0][CELL_W-1:0]               refuse_cell;
  logic [1:0]                           drop_admission;
  logic [1:0]                           drop_bad_queue;

  for (genvar n = 0; n < 2; n++) begin : g_enqueue
    qm_enqueue #(.PORT(n)) u_enqueue (
      .clk                  (clk),
      .reset_n              (reset_n),
      .desc_valid           (desc_valid_q[n]),
      .desc_eop             (desc_eop_q[n]),
      .desc_queue           (desc_queue_q[n]),
      .desc_bank            (desc_bank_q[n]),
      .alloc_cell           (alloc_cell_q),
      .count                (count),
      .count_least          (count_least),
      .tail_index           (tail_index),
      .class_factor         (class_factor_q),
      .admit_count          (admit_count[n]),
      .admit_factor         (admit_factor[n]),
      .admit                (admit[n]),
      .pop_valid            (pop_valid),
      .pop_queue            (pop_queue),
      .tail_read_queue      (tail_read_queue[n]),
      .tail_read_row        (tail_read_row[n]),
      .window_write_valid   (tail_write_valid),
      .window_write_queue   (fill_queue),
      .window_write_mask    (tail_write_mask),
      .window_write_cell    (tail_write_cell),
      .earlier_valid        (append_valid[0]),
      .earlier_queue        (append_queue[0]),
      .earlier_length       (append_length[0]),
      .earlier_residue      (append_residue[0]),
      .earlier_mask         (tail_mask[0]),
      .earlier_cell         (tail_cell[0]),
      .append_valid         (append_valid[n]),
      .append_queue         (append_queue[n]),
      .append_count         (append_count[n]),
      .append_tail          (append_tail[n]),
      .append_length        (append_length[n]),
      .append_residue       (append_residue[n]),
      .tail_mask            (tail_mask[n]),
      .tail_cell            (tail_cell[n]),
      .tail_write_valid     (tail_write_valid[n]),
      .tail_write_mask      (tail_write_mask[n]),
      .tail_write_cell      (tail_write_cell[n]),
      .fill_valid           (fill_valid[n]),
      .fill_queue           (fill_queue[n]),
      .fill_mask            (fill_mask[n]),
      .fill_link            (fill_link[n]),
      .insert_internal      (insert_internal[n]),
      .insert_internal_slot (insert_internal_slot[n]),
      .insert_internal_link (insert_internal_link[n]),
      .insert_first         (insert_first[n]),
      .insert_last          (insert_last[n]),
      .insert_parent        (insert_parent[n]),
      .insert_child         (insert_child[n]),
      .refuse_valid         (refuse_valid[n]),
      .refuse_cell          (refuse_cell[n]),
      .drop_admission       (drop_admission[n]),
      .drop_bad_queue       (drop_bad_queue[n])
    );
  end

  qm_admission u_admission (
    .clk            (clk),
    .reset_n        (reset_n),
    .free_a         (free_a_q),
    .free_b         (free_b_q),
    .reserved_total (POS_W'(reserved_cells)),
    .port_count     (admit_count),
    .port_factor    (admit_factor),
    .port_admit     (admit),
    .free_total     (free_cells)
  );

  // Link-write buffers and lanes
  logic [1:0] hold;

  qm_link_write_buffer u_link_write_buffer0 (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .insert_internal      (insert_internal[0]),
    .insert_internal_slot (insert_internal_slot[0]),
    .insert_internal_link (insert_internal_link[0]),
    .insert_first         (insert_first[0]),
    .insert_last          (insert_last[0]),
    .insert_parent        (insert_parent[0]),
    .insert_child         (insert_child[0]),
    .pop_valid            (pop_valid),
    .pop_cell             (expect_cell),
    .query_valid          (query_valid),
    .query_slot           (query_slot),
    .forward_hit          (forward_hit[0]),
    .forward_link         (forward_link[0]),
    .bank_hold            (bank_hold_q),
    .lw_valid             (lw0_valid),
    .lw_slot              (lw0_slot),
    .lw_value             (lw0_value),
    .hold                 (hold[0])
  );

  qm_link_write_buffer u_link_write_buffer1 (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .insert_internal      (insert_internal[1]),
    .insert_internal_slot (insert_internal_slot[1]),
    .insert_internal_link (insert_internal_link[1]),
    .insert_first         (insert_first[1]),
    .insert_last          (insert_last[1]),
    .insert_parent        (insert_parent[1]),
    .insert_child         (insert_child[1]),
    .pop_valid            (pop_valid),
    .pop_cell             (expect_cell),
    .query_valid          (query_valid),
    .query_slot           (query_slot),
    .forward_hit          (forward_hit[1]),
    .forward_link         (forward_link[1]),
    .bank_hold            (bank_hold_q),
    .lw_valid             (lw1_valid),
    .lw_slot              (lw1_slot),
    .lw_value             (lw1_value),
    .hold                 (hold[1])
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      qm_hold <= 1'b0;
    end else begin
      qm_hold <= hold[0] || hold[1];
    end
  end

  // Drive the cell figures from flops of their own, so that the port budget sees one load
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_total <= '0;
      reserved_total <= '0;
    end else begin
      free_total <= free_cells;
      reserved_total <= POS_W'(reserved_now);
    end
  end

  // Pushout
  logic [$clog2(NUM_QUEUES/2)-1:0] copy_word;
  logic [45:0]                     copy_data;
  logic                            drop_free_valid;
  logic [CELL_W-1:0]               drop_free_cell;
  logic                            drop_free_taken;

  qm_copy_writer u_copy_writer (
    .clk            (clk),
    .reset_n        (reset_n),
    .count          (count),
    .reserve_active (walker_active),
    .reserve_queue  (walker_queue),
    .reserve_cells  (11'(reserved_cells)),
    .write_word     (copy_word),
    .write_data     (copy_data)
  );

  // Check the winner against the counts, not qstat_nonempty. The flag lags a pop by one cycle,
  // in which the popping lookup has already left the busy window.
  logic [NUM_QUEUES-1:0] queue_nonempty;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_nonempty[q] = count_least[q][0];
    end
  end

  qm_pushout_sampler u_pushout_sampler (
    .clk               (clk),
    .reset_n           (reset_n),
    .core_ready        (core_ready_q),
    .free_total        (free_cells),
    .pushout_threshold (pushout_threshold_q),
    .credit_stall      (credit_stall_q),
    .walker_active     (walker_active),
    .copy_word         (copy_word),
    .copy_data         (copy_data),
    .nonempty          (queue_nonempty),
    .head_start        (head_start),
    .busy_valid        (busy_valid),
    .busy_queue        (busy_queue),
    .reserve_valid     (reserve_valid),
    .reserve_queue     (reserve_queue)
  );

  qm_drop_walker u_drop_walker (
    .clk           (clk),
    .reset_n       (reset_n),
    .reserve_valid (reserve_valid),
    .reserve_queue (reserve_queue),
    .drop_grant    (drop_grant_q),
    .head_valid    (head_valid),
    .head_link     (head_link),
    .head_index    (head_index),
    .dr_valid      (dr_valid),
    .dr_cell       (dr_cell),
    .dr_port       (dr_port),
    .active        (walker_active),
    .queue         (walker_queue),
    .port          (walker_port),
    .reserved_now  (reserved_now),
    .reserved      (reserved_cells),
    .pop_valid     (drop_pop_valid),
    .pop_index     (drop_pop_index),
    .pop_link      (drop_pop_link),
    .free_valid    (drop_free_valid),
    .free_cell     (drop_free_cell),
    .free_taken    (drop_free_taken)
  );

  qm_free_lanes u_free_lanes (
    .clk          (clk),
    .reset_n      (reset_n),
    .refuse_valid (refuse_valid),
    .refuse_cell  (refuse_cell),
    .drop_valid   (drop_free_valid),
    .drop_cell    (drop_free_cell),
    .drop_taken   (drop_free_taken),
    .fq0_valid    (fq0_valid),
    .fq0_cell     (fq0_cell),
    .fq1_valid    (fq1_valid),
    .fq1_cell     (fq1_cell)
  );

  qm_events u_events (
    .clk                 (clk),
    .reset_n             (reset_n),
    .drop_admission      (drop_admission),
    .drop_bad_queue      (drop_bad_queue),
    .refuse_bad_queue    (refuse_bad),
    .drop_pushout        (reserve_valid),
    .ev_drop_admission   (ev_drop_admission),
    .ev_drop_bad_queue   (ev_drop_bad_queue),
    .ev_refuse_bad_queue (ev_refuse_bad_queue),
    .ev_drop_pushout     (ev_drop_pushout)
  );

  // Check the interfaces
`ifndef SYNTHESIS
  // Judge assertions only after a reset of three cycles or more
  // A random start state need not be reachable, and the random first stages of a reset
  // synchronizer can pulse the reset for two cycles before the real one.
  logic [1:0] reset_cycles;
  logic reset_seen;
  initial reset_cycles = '0;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (!reset_n && reset_cycles == 2'd2) begin
      reset_seen <= 1'b1;
    end
  end
  a_alloc_with_descriptor0: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    desc0_valid |-> alloc_valid[desc0_bank]);
  a_alloc_with_descriptor1: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    desc1_valid |-> alloc_valid[desc1_bank]);
  a_two_banks_per_cycle: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    desc0_valid && desc1_valid |-> desc0_bank != desc1_bank);
  a_drop_grant_alone_on_its_port: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    drop_pop_valid |-> !grant_pop_valid[walker_port]);
  a_popped_cell_is_head0: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    pop_valid[0] |-> (pop_index[0] == head_index[pop_queue[0]]) && head_valid[pop_queue[0]][pop_index[0]]
                     && (head_link[pop_queue[0]][pop_index[0]] == pop_link[0]));
  a_popped_cell_is_head1: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    pop_valid[1] |-> (pop_index[1] == head_index[pop_queue[1]]) && head_valid[pop_queue[1]][pop_index[1]]
                     && (head_link[pop_queue[1]][pop_index[1]] == pop_link[1]));
`endif

endmodule
