// Drop walker for pushout

module qm_drop_walker
  import mmu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,

  // Reservation from the sampler
  input  logic                                          reserve_valid,
  input  logic [QUEUE_W-1:0]                            reserve_queue,

  // Grant of the drop link read (input register)
  input  logic                                          drop_grant,

  input  logic [NUM_QUEUES-1:0][LISTS-1:0]              head_valid,
  input  logic [NUM_QUEUES-1:0][LISTS-1:0][LINK_W-1:0]  head_link,
  input  logic [NUM_QUEUES-1:0][2:0]                    head_index,

  // Drop link read request register
  output logic                                          dr_valid,
  output logic [CELL_W-1:0]                             dr_cell,
  output logic                                          dr_port,

  // Reservation
  output logic                                          active,
  output logic [QUEUE_W-1:0]                            queue,
  output logic                                          port,
  output logic [2:0]                                    reserved_now,
  output logic [2:0]                                    reserved,

  // Pop of the dropped cell
  output logic                                          pop_valid,
  output logic [2:0]                                    pop_index,
  output logic [LINK_W-1:0]                             pop_link,

  // Free of the dropped cell
  output logic                                          free_valid,
  output logic [CELL_W-1:0]                             free_cell,
  input  logic                                          free_taken
);

  localparam int QUEUE_INDEX_W = $clog2(NUM_QUEUES);

  // Read the reserved queue's row. A one-hot copy of the queue keeps the decode off the path to
  // the reserved count.
  logic [NUM_QUEUES-1:0]        queue_select;
  logic [LISTS-1:0]             row_valid;
  logic [LISTS-1:0][LINK_W-1:0] row_link;
  logic [2:0]                   row_index;
  logic                         head_ready;

  always_comb begin
    row_valid = '0;
    row_link = '0;
    row_index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      row_valid = row_valid | ({LISTS{queue_select[q]}} & head_valid[q]);
      row_link = row_link | ({LISTS*LINK_W{queue_select[q]}} & head_link[q]);
      row_index = row_index | ({3{queue_select[q]}} & head_index[q]);
    end
  end

  assign head_ready = row_valid[row_index];

  // Load the selects while idle. Only the walker's own pops move the head of a reserved queue,
  // so a one-hot copy of its head index can follow them, and the count need not wait for the
  // index to be read.
  logic [LISTS-1:0] head_select;

  always_ff @(posedge clk) begin
    if (!active) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        queue_select[q] <= reserve_queue == QUEUE_W'(q);
      end
      head_select <= LISTS'(1) << head_index[reserve_queue[QUEUE_INDEX_W-1:0]];
    end else if (pop_valid) begin
      head_select <= {head_select[LISTS-2:0], head_select[LISTS-1]};
    end
  end

  // Count the reserved cells that are still in the queue, from the head entry up to the
  // end-of-packet cell. The count stops at an empty entry, because a cell behind it can
  // belong to the next packet.
  logic [LISTS-1:0] counted;

  always_comb begin
    logic run;
    logic entry_valid;
    logic entry_eop;
    run = active;
    for (int k = 0; k < LISTS; k++) begin
      entry_valid = 1'b0;
      entry_eop = 1'b0;
      for (int e = 0; e < LISTS; e++) begin
        entry_valid = entry_valid || (head_select[e] && row_valid[(e + k) % LISTS]);
        entry_eop = entry_eop || (head_select[e] && row_link[(e + k) % LISTS][LINK_W-1]);
      end
      run = run && entry_valid;
      counted[k] = run;
      run = run && !entry_eop;
    end
  end

  // Encode the count from its thermometer code
  assign reserved_now[2] = counted[3];
  assign reserved_now[1] = (counted[1] && !counted[3]) || counted[5];
  assign reserved_now[0] = (counted[0] && !counted[1]) || (counted[2] && !counted[3]) || (counted[4] && !counted[5])
    || counted[6];

  // Hold the count for admission and the copies
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_now;
    end
  end

  // Request one drop link read at a time and wait three cycles for its grant
  logic              waiting;
  logic [1:0]        wait_count;
  logic              outcome;
  logic              issue;
  logic [2:0]        request_index;
  logic [LINK_W-1:0] request_link;

  assign outcome = waiting && (wait_count == 2'd1);
  assign issue = active && !waiting && !free_valid && head_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dr_valid <= 1'b0;
      waiting <= 1'b0;
      wait_count <= '0;
    end else begin
      dr_valid <= issue;
      if (issue) begin
        waiting <= 1'b1;
        wait_count <= 2'd3;
      end else if (waiting) begin
        waiting <= wait_count != 2'd1;
        wait_count <= wait_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      dr_cell <= row_link[row_index][CELL_W-1:0];
      dr_port <= port;
      request_index <= row_index;
      request_link <= row_link[row_index];
    end
  end

  // Pop the granted cell
  assign pop_valid = outcome && drop_grant;
  assign pop_index = request_index;
  assign pop_link = request_link;

  // Hold the reservation until the end-of-packet cell is dropped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (reserve_valid) begin
      active <= 1'b1;
    end else if (pop_valid) begin
      active <= !request_link[LINK_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_valid) begin
      queue <= reserve_queue;
      port <= reserve_queue >= QUEUE_W'(NUM_QUEUES / 2);
    end
  end

  // Free the dropped cell on a free lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
    end else if (pop_valid) begin
      free_valid <= 1'b1;
    end else if (free_taken) begin
      free_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      free_cell <= request_link[CELL_W-1:0];
    end
  end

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
  a_reserve_when_idle: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    reserve_valid |-> !active);
  a_grant_only_when_asked: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    drop_grant |-> outcome);
  a_head_select_follows: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    active |-> head_select == LISTS'(1) << row_index);
`endif

endmodule
