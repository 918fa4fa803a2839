// Queue manager unit testbench

module mmu_qm_tb;
  import mmu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORT_QUEUES = NUM_QUEUES / 2;
  localparam int BANK_CELLS = 512;
  localparam int ALL_CELLS = BANKS * BANK_CELLS;
  localparam int WATCHDOG = 200000;
  localparam int LWQ_HOLD_LEVEL = 13;

  typedef struct packed {
    logic [QUEUE_W-1:0] queue;
    logic               sop;
    logic               eop;
    logic               keep;
    logic               mark;
    logic [2:0]         bank;
  } send_t;

  // Ports
  logic                         clk = 1'b0;
  logic                         rst_n;
  logic                         core_ready;
  logic [3:0]                   scan_out;
  logic                         deq0_valid;
  logic [QUEUE_W-1:0]           deq0_queue;
  logic                         deq1_valid;
  logic [QUEUE_W-1:0]           deq1_queue;
  logic [1:0]                   desc_valid;
  logic [1:0]                   desc_sop;
  logic [1:0]                   desc_eop;
  logic [1:0][QUEUE_W-1:0]      desc_queue;
  logic [1:0][1:0]              desc_bank;
  logic [BANKS-1:0]             alloc_valid;
  logic [BANKS*BANK_CELL_W-1:0] alloc_cell;
  logic                         lk0_valid;
  logic                         lk0_same1;
  logic                         lk0_same2;
  logic [2:0]                   lk0_cand_valid;
  logic [3*CELL_W-1:0]          lk0_cand_cell;
  logic [2:0]                   lk0_cand_eop;
  logic                         lk1_valid;
  logic                         lk1_same1;
  logic                         lk1_same2;
  logic [2:0]                   lk1_cand_valid;
  logic [3*CELL_W-1:0]          lk1_cand_cell;
  logic [2:0]                   lk1_cand_eop;
  logic [1:0]                   gr_valid;
  logic [1:0]                   gr_grant;
  logic [1:0][1:0]              gr_index;
  logic                         dr_valid;
  logic [CELL_W-1:0]            dr_cell;
  logic                         dr_port;
  logic                         dr_grant;
  logic [BANKS-1:0]             lr_valid;
  logic [BANKS*LINK_W-1:0]      lr_value;
  logic [BANKS-1:0]             lwq_hold;
  logic [BANKS-1:0]             lw0_valid;
  logic [BANK_CELL_W-1:0]       lw0_slot;
  logic [LINK_W-1:0]            lw0_value;
  logic [BANKS-1:0]             lw1_valid;
  logic [BANK_CELL_W-1:0]       lw1_slot;
  logic [LINK_W-1:0]            lw1_value;
  logic [BANKS-1:0]             fq0_valid;
  logic [BANK_CELL_W-1:0]       fq0_cell;
  logic [BANKS-1:0]             fq1_valid;
  logic [BANK_CELL_W-1:0]       fq1_cell;
  logic [BANKS*9-1:0]           free_a;
  logic [BANKS*9-1:0]           free_b;
  logic                         credit_stall;
  logic [POS_W-1:0]             pushout_threshold;
  logic [3*MAX_CLASSES-1:0]     class_factor;
  logic                         qm_hold;
  logic [NUM_QUEUES-1:0]        qstat_nonempty;
  logic [1:0]                   ev_drop_admission;
  logic [1:0]                   ev_drop_bad_queue;
  logic [1:0]                   ev_refuse_bad_queue;
  logic                         ev_drop_pushout;
  logic [POS_W-1:0]             free_total;
  logic [POS_W-1:0]             reserved_total;

  mmu_qm dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (4'b0),
    .scan_out              (scan_out),
    .core_ready            (core_ready),
    .deq0_valid            (deq0_valid),
    .deq0_queue            (deq0_queue),
    .deq1_valid            (deq1_valid),
    .deq1_queue            (deq1_queue),
    .desc0_valid           (desc_valid[0]),
    .desc0_sop             (desc_sop[0]),
    .desc0_eop             (desc_eop[0]),
    .desc0_queue           (desc_queue[0]),
    .desc0_bank            (desc_bank[0]),
    .desc1_valid           (desc_valid[1]),
    .desc1_sop             (desc_sop[1]),
    .desc1_eop             (desc_eop[1]),
    .desc1_queue           (desc_queue[1]),
    .desc1_bank            (desc_bank[1]),
    .alloc_valid           (alloc_valid),
    .alloc_cell            (alloc_cell),
    .lk0_valid             (lk0_valid),
    .lk0_same1             (lk0_same1),
    .lk0_same2             (lk0_same2),
    .lk0_cand_valid        (lk0_cand_valid),
    .lk0_cand_cell         (lk0_cand_cell),
    .lk0_cand_eop          (lk0_cand_eop),
    .lk1_valid             (lk1_valid),
    .lk1_same1             (lk1_same1),
    .lk1_same2             (lk1_same2),
    .lk1_cand_valid        (lk1_cand_valid),
    .lk1_cand_cell         (lk1_cand_cell),
    .lk1_cand_eop          (lk1_cand_eop),
    .gr0_valid             (gr_valid[0]),
    .gr0_grant             (gr_grant[0]),
    .gr0_index             (gr_index[0]),
    .gr1_valid             (gr_valid[1]),
    .gr1_grant             (gr_grant[1]),
    .gr1_index             (gr_index[1]),
    .dr_valid              (dr_valid),
    .dr_cell               (dr_cell),
    .dr_port               (dr_port),
    .dr_grant              (dr_grant),
    .lr_valid              (lr_valid),
    .lr_value              (lr_value),
    .lwq_hold              (lwq_hold),
    .lw0_valid             (lw0_valid),
    .lw0_slot              (lw0_slot),
    .lw0_value             (lw0_value),
    .lw1_valid             (lw1_valid),
    .lw1_slot              (lw1_slot),
    .lw1_value             (lw1_value),
    .fq0_valid             (fq0_valid),
    .fq0_cell              (fq0_cell),
    .fq1_valid             (fq1_valid),
    .fq1_cell              (fq1_cell),
    .free_a                (free_a),
    .free_b                (free_b),
    .credit_stall          (credit_stall),
    .cfg_pushout_threshold (pushout_threshold),
    .cfg_class_factor      (class_factor),
    .qm_hold               (qm_hold),
    .qstat_nonempty        (qstat_nonempty),
    .ev_drop_admission     (ev_drop_admission),
    .ev_drop_bad_queue     (ev_drop_bad_queue),
    .ev_refuse_bad_queue   (ev_refuse_bad_queue),
    .ev_drop_pushout       (ev_drop_pushout),
    .free_total            (free_total),
    .reserved_total        (reserved_total)
  );

  always #0.5 clk = ~clk;

  // Checks
  int cycle = 0;
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("  FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Cell pool: free cells of each bank in the order they were freed. The first-in first-out lists
  // of the testbench are fixed arrays with counters, not queues.
  int pool_cell [BANKS][BANK_CELLS];
  int pool_head [BANKS];
  int pool_tail [BANKS];
  bit busy [ALL_CELLS];
  bit expect_free [ALL_CELLS];
  int freed_by_lane = 0;

  // Queue model: cells of complete packets in order, as {eop, cell}
  logic [LINK_W-1:0] model_cell [NUM_QUEUES][ALL_CELLS];
  int                model_head [NUM_QUEUES];
  int                model_tail [NUM_QUEUES];
  bit                front_starts [NUM_QUEUES];

  // Write side
  send_t             send_cell [2][4096];
  int                send_head [2];
  int                send_tail [2];
  logic [LINK_W-1:0] packet_cell [2][ALL_CELLS];
  int                packet_count [2];
  bit                packet_open [2];
  logic [QUEUE_W-1:0] packet_queue [2];
  bit                packet_keep [2];
  int                credits [2];
  int                owed [2];
  bit                writes_on = 1'b0;

  // Read side
  int  request_queue [2][4096];
  bit  request_refuse [2][4096];
  int  request_head [2];
  int  request_tail [2];
  int  req_queue [2][16];
  bit  req_valid [2][16];
  bit  req_refuse [2][16];
  bit  granted [2][16];
  int  refuse_pct = 0;
  int  random_requests = 0;
  int  grants [2];
  int  refusals [2];
  int  drop_grants = 0;
  int  drop_packets = 0;
  int  drop_queue = -1;
  int  drop_pct = 0;

  // Bank link memory, link-write queue depth and scheduled reads
  logic [LINK_W-1:0] link_memory [BANKS][BANK_CELLS];
  int                lwq_depth [BANKS];
  int                lwq_most = 0;
  logic [BANKS-1:0]  lwq_hold_next;
  bit                read_valid_at [16][BANKS];
  int                read_slot_at [16][BANKS];
  bit                return_valid_at [16][BANKS];
  logic [LINK_W-1:0] return_value_at [16][BANKS];
  int                transfer_cell [4096];
  int                transfer_time [4096];
  int                transfer_head = 0;
  int                transfer_tail = 0;

  // Reservation and recent pops (lanes 0, 1 and drop)
  int  pop_queue_at [16][3];
  int  pop_position_at [16][3];
  bit  reserve_seen = 1'b0;
  int  reserve_queue = -1;
  int  reserve_last = 0;
  int  reserved_checks = 0;
  int  reserved_ranges = 0;

  // Free cells the banks report
  int  free_override = -1;
  int  tracked = 0;
  int  pool_at [16];

  // Expected link of each cell
  logic [LINK_W-1:0] link_expect [ALL_CELLS];
  bit                link_expect_valid [ALL_CELLS];
  int                owner_queue [ALL_CELLS];
  int                owner_position [ALL_CELLS];

  // Cell reuse and held drop reads
  bit  reuse_last = 1'b0;
  bit  drop_hold = 1'b0;
  int  drop_release = -1;
  int  mark_cycle = -1;
  int  last_lane0_cycle = -1;
  int  reuse_cell = -1;
  int  reuse_cycle = -1;

  // Event counters
  int reserved_most = 0;
  int ev_admission = 0;
  int ev_bad_queue = 0;
  int ev_refuse = 0;
  int ev_pushout = 0;
  int cand_while_not_ready = 0;

  function automatic int bank_of(input logic [CELL_W-1:0] address);
    return int'(address[CELL_W-1:BANK_CELL_W]);
  endfunction

  function automatic int model_size(input int queue);
    return model_tail[queue] - model_head[queue];
  endfunction

  function automatic logic [LINK_W-1:0] model_front(input int queue);
    return model_cell[queue][model_head[queue] % ALL_CELLS];
  endfunction

  // Pop the front cell and note the pop
  function automatic logic [LINK_W-1:0] model_pop(input int queue, input int lane, input int now);
    pop_queue_at[now & 15][lane] = queue;
    pop_position_at[now & 15][lane] = model_head[queue];
    model_head[queue]++;
    return model_cell[queue][(model_head[queue] - 1) % ALL_CELLS];
  endfunction

  // Append a cell of a packet. One of the first LISTS cells of a packet is the link of the cell
  // LISTS places back in the queue, as long as the queue still owns that cell.
  function automatic void model_push(input int queue, input logic [LINK_W-1:0] link, input int index);
    int position;
    int parent;
    position = model_tail[queue];
    if (index < LISTS && position >= LISTS) begin
      parent = int'(model_cell[queue][(position - LISTS) % ALL_CELLS][CELL_W-1:0]);
      if (owner_queue[parent] == queue && owner_position[parent] == position - LISTS) begin
        link_expect[parent] = link;
        link_expect_valid[parent] = 1'b1;
      end
    end
    owner_queue[int'(link[CELL_W-1:0])] = queue;
    owner_position[int'(link[CELL_W-1:0])] = position;
    model_cell[queue][position % ALL_CELLS] = link;
    model_tail[queue]++;
  endfunction

  function automatic int model_count();
    int total;
    total = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      total += model_size(q);
    end
    return total;
  endfunction

  function automatic int pool_size(input int bank);
    return pool_tail[bank] - pool_head[bank];
  endfunction

  function automatic int pool_count();
    int total;
    total = 0;
    for (int b = 0; b < BANKS; b++) begin
      total += pool_size(b);
    end
    return total;
  endfunction

  function automatic int send_size(input int port);
    return send_tail[port] - send_head[port];
  endfunction

  function automatic int request_size(input int port);
    return request_tail[port] - request_head[port];
  endfunction

  // Give a cell back to its bank
  function automatic void release_cell(input int address);
    check(busy[address], $sformatf("cell %0d freed while free", address));
    busy[address] = 1'b0;
    link_expect_valid[address] = 1'b0;
    owner_queue[address] = -1;
    pool_cell[address / BANK_CELLS][pool_tail[address / BANK_CELLS] % BANK_CELLS] = address % BANK_CELLS;
    pool_tail[address / BANK_CELLS]++;
  endfunction

  // Take the oldest free cell of a bank, or the newest while reuse_last is set
  function automatic int take_cell(input int bank);
    int address;
    if (reuse_last) begin
      pool_tail[bank]--;
      address = bank * BANK_CELLS + pool_cell[bank][pool_tail[bank] % BANK_CELLS];
    end else begin
      address = bank * BANK_CELLS + pool_cell[bank][pool_head[bank] % BANK_CELLS];
      pool_head[bank]++;
    end
    check(!busy[address], $sformatf("cell %0d allocated twice", address));
    busy[address] = 1'b1;
    link_expect_valid[address] = 1'b0;
    owner_queue[address] = -1;
    if (address == reuse_cell && reuse_cycle < 0) begin
      reuse_cycle = cycle;
    end
    return address;
  endfunction

  // Check a link write against the cell's owner
  function automatic void check_link_write(input int lane, input int address, input logic [LINK_W-1:0] value);
    string state;
    if (!busy[address]) begin
      state = "is free";
    end else if (!link_expect_valid[address]) begin
      state = "has no link yet for its owner";
    end else begin
      state = $sformatf("links to %0d eop %0d for its owner", link_expect[address][CELL_W-1:0],
                        link_expect[address][LINK_W-1]);
    end
    check(busy[address] && link_expect_valid[address] && (link_expect[address] == value),
          $sformatf("lane %0d wrote %0d eop %0d into the link of cell %0d, which %s", lane, value[CELL_W-1:0],
                    value[LINK_W-1], address, state));
  endfunction

  // Count the reserved packet's cells in the head window as reserved_total shows them now. The
  // pops of the last three cycles have not left the window yet, and the entries that the pops
  // four to six cycles back emptied are still being refilled. Such an entry after a grant's pop
  // can also be filled early by the append of its packet, so it gives a range.
  function automatic void reserved_window(input int now, output int low, output int high, output int left);
    int head;
    bit low_run;
    bit high_run;
    head = model_head[reserve_queue];
    for (int back = 1; back <= 3; back++) begin
      for (int lane = 0; lane < 3; lane++) begin
        head -= int'(pop_queue_at[(now - back) & 15][lane] == reserve_queue);
      end
    end
    left = (reserve_last >= head) ? reserve_last - head + 1 : 0;
    low = 0;
    high = 0;
    low_run = 1'b1;
    high_run = 1'b1;
    for (int position = head; position <= reserve_last && position < head + LISTS; position++) begin
      bit after_drop;
      bit after_grant;
      after_drop = 1'b0;
      after_grant = 1'b0;
      for (int back = 4; back <= 6; back++) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (pop_queue_at[(now - back) & 15][lane] == reserve_queue
              && pop_position_at[(now - back) & 15][lane] + LISTS == position) begin
            after_drop = after_drop || (lane == 2);
            after_grant = after_grant || (lane != 2);
          end
        end
      end
      low_run = low_run && !after_drop && !after_grant;
      high_run = high_run && !after_drop;
      low += int'(low_run);
      high += int'(high_run);
    end
  endfunction

  // Grant or refuse one lookup of a port, as the top arbiter does
  function automatic void arbitrate(input int port, input int now, input bit lk_valid, input bit same1,
                                    input bit same2, input logic [2:0] cand_valid,
                                    input logic [3*CELL_W-1:0] cand_cell, input logic [2:0] cand_eop,
                                    input int other_bank, output bit grant, output int index,
                                    output int bank);
    int  slot;
    int  queue;
    bit  forced;
    logic [LINK_W-1:0] expected;
    logic [CELL_W-1:0] address;
    grant = 1'b0;
    index = 0;
    bank = -1;
    slot = (now - 2) & 15;
    if (!lk_valid) begin
      check(!req_valid[port][slot], "request without lookup");
      return;
    end
    check(req_valid[port][slot], "lookup without request");
    check(same1 == (req_valid[port][(now - 3) & 15] && req_queue[port][(now - 3) & 15] == req_queue[port][slot]),
          "same1 flag");
    check(same2 == (req_valid[port][(now - 4) & 15] && req_queue[port][(now - 4) & 15] == req_queue[port][slot]),
          "same2 flag");
    if (!core_ready) begin
      cand_while_not_ready += int'(cand_valid != 3'b000);
    end
    index = int'(same1 && granted[port][(now - 1) & 15]) + int'(same2 && granted[port][(now - 2) & 15]);
    queue = req_queue[port][slot];
    forced = req_refuse[port][slot];
    address = cand_cell[index*CELL_W +: CELL_W];
    if (!cand_valid[index] || forced || ($urandom_range(99) < refuse_pct)) begin
      refusals[port]++;
      return;
    end
    if (bank_of(address) == other_bank) begin
      refusals[port]++;
      return;
    end
    grant = 1'b1;
    bank = bank_of(address);
    grants[port]++;
    if (model_size(queue) == 0) begin
      check(1'b0, $sformatf("port %0d granted cell %0d of empty queue %0d", port, address, queue));
      return;
    end
    expected = model_pop(queue, port, now);
    check(expected == {cand_eop[index], address},
          $sformatf("port %0d queue %0d granted %0d eop %0d, expected %0d eop %0d", port, queue, address,
                    cand_eop[index], expected[CELL_W-1:0], expected[LINK_W-1]));
    front_starts[queue] = expected[LINK_W-1];
    transfer_cell[transfer_tail % 4096] = int'(expected[CELL_W-1:0]);
    transfer_time[transfer_tail % 4096] = now + 8;
    transfer_tail++;
  endfunction

  // Environment: banks, arbiter, free lanes and drivers
  always @(posedge clk) begin
    int                now;
    int                bank0;
    int                bank1;
    int                index0;
    int                index1;
    bit                grant0;
    bit                grant1;
    bit                drop;
    int                drop_bank;
    bit                hold;
    logic [CELL_W-1:0] address;
    int                low;
    int                high;
    int                left;
    now = cycle;
    for (int lane = 0; lane < 3; lane++) begin
      pop_queue_at[now & 15][lane] = -1;
    end

    // Check free_total, four cycles behind the pool
    if (tracked > 4) begin
      check(int'(free_total) == pool_at[(now - 4) & 15],
            $sformatf("free_total %0d, the banks reported %0d", free_total, pool_at[(now - 4) & 15]));
    end

    // Follow the reservation from its event and first drop read, and check the reserved cells
    if (ev_drop_pushout) begin
      check(!reserve_seen, "a reservation while another is held");
      reserve_seen = 1'b1;
    end
    if (dr_valid && reserve_queue < 0) begin
      check(reserve_seen, "a drop read without a reservation");
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if ((model_size(q) != 0) && (model_front(q)[CELL_W-1:0] == dr_cell)) begin
          reserve_queue = q;
        end
      end
      check(reserve_queue >= 0, $sformatf("first drop read of cell %0d that heads no queue", dr_cell));
      if (reserve_queue >= 0) begin
        reserve_last = model_head[reserve_queue];
        while (!model_cell[reserve_queue][reserve_last % ALL_CELLS][LINK_W-1]) begin
          reserve_last++;
        end
      end
    end
    if (reserve_queue >= 0) begin
      reserved_window(now, low, high, left);
      reserved_checks++;
      reserved_ranges += int'(low != high);
      check((int'(reserved_total) >= low) && (int'(reserved_total) <= high),
            $sformatf("reserved_total %0d, queue %0d holds %0d to %0d cells of its reserved packet in the window",
                      reserved_total, reserve_queue, low, high));
      if (tracked > 4) begin
        check(int'(reserved_total) + int'(free_total) <= pool_at[(now - 4) & 15] + left,
              $sformatf("reserved_total %0d and free_total %0d count a dropped cell twice", reserved_total,
                        free_total));
      end
      if (left == 0) begin
        reserve_queue = -1;
        reserve_seen = 1'b0;
      end
    end else begin
      check(reserved_total == '0, $sformatf("reserved_total %0d with no packet reserved", reserved_total));
    end

    // Read links whose commands sit in the bank input registers, then take this cycle's writes
    for (int b = 0; b < BANKS; b++) begin
      return_valid_at[(now + 2) & 15][b] = read_valid_at[now & 15][b];
      return_value_at[(now + 2) & 15][b] = link_memory[b][read_slot_at[now & 15][b]];
      read_valid_at[now & 15][b] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      int arrivals;
      arrivals = int'(lw0_valid[b]) + int'(lw1_valid[b]);
      if (lw0_valid[b]) begin
        check_link_write(0, b * BANK_CELLS + int'(lw0_slot), lw0_value);
        link_memory[b][lw0_slot] = lw0_value;
      end
      if (lw1_valid[b]) begin
        check_link_write(1, b * BANK_CELLS + int'(lw1_slot), lw1_value);
        link_memory[b][lw1_slot] = lw1_value;
      end
      lwq_depth[b] = lwq_depth[b] + arrivals - int'(lwq_depth[b] > 0);
      check(lwq_depth[b] <= LWQ_DEPTH, $sformatf("bank %0d link-write queue overflow", b));
      if (lwq_depth[b] > lwq_most) begin
        lwq_most = lwq_depth[b];
      end
    end
    check($onehot0(lw0_valid) && $onehot0(lw1_valid), "two writes on one lane");

    // Raise each bank's hold from 13 entries, two cycles after the queue is counted here, as the bank's
    // input register and its hold register do
    lwq_hold <= lwq_hold_next;
    for (int b = 0; b < BANKS; b++) begin
      lwq_hold_next[b] = lwq_depth[b] >= LWQ_HOLD_LEVEL;
    end
    if (mark_cycle >= 0 && lw0_valid != '0) begin
      last_lane0_cycle = now;
    end

    // Take the frees of the QM lanes
    for (int b = 0; b < BANKS; b++) begin
      if (fq0_valid[b]) begin
        address = {2'(b), fq0_cell};
        check(expect_free[address], $sformatf("unexpected free of cell %0d on lane 0", address));
        expect_free[address] = 1'b0;
        freed_by_lane++;
        release_cell(int'(address));
      end
      if (fq1_valid[b]) begin
        address = {2'(b), fq1_cell};
        check(expect_free[address], $sformatf("unexpected free of cell %0d on lane 1", address));
        expect_free[address] = 1'b0;
        freed_by_lane++;
        release_cell(int'(address));
      end
    end
    check($onehot0(fq0_valid) && $onehot0(fq1_valid), "two frees on one lane");

    // Free the cells whose transfer completed
    while (transfer_head != transfer_tail && transfer_time[transfer_head % 4096] <= now) begin
      release_cell(transfer_cell[transfer_head % 4096]);
      transfer_head++;
    end

    // Count the events
    ev_admission += int'(ev_drop_admission[0]) + int'(ev_drop_admission[1]);
    ev_bad_queue += int'(ev_drop_bad_queue[0]) + int'(ev_drop_bad_queue[1]);
    ev_refuse += int'(ev_refuse_bad_queue[0]) + int'(ev_refuse_bad_queue[1]);
    ev_pushout += int'(ev_drop_pushout);
    if (int'(reserved_total) > reserved_most) begin
      reserved_most = int'(reserved_total);
    end

    // Arbitrate: port 0 wins a bank conflict, the drop read comes last
    arbitrate(0, now, lk0_valid, lk0_same1, lk0_same2, lk0_cand_valid, lk0_cand_cell, lk0_cand_eop, -1,
              grant0, index0, bank0);
    arbitrate(1, now, lk1_valid, lk1_same1, lk1_same2, lk1_cand_valid, lk1_cand_cell, lk1_cand_eop, bank0,
              grant1, index1, bank1);
    granted[0][now & 15] = grant0;
    granted[1][now & 15] = grant1;
    drop = 1'b0;
    drop_bank = bank_of(dr_cell);
    if (dr_valid && (drop_bank != bank0) && (drop_bank != bank1) && !(dr_port ? grant1 : grant0)
        && ($urandom_range(99) >= drop_pct) && !(drop_hold && (drop_release < 0 || now < drop_release))) begin
      int queue;
      queue = -1;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if ((model_size(q) != 0) && (model_front(q)[CELL_W-1:0] == dr_cell)) begin
          queue = q;
        end
      end
      check(queue >= 0, $sformatf("drop read of cell %0d that heads no queue", dr_cell));
      if (queue >= 0) begin
        logic [LINK_W-1:0] dropped;
        check((drop_queue < 0) ? front_starts[queue] : (queue == drop_queue), "drop starts inside a packet");
        check(dr_port == (queue >= PORT_QUEUES), "drop read port");
        dropped = model_pop(queue, 2, now);
        drop_release = -1;
        front_starts[queue] = dropped[LINK_W-1];
        drop_queue = dropped[LINK_W-1] ? -1 : queue;
        drop_packets += int'(dropped[LINK_W-1]);
        expect_free[dropped[CELL_W-1:0]] = 1'b1;
        drop = 1'b1;
        drop_grants++;
      end
    end

    // Schedule the link reads of the granted cells: grant register now, bank input register next cycle
    if (grant0) begin
      read_valid_at[(now + 2) & 15][bank0] = 1'b1;
      read_slot_at[(now + 2) & 15][bank0] = int'(lk0_cand_cell[index0*CELL_W +: BANK_CELL_W]);
    end
    if (grant1) begin
      check(bank1 != bank0, "two link reads in one bank");
      read_valid_at[(now + 2) & 15][bank1] = 1'b1;
      read_slot_at[(now + 2) & 15][bank1] = int'(lk1_cand_cell[index1*CELL_W +: BANK_CELL_W]);
    end
    if (drop) begin
      read_valid_at[(now + 2) & 15][drop_bank] = 1'b1;
      read_slot_at[(now + 2) & 15][drop_bank] = int'(dr_cell[BANK_CELL_W-1:0]);
    end
    gr_valid <= {lk1_valid, lk0_valid};
    gr_grant <= {grant1, grant0};
    gr_index <= {2'(index1), 2'(index0)};
    dr_grant <= drop;

    // Present the link returns of the next cycle
    for (int b = 0; b < BANKS; b++) begin
      lr_valid[b] <= return_valid_at[(now + 1) & 15][b];
      lr_value[b*LINK_W +: LINK_W] <= return_valid_at[(now + 1) & 15][b]
        ? return_value_at[(now + 1) & 15][b] : LINK_W'($urandom);
    end

    // Return credits the cycle after a cell, unless the QM holds them
    hold = qm_hold;
    for (int p = 0; p < 2; p++) begin
      if (desc_valid[p]) begin
        owed[p]++;
      end
      if (!hold && (owed[p] != 0)) begin
        owed[p]--;
        credits[p]++;
      end
    end

    // Send the next cell of each port to two different banks
    bank0 = -1;
    for (int p = 0; p < 2; p++) begin
      send_t send;
      int    bank;
      int    cell_index;
      desc_valid[p] <= 1'b0;
      if (writes_on && (send_size(p) != 0) && (credits[p] != 0)) begin
        send = send_cell[p][send_head[p] % 4096];
        bank = -1;
        if (send.bank < 3'd4 && int'(send.bank) != bank0 && pool_size(int'(send.bank)) != 0) begin
          bank = int'(send.bank);
        end else if (send.bank >= 3'd4) begin
          int best;
          best = 0;
          for (int b = 0; b < BANKS; b++) begin
            int pick;
            pick = (b + int'($urandom_range(3))) % BANKS;
            if (pick != bank0 && pool_size(pick) > best) begin
              best = pool_size(pick);
              bank = pick;
            end
          end
        end
        if (bank >= 0) begin
          send_head[p]++;
          credits[p]--;
          cell_index = take_cell(bank);
          desc_valid[p] <= 1'b1;
          desc_sop[p] <= send.sop;
          desc_eop[p] <= send.eop;
          desc_queue[p] <= send.queue;
          desc_bank[p] <= 2'(bank);
          alloc_cell[bank*BANK_CELL_W +: BANK_CELL_W] <= BANK_CELL_W'(cell_index % BANK_CELLS);
          if (!packet_open[p]) begin
            packet_open[p] = 1'b1;
            packet_queue[p] = send.queue;
            packet_keep[p] = send.keep && (int'(send.queue) < NUM_QUEUES);
          end
          // Let one held drop read through three cycles after the marked cell, so that the parent
          // is popped only after the append has made its junction write
          if (send.mark) begin
            mark_cycle = now;
            drop_release = now + 3;
          end
          if (packet_keep[p]) begin
            if (packet_count[p] >= LISTS) begin
              link_expect[int'(packet_cell[p][packet_count[p] - LISTS][CELL_W-1:0])] = {send.eop, CELL_W'(cell_index)};
              link_expect_valid[int'(packet_cell[p][packet_count[p] - LISTS][CELL_W-1:0])] = 1'b1;
            end
            packet_cell[p][packet_count[p]] = {send.eop, CELL_W'(cell_index)};
            packet_count[p]++;
          end else begin
            expect_free[cell_index] = 1'b1;
          end
          if (send.eop) begin
            packet_open[p] = 1'b0;
            for (int i = 0; i < packet_count[p]; i++) begin
              model_push(int'(packet_queue[p]), packet_cell[p][i], i);
            end
            packet_count[p] = 0;
          end
          if (p == 0) begin
            bank0 = bank;
          end
        end
      end
    end
    // Issue the requests of the next cycle
    for (int p = 0; p < 2; p++) begin
      int queue;
      bit refuse;
      queue = -1;
      refuse = 1'b0;
      if (request_size(p) != 0) begin
        queue = request_queue[p][request_head[p] % 4096];
        refuse = request_refuse[p][request_head[p] % 4096];
        request_head[p]++;
      end else if (random_requests != 0 && $urandom_range(99) < random_requests) begin
        int first;
        first = p * PORT_QUEUES;
        queue = first + int'($urandom_range(PORT_QUEUES - 1));
        for (int tries = 0; tries < 4 && model_size(queue) == 0; tries++) begin
          queue = first + int'($urandom_range(PORT_QUEUES - 1));
        end
      end
      req_valid[p][(now + 1) & 15] = queue >= 0;
      req_queue[p][(now + 1) & 15] = queue;
      req_refuse[p][(now + 1) & 15] = refuse;
    end
    deq0_valid <= req_valid[0][(now + 1) & 15];
    deq0_queue <= QUEUE_W'(req_queue[0][(now + 1) & 15]);
    deq1_valid <= req_valid[1][(now + 1) & 15];
    deq1_queue <= QUEUE_W'(req_queue[1][(now + 1) & 15]);

    // Report the pool split into two halves, or the fixed count
    pool_at[now & 15] = pool_count();
    for (int b = 0; b < BANKS; b++) begin
      free_a[b*9 +: 9] <= 9'((free_override >= 0) ? free_override : (pool_size(b) + 1) / 2);
      free_b[b*9 +: 9] <= 9'((free_override >= 0) ? free_override : pool_size(b) / 2);
    end
    tracked = (free_override >= 0 || !rst_n) ? 0 : tracked + 1;

    cycle <= cycle + 1;
  end

  // Keep the allocation valid bits in step with the descriptors
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      alloc_valid[b] = (desc_valid[0] && desc_bank[0] == 2'(b)) || (desc_valid[1] && desc_bank[1] == 2'(b));
    end
  end

  // Test tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void send_packet(input int port, input int queue, input int length, input int bank = 4,
                                      input bit keep = 1'b1, input bit mark = 1'b0);
    for (int i = 0; i < length; i++) begin
      send_t send;
      send.queue = QUEUE_W'(queue);
      send.sop = (i == 0) || ($urandom_range(7) == 0);
      send.eop = i == length - 1;
      send.keep = keep;
      send.mark = mark && (i == length - 1);
      send.bank = 3'(bank);
      send_cell[port][send_tail[port] % 4096] = send;
      send_tail[port]++;
    end
  endfunction

  function automatic void request(input int port, input int queue, input bit refuse = 1'b0);
    request_queue[port][request_tail[port] % 4096] = queue;
    request_refuse[port][request_tail[port] % 4096] = refuse;
    request_tail[port]++;
  endfunction

  function automatic void idle(input int port, input int count);
    for (int i = 0; i < count; i++) begin
      request(port, -1);
    end
  endfunction

  // Wait until the writes are in and the queue manager has settled
  task automatic settle();
    int guard;
    guard = 0;
    while ((send_size(0) != 0 || send_size(1) != 0 || request_size(0) != 0 || request_size(1) != 0)
           && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(40);
  endtask

  // Request every cell still queued, back to back, until the model is empty
  task automatic drain();
    int guard;
    guard = 0;
    while (model_count() != 0 && guard < 40000) begin
      for (int p = 0; p < 2; p++) begin
        if (request_size(p) < 4) begin
          int pick;
          pick = -1;
          for (int q = p * PORT_QUEUES; q < (p + 1) * PORT_QUEUES; q++) begin
            if (model_size(q) != 0 && (pick < 0 || $urandom_range(1) == 0)) begin
              pick = q;
            end
          end
          request(p, pick);
        end
      end
      @(posedge clk);
      guard++;
    end
    settle();
    check(model_count() == 0, $sformatf("drain left %0d cells", model_count()));
  endtask

  // Check that every cell is back and nothing is pending
  task automatic check_clean(input string phase);
    int expected_frees;
    expected_frees = 0;
    for (int c = 0; c < ALL_CELLS; c++) begin
      expected_frees += int'(expect_free[c]);
    end
    check(model_count() == 0, $sformatf("%s: %0d cells left in queues", phase, model_count()));
    check(expected_frees == 0, $sformatf("%s: %0d frees missing", phase, expected_frees));
    check(pool_count() == ALL_CELLS, $sformatf("%s: %0d cells lost", phase, ALL_CELLS - pool_count()));
    check(qstat_nonempty == '0, $sformatf("%s: a queue still shows non-empty", phase));
    check(reserved_total == '0, $sformatf("%s: cells still reserved", phase));
  endtask

  task automatic phase_result(input string name, input int failed_before);
    $display("  %0s: %0s", name, (failed == failed_before) ? "ok" : "errors");
  endtask

  // Tests
  initial begin
    int failed_before;
    int grants_before;
    int refusals_before;
    int events_before;
    int drops_before;
    int queue;

    $display("queue manager unit test, %0d queues", NUM_QUEUES);
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANK_CELLS; c++) begin
        pool_cell[b][c] = c;
        link_memory[b][c] = LINK_W'($urandom);
      end
      pool_head[b] = 0;
      pool_tail[b] = BANK_CELLS;
      lwq_depth[b] = 0;
    end
    for (int c = 0; c < ALL_CELLS; c++) begin
      owner_queue[c] = -1;
    end
    for (int slot = 0; slot < 16; slot++) begin
      for (int lane = 0; lane < 3; lane++) begin
        pop_queue_at[slot][lane] = -1;
      end
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      front_starts[q] = 1'b1;
      model_head[q] = 0;
      model_tail[q] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      send_head[p] = 0;
      send_tail[p] = 0;
      request_head[p] = 0;
      request_tail[p] = 0;
      packet_count[p] = 0;
      credits[p] = CREDITS;
      owed[p] = 0;
      packet_open[p] = 1'b0;
    end
    rst_n = 1'b0;
    core_ready = 1'b0;
    deq0_valid = 1'b0;
    deq1_valid = 1'b0;
    deq0_queue = '0;
    deq1_queue = '0;
    desc_valid = '0;
    desc_sop = '0;
    desc_eop = '0;
    desc_queue = '0;
    desc_bank = '0;
    alloc_cell = '0;
    gr_valid = '0;
    gr_grant = '0;
    gr_index = '0;
    dr_grant = 1'b0;
    lr_valid = '0;
    lwq_hold = '0;
    lwq_hold_next = '0;
    lr_value = '0;
    for (int b = 0; b < BANKS; b++) begin
      free_a[b*9 +: 9] = 9'd256;
      free_b[b*9 +: 9] = 9'd256;
    end
    credit_stall = 1'b0;
    pushout_threshold = '0;
    class_factor = {MAX_CLASSES{3'd3}};

    // Reset, and refuse requests until the core is ready
    $display("reset and requests before the core is ready");
    failed_before = failed;
    wait_cycles(10);
    rst_n <= 1'b1;
    wait_cycles(4);
    for (int i = 0; i < 12; i++) begin
      request(0, i % PORT_QUEUES);
      request(1, PORT_QUEUES + (i % PORT_QUEUES));
    end
    wait_cycles(20);
    check(cand_while_not_ready == 0, "candidates offered before the core was ready");
    check(grants[0] + grants[1] == 0, "grants before the core was ready");
    core_ready <= 1'b1;
    writes_on = 1'b1;
    wait_cycles(10);
    phase_result("reset", failed_before);

    // Enqueue on both ports and dequeue back to back
    $display("enqueue on both ports, dequeue back to back");
    failed_before = failed;
    send_packet(0, 1, 3);
    send_packet(1, 2, 9);
    send_packet(0, 2, 1);
    send_packet(1, 1, 15);
    send_packet(0, PORT_QUEUES + 3, 8);
    send_packet(1, PORT_QUEUES + 3, 2);
    send_packet(0, PORT_QUEUES + 5, 20);
    send_packet(1, 1, 1);
    settle();
    check(qstat_nonempty[1] && qstat_nonempty[2] && qstat_nonempty[PORT_QUEUES + 3], "non-empty flags");
    for (int i = 0; i < 20; i++) begin
      request(0, 1);
      request(1, PORT_QUEUES + 5);
    end
    settle();
    check(model_size(1) == 0, "queue 1 not drained by back-to-back requests");
    drain();
    check_clean("basic");
    phase_result("basic", failed_before);

    // One long queue requested every cycle gets every request granted
    $display("sixty cells requested every cycle");
    failed_before = failed;
    send_packet(0, 4, 30);
    send_packet(1, 4, 30);
    settle();
    grants_before = grants[0];
    refusals_before = refusals[0];
    for (int i = 0; i < 60; i++) begin
      request(0, 4);
    end
    settle();
    check(grants[0] - grants_before == 60, $sformatf("%0d of 60 granted", grants[0] - grants_before));
    check(refusals[0] == refusals_before, "refusals on a long queue");
    check_clean("throughput");
    phase_result("throughput", failed_before);

    // Queue held at the window depth while one-cell packets come and go
    $display("queue held at the window depth with one-cell packets");
    failed_before = failed;
    for (int i = 0; i < LISTS; i++) begin
      send_packet(0, 6, 1);
    end
    settle();
    for (int round = 0; round < 150; round++) begin
      send_packet(round % 2, 6, 1);
      if (round % 3 == 0) begin
        send_packet(1 - round % 2, 6, 1);
      end
      request(0, 6);
      if (round % 5 == 0) begin
        request(0, 6);
      end
      while (send_size(0) > 2 || send_size(1) > 2) begin
        @(posedge clk);
      end
      @(posedge clk);
    end
    drain();
    check_clean("window depth");
    phase_result("window depth", failed_before);

    // Link read only with the granted read: refused heads are looked up again
    $display("refused heads and random refusals");
    failed_before = failed;
    refuse_pct = 40;
    send_packet(0, 8, 12);
    send_packet(1, 8, 3);
    send_packet(0, PORT_QUEUES + 8, 17);
    settle();
    for (int i = 0; i < 80; i++) begin
      request(0, 8);
      request(1, PORT_QUEUES + 8);
    end
    settle();
    refuse_pct = 0;
    drain();
    check_clean("refused heads");
    phase_result("refused heads", failed_before);

    // Three requests in a row on one queue, the first refused
    $display("three requests in a row, the first refused");
    failed_before = failed;
    for (int round = 0; round < 8; round++) begin
      send_packet(0, 9, 5);
      settle();
      grants_before = grants[0];
      request(0, 9, 1'b1);
      request(0, 9);
      request(0, 9);
      settle();
      check(grants[0] - grants_before == 2, "two of three granted");
      check(model_size(9) == 3, "three cells left");
      drain();
    end
    check_clean("first refused");
    phase_result("first refused", failed_before);

    // Two seven-cell packets end together on one queue, all parents in bank 0
    $display("junction burst of two seven-cell packets into one bank");
    failed_before = failed;
    for (int round = 0; round < 6; round++) begin
      send_packet(0, 10, LISTS, 0);
      settle();
      send_packet(0, 10, LISTS, 0);
      send_packet(1, 10, LISTS, 1);
      wait_cycles(1);
      while (send_size(0) != 0 || send_size(1) != 0) begin
        @(posedge clk);
      end
      wait_cycles(3 * (round % 3));
      for (int i = 0; i < 3 * LISTS; i++) begin
        request(0, 10);
      end
      settle();
      drain();
    end
    $display("  deepest link-write queue %0d", lwq_most);
    check_clean("junction burst");
    phase_result("junction burst", failed_before);

    // Two long packets end together on one queue, port 0's appended first
    $display("two packets of 64 cells or more end together on one queue");
    failed_before = failed;
    begin
      int together;
      together = 0;
      for (int length = 64; length < 67; length++) begin
        send_packet(0, 12, length, 0);
        send_packet(1, 12, length, 1);
        while (send_size(0) != 0 || send_size(1) != 0) begin
          @(posedge clk);
          together += int'(desc_valid == 2'b11 && desc_eop == 2'b11 && desc_queue[0] == desc_queue[1]);
        end
        settle();
        check(model_size(12) == 2 * length, $sformatf("queue 12 holds %0d of %0d cells", model_size(12), 2 * length));
        drain();
      end
      $display("  %0d of 3 packet pairs ended in one cycle", together);
      check(together == 3, "a packet pair did not end in one cycle");
    end
    check_clean("long packets together");
    phase_result("long packets together", failed_before);

    // Wrong-port and out-of-range requests and packets
    $display("bad queues");
    failed_before = failed;
    events_before = ev_refuse;
    send_packet(0, PORT_QUEUES + 1, 2);
    settle();
    grants_before = grants[0];
    request(0, PORT_QUEUES + 1);
    request(1, 0);
    request(0, 127);
    request(1, 127);
    settle();
    check(ev_refuse - events_before == 4, $sformatf("%0d of 4 bad requests counted", ev_refuse - events_before));
    check(grants[0] == grants_before, "a bad request was granted");
    events_before = ev_bad_queue;
    send_packet(0, 127, 3);
    send_packet(1, NUM_QUEUES, 2);
    settle();
    check(ev_bad_queue - events_before == 2, "bad-queue packets counted");
    drain();
    check_clean("bad queues");
    phase_result("bad queues", failed_before);

    // Admission: kept while the count is below 2^k times the free cells
    $display("admission by class factor");
    failed_before = failed;
    class_factor = '0;
    class_factor[3 +: 3] = 3'b111;
    free_override = 2;
    wait_cycles(10);
    check(free_total == 12'd16, "free total");
    events_before = ev_admission;
    send_packet(0, 0, 10);
    send_packet(0, 0, 7);
    settle();
    send_packet(0, 0, 1, 4, 1'b0);
    send_packet(1, 1, 9);
    settle();
    send_packet(1, 1, 2, 4, 1'b0);
    send_packet(0, 1, 1, 4, 1'b0);
    settle();
    check(model_size(0) == 17, "class 0 queue below the free cells kept");
    check(model_size(1) == 9, "class 1 queue refused above half the free cells");
    check(ev_admission - events_before == 3, $sformatf("%0d of 3 admission drops counted", ev_admission - events_before));
    class_factor = {MAX_CLASSES{3'd3}};
    free_override = -1;
    drain();
    check_clean("admission");
    phase_result("admission", failed_before);

    // Pushout: reserve and drop head packets while the threshold is above the free cells
    $display("pushout by threshold and by credit stall");
    failed_before = failed;
    events_before = ev_pushout;
    drops_before = drop_packets;
    reserved_most = 0;
    send_packet(0, 12, 5);
    send_packet(0, 12, 9);
    send_packet(1, 12, 2);
    send_packet(0, 13, 4);
    send_packet(1, 13, 4);
    send_packet(0, 13, 4);
    send_packet(0, PORT_QUEUES + 12, 3);
    send_packet(1, PORT_QUEUES + 12, 11);
    send_packet(1, PORT_QUEUES + 2, 1);
    send_packet(1, PORT_QUEUES + 2, 1);
    send_packet(0, PORT_QUEUES + 7, 6);
    send_packet(1, PORT_QUEUES + 7, 6);
    settle();
    drop_pct = 30;
    for (int trigger = 0; trigger < 2; trigger++) begin
      int guard;
      int target;
      guard = 0;
      target = drop_packets + ((trigger == 0) ? 6 : 2);
      pushout_threshold = (trigger == 0) ? 12'hFFF : 12'h000;
      credit_stall = trigger == 1;
      while (drop_packets < target && guard < 20000) begin
        if (guard % 5 == 0) begin
          request(0, 12);
        end
        @(posedge clk);
        guard++;
      end
      pushout_threshold = '0;
      credit_stall = 1'b0;
      guard = 0;
      while ((drop_queue >= 0 || reserved_total != '0) && guard < 2000) begin
        @(posedge clk);
        guard++;
      end
      wait_cycles(20);
      check(drop_packets >= target, $sformatf("pushout trigger %0d dropped too few packets", trigger));
    end
    drop_pct = 0;
    check(ev_pushout - events_before == drop_packets - drops_before,
          $sformatf("%0d reservations for %0d dropped packets", ev_pushout - events_before, drop_packets - drops_before));
    check(drop_queue < 0, "a packet left half dropped");
    check(reserved_most > 0, "reserved cells never counted");
    $display("  %0d packets dropped in %0d drop reads, at most %0d cells reserved", drop_packets - drops_before,
             drop_grants, reserved_most);
    drain();
    check_clean("pushout");
    phase_result("pushout", failed_before);

    // Pushout runs all the time while one-cell packets are dequeued soon after they are appended.
    // A queue that its last grant has just emptied can still look full to the sampler, and every
    // reservation must drop a packet.
    $display("pushout beside queues emptied by their last grant");
    failed_before = failed;
    begin
      int left;
      int guard;
      events_before = ev_pushout;
      drops_before = drop_packets;
      grants_before = grants[0] + grants[1];
      pushout_threshold = 12'hFFF;
      for (int round = 0; round < 300; round++) begin
        for (int queue = 1; queue < 4; queue++) begin
          send_packet(0, queue, 1);
          send_packet(1, PORT_QUEUES + queue, 1);
        end
        wait_cycles(10 + round % 8);
        for (int queue = 1; queue < 4; queue++) begin
          request(0, queue);
          request(1, PORT_QUEUES + queue);
        end

        // Request again what a bank conflict refused, once the grants are known, until no cell
        // of the round is left. A request in the cycles after a pop would keep the queue busy.
        left = 1;
        guard = 0;
        while (left != 0 && guard < 20) begin
          wait_cycles(12);
          left = 0;
          for (int queue = 1; queue < 4; queue++) begin
            left += model_size(queue) + model_size(PORT_QUEUES + queue);
            if (model_size(queue) != 0) begin
              request(0, queue);
            end
            if (model_size(PORT_QUEUES + queue) != 0) begin
              request(1, PORT_QUEUES + queue);
            end
          end
          guard++;
        end
        check(ev_pushout - events_before == drop_packets - drops_before,
              $sformatf("round %0d: %0d reservations for %0d dropped packets", round, ev_pushout - events_before,
                        drop_packets - drops_before));
      end
      pushout_threshold = '0;
      $display("  %0d packets dropped, %0d granted", drop_packets - drops_before,
               grants[0] + grants[1] - grants_before);

      // With pushout off, the next packet of each port must be granted
      events_before = ev_pushout;
      grants_before = grants[0] + grants[1];
      wait_cycles(8);
      send_packet(0, 1, 1);
      send_packet(1, PORT_QUEUES + 1, 1);
      wait_cycles(20);
      request(0, 1);
      wait_cycles(4);
      request(1, PORT_QUEUES + 1);
      settle();
      check(ev_pushout == events_before && grants[0] + grants[1] - grants_before == 2,
            $sformatf("pushout off: %0d reservations, %0d of 2 packets granted", ev_pushout - events_before,
                      grants[0] + grants[1] - grants_before));
    end
    drain();
    check_clean("emptied queues");
    phase_result("emptied queues", failed_before);

    // A junction write waits behind eight others while its parent is dropped, freed and taken by
    // a new owner, so it must be discarded rather than written over the new owner's link
    $display("junction write behind a backlog, its parent dropped and reused");
    failed_before = failed;
    begin
      int parent_queue;
      int backlog_queue;
      int owner;
      int parent;
      int guard;
      parent_queue = 14;
      backlog_queue = 15;
      owner = PORT_QUEUES + 4;
      reuse_last = 1'b1;
      send_packet(1, parent_queue, LISTS, 2);
      settle();
      parent = int'(model_front(parent_queue)[CELL_W-1:0]);

      // Reserve the parent's queue and hold its drop reads
      drop_hold = 1'b1;
      pushout_threshold = 12'hFFF;
      guard = 0;
      while (reserve_queue != parent_queue && guard < 2000) begin
        @(posedge clk);
        guard++;
      end
      pushout_threshold = '0;
      check(reserve_queue == parent_queue, "the parent's queue was not reserved");

      // Append seven junction writes and an internal one ahead of the junction write to the parent
      send_packet(1, backlog_queue, LISTS, 0);
      settle();
      send_packet(0, backlog_queue, LISTS + 1, 0);
      send_packet(0, parent_queue, 1, 1, 1'b1, 1'b1);

      // Drop the parent behind its junction write, then give the cell to a new owner
      guard = 0;
      while (busy[parent] && guard < 200) begin
        @(posedge clk);
        guard++;
      end
      check(!busy[parent], "the parent was not dropped");
      reuse_cell = parent;
      send_packet(1, owner, 1, 2);
      guard = 0;
      while (reuse_cycle < 0 && guard < 200) begin
        @(posedge clk);
        guard++;
      end
      send_packet(1, owner, LISTS);
      settle();
      $display("  packet sent in cycle %0d, parent %0d reused in cycle %0d, backlog sent until cycle %0d", mark_cycle,
               parent, reuse_cycle, last_lane0_cycle);
      check(reuse_cycle >= 0 && reuse_cycle < last_lane0_cycle, "the parent was reused only after the backlog");
      check(owner_queue[parent] == owner, "the parent's cell did not go to the new owner");

      // Let the walker finish the reserved packet
      drop_hold = 1'b0;
      reuse_last = 1'b0;
      reuse_cell = -1;
      mark_cycle = -1;
      guard = 0;
      while (reserve_queue >= 0 && guard < 2000) begin
        @(posedge clk);
        guard++;
      end
    end
    drain();
    check_clean("junction discard");
    phase_result("junction discard", failed_before);

    // An internal link write has no discard rule, so it must reach its bank before its parent
    // can have a new owner. Dequeue the parent as soon as its packet is appended, behind a burst
    // of junction writes on the same buffer, and give the freed cell straight to another packet.
    $display("internal write with its parent dequeued at once and reused");
    failed_before = failed;
    reuse_last = 1'b1;
    send_packet(1, 16, LISTS, 1);
    settle();
    for (int round = 0; round < 3; round++) begin
      int parent;
      int guard;
      reuse_cycle = -1;
      last_lane0_cycle = -1;
      send_packet(0, 16, LISTS, 1);
      send_packet(0, 17, LISTS + 1 + round, 0, 1'b1, 1'b1);
      guard = 0;
      while (model_size(17) == 0 && guard < 200) begin
        @(posedge clk);
        guard++;
      end
      parent = int'(model_front(17)[CELL_W-1:0]);
      reuse_cell = parent;
      for (int i = 0; i < 2 * (LISTS + 1 + round); i++) begin
        request(0, 17);
      end
      send_packet(1, 18, 3 * LISTS, 0);
      settle();
      $display("  round %0d: last internal write on lane 0 in cycle %0d, parent %0d reused in cycle %0d", round,
               last_lane0_cycle, parent, reuse_cycle);
      check(reuse_cycle >= 0, "the parent was not reused");
      check(last_lane0_cycle >= 0 && last_lane0_cycle < reuse_cycle,
            "the internal write reached the bank after its parent was reused");
      mark_cycle = -1;
      reuse_cell = -1;
      drain();
    end
    reuse_last = 1'b0;
    drain();
    check_clean("internal write");
    phase_result("internal write", failed_before);

    // Random traffic on both ports with refusals, cell reuse and pushout bursts
    $display("random traffic");
    failed_before = failed;
    refuse_pct = 15;
    random_requests = 80;
    for (int round = 0; round < 400; round++) begin
      for (int p = 0; p < 2; p++) begin
        if (send_size(p) < 12) begin
          int length;
          length = ($urandom_range(3) == 0) ? int'($urandom_range(1, 20)) : int'($urandom_range(1, 4));
          queue = ($urandom_range(1) == 0) ? int'($urandom_range(3)) : int'($urandom_range(NUM_QUEUES - 1));
          if ($urandom_range(1) == 0) begin
            queue = PORT_QUEUES + (queue % PORT_QUEUES);
          end
          send_packet(p, queue, length);
        end
      end
      if (round % 100 == 60) begin
        pushout_threshold = 12'hFFF;
      end
      if (round % 100 == 80) begin
        pushout_threshold = '0;
      end
      wait_cycles(4);
    end
    pushout_threshold = '0;
    random_requests = 0;
    refuse_pct = 0;
    settle();
    drain();
    check_clean("random");
    $display("  %0d and %0d grants, %0d packets dropped, deepest link-write queue %0d",
             grants[0], grants[1], drop_packets, lwq_most);
    phase_result("random", failed_before);

    $display("reserved cells checked in %0d cycles of reservation, %0d of them against a range", reserved_checks,
             reserved_ranges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG * 1ns);
    $display("watchdog at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
