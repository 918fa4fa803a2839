// Link-write buffer of one write port

module qm_link_write_buffer
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // Link writes from the enqueue unit
  input  logic                              insert_internal,
  input  logic [CELL_W-1:0]                 insert_internal_slot,
  input  logic [LINK_W-1:0]                 insert_internal_link,
  input  logic [2:0]                        insert_first,
  input  logic [2:0]                        insert_last,
  input  logic [LISTS-1:0][CELL_W-1:0]      insert_parent,
  input  logic [LISTS-1:0][LINK_W-1:0]      insert_child,

  // Popped cells, one lane per read port
  input  logic [1:0]                        pop_valid,
  input  logic [1:0][CELL_W-1:0]            pop_cell,

  // Forwarding to the expected link returns of both read ports
  input  logic [1:0]                        query_valid,
  input  logic [1:0][CELL_W-1:0]            query_slot,
  output logic [1:0]                        forward_hit,
  output logic [1:0][LINK_W-1:0]            forward_link,

  // Banks whose link-write queues hold new writes back
  input  logic [BANKS-1:0]                  bank_hold,

  // Lane register
  output logic [BANKS-1:0]                  lw_valid,
  output logic [BANK_CELL_W-1:0]            lw_slot,
  output logic [LINK_W-1:0]                 lw_value,

  output logic                              hold
);

  localparam int DEPTH = 32;
  localparam int ENTRY_W = $clog2(DEPTH);
  localparam int POINTER_W = ENTRY_W + 1;
  localparam int RETAIN = 6;

  // Credits are held from HOLD_LEVEL unsent writes. Up to 21 writes can still arrive, from the ten
  // cells that reach the pins until the hold stops the credits and the four that the sender then
  // holds, plus the LISTS junction writes of a packet that began before them.
  localparam int HOLD_LEVEL = DEPTH - 20;

  // Entries
  logic [DEPTH-1:0]                 entry_live;
  logic [DEPTH-1:0][CELL_W-1:0]     entry_slot;
  logic [DEPTH-1:0][LINK_W-1:0]     entry_link;
  logic [DEPTH-1:0]                 entry_popped;
  logic [DEPTH-1:0]                 entry_just_popped;

  // Pointers: write, next to send, oldest kept
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] send_pointer;
  logic [POINTER_W-1:0] free_pointer;
  logic [RETAIN-1:0] sent_history;

  // Count the new writes
  logic [3:0] junction_count;
  logic [3:0] insert_count;

  assign junction_count = (insert_last > insert_first) ? 4'(insert_last - insert_first) : 4'd0;
  assign insert_count = junction_count + 4'(insert_internal);

  // Match a slot with the popped cells
  function automatic logic popped(input logic [CELL_W-1:0] slot,
                                  input logic [1:0] valid,
                                  input logic [1:0][CELL_W-1:0] cells);
    return (valid[0] && (cells[0] == slot)) || (valid[1] && (cells[1] == slot));
  endfunction

  // Place the writes at the write pointer, the internal write first
  logic [DEPTH-1:0]               place;
  logic [DEPTH-1:0][ENTRY_W-1:0]  place_offset;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      place_offset[e] = ENTRY_W'(e) - write_pointer[ENTRY_W-1:0];
      place[e] = place_offset[e] < ENTRY_W'(insert_count);
    end
  end

  // Line the writes up with their entries
  // At most eight writes come in a cycle, so each goes to the entry group of its own low three
  // bits, and a write is selected once for each group rather than for each entry.
  logic [7:0]                   group_internal;
  logic [7:0][CELL_W-1:0]       group_slot;
  logic [7:0][LINK_W-1:0]       group_link;
  logic [7:0]                   group_popped;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] order;
      logic [2:0] junction;
      order = 3'(k) - write_pointer[2:0];
      junction = 3'(insert_first + order - 3'(insert_internal));
      group_internal[k] = insert_internal && (order == 3'd0);
      group_slot[k] = group_internal[k] ? insert_internal_slot : insert_parent[junction];
      group_link[k] = group_internal[k] ? insert_internal_link : insert_child[junction];
      group_popped[k] = popped(group_slot[k], pop_valid, pop_cell);
    end
  end

  // Send the oldest unsent write, or drop it once its parent cell has been popped
  // A write for a holding bank waits, and so do the writes behind it, which keeps the order of the
  // writes to each slot. A write can wait longer than its parent takes to be popped, freed and
  // written again, so a write whose parent has been popped must never reach its bank.
  logic                 send_any;
  logic [ENTRY_W-1:0]   send_entry;
  logic [1:0]           send_bank;
  logic                 send_gone;
  logic                 send_held;
  logic                 send_done;

  assign send_any = send_pointer != write_pointer;
  assign send_entry = send_pointer[ENTRY_W-1:0];
  assign send_bank = entry_slot[send_entry][CELL_W-1:BANK_CELL_W];
  assign send_gone = entry_popped[send_entry];
  assign send_held = bank_hold[send_bank] && !send_gone;
  assign send_done = send_any && !send_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lw_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        lw_valid[b] <= send_any && !send_gone && !bank_hold[b] && (send_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    lw_slot <= entry_slot[send_entry][BANK_CELL_W-1:0];
    lw_value <= entry_link[send_entry];
  end

  // Move the pointers and keep each sent write for RETAIN cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      send_pointer <= '0;
      free_pointer <= '0;
      sent_history <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(insert_count);
      send_pointer <= send_pointer + POINTER_W'(send_done);
      free_pointer <= free_pointer + POINTER_W'(sent_history[RETAIN-1]);
      sent_history <= {sent_history[RETAIN-2:0], send_done};
    end
  end

  // Write new entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!reset_n) begin
        entry_live[e] <= 1'b0;
      end else if (place[e]) begin
        entry_live[e] <= 1'b1;
      end else if (sent_history[RETAIN-1] && (free_pointer[ENTRY_W-1:0] == ENTRY_W'(e))) begin
        entry_live[e] <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                entry_clk;
    logic [CELL_W-1:0]   stored_slot;
    logic [LINK_W-1:0]   stored_link;

    // Write the entry through its own clock gate
    mmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (place[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_slot <= group_slot[e % 8];
      stored_link <= group_link[e % 8];
    end

    assign entry_slot[e] = stored_slot;
    assign entry_link[e] = stored_link;

    // Note the first pop of the parent cell after the write was made
    // Only the first pop counts, because a later one belongs to the cell's next use.
    always_ff @(posedge clk) begin
      if (place[e]) begin
        entry_popped[e] <= group_popped[e % 8];
        entry_just_popped[e] <= group_popped[e % 8];
      end else begin
        entry_popped[e] <= entry_popped[e] || popped(entry_slot[e], pop_valid, pop_cell);
        entry_just_popped[e] <= !entry_popped[e] && popped(entry_slot[e], pop_valid, pop_cell);
      end
    end
  end

  // Forward the newest matching write. A link return is always that of a cell popped in the
  // cycle before, so a write matches only the return of its own parent, and a write left over
  // from a cell's earlier use is never forwarded.
  logic [DEPTH-1:0] newer_half;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      newer_half[e] = ENTRY_W'(e) < write_pointer[ENTRY_W-1:0];
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [DEPTH-1:0] match;
      logic [DEPTH-1:0] chosen;
      logic [DEPTH-1:0] newest;
      logic             later;
      for (int e = 0; e < DEPTH; e++) begin
        match[e] = query_valid[n] && entry_live[e] && entry_just_popped[e]
          && (entry_slot[e] == query_slot[n]);
      end
      chosen = ((match & newer_half) != '0) ? (match & newer_half) : (match & ~newer_half);
      later = 1'b0;
      for (int e = DEPTH - 1; e >= 0; e--) begin
        newest[e] = chosen[e] && !later;
        later = later || chosen[e];
      end
      forward_hit[n] = match != '0;
      forward_link[n] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        forward_link[n] = forward_link[n] | ({LINK_W{newest[e]}} & entry_link[e]);
      end
    end
  end

  // Hold credits while many writes wait
  logic [POINTER_W-1:0] unsent;

  assign unsent = write_pointer - send_pointer;
  assign hold = unsent >= POINTER_W'(HOLD_LEVEL);

  // Check the depth and the lane
  logic [POINTER_W-1:0] occupancy;

  assign occupancy = write_pointer - free_pointer;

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
  a_no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    occupancy - POINTER_W'(sent_history[RETAIN-1]) + POINTER_W'(insert_count) <= POINTER_W'(DEPTH));
  a_one_write_per_lane: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    $onehot0(lw_valid));

  // Check each send and drop against the last pop of its parent cell
  // The cycle stamps per cell are kept apart from the entry flags. A pop in the cycle of the send
  // is allowed, because the write then reaches its bank long before the cell can be used again.
  int unsigned stamp_cycle;
  int unsigned pop_stamp [2**CELL_W];
  int unsigned place_stamp [DEPTH];
  logic        parent_gone;

  initial begin
    stamp_cycle = 1;
    for (int c = 0; c < 2**CELL_W; c++) begin
      pop_stamp[c] = 0;
    end
    for (int e = 0; e < DEPTH; e++) begin
      place_stamp[e] = 0;
    end
  end

  always @(posedge clk) begin
    stamp_cycle <= stamp_cycle + 1;
    for (int n = 0; n < 2; n++) begin
      if (pop_valid[n]) begin
        pop_stamp[pop_cell[n]] <= stamp_cycle;
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (place[e]) begin
        place_stamp[e] <= stamp_cycle;
      end
    end
  end

  assign parent_gone = pop_stamp[entry_slot[send_entry]] >= place_stamp[send_entry];

  a_drop_after_parent_pop: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    send_any && send_gone |-> parent_gone);
  a_send_before_parent_pop: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    send_done && !send_gone |-> !parent_gone);
`endif

endmodule
