// Enqueue of one write port

module qm_enqueue
  import mmu_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                      clk,
  input  logic                                      reset_n,

  // Descriptor and allocated cells (input registers)
  input  logic                                      desc_valid,
  input  logic                                      desc_eop,
  input  logic [QUEUE_W-1:0]                        desc_queue,
  input  logic [1:0]                                desc_bank,
  input  logic [BANKS-1:0][BANK_CELL_W-1:0]         alloc_cell,

  // Queue table
  input  logic [NUM_QUEUES-1:0][POS_W-1:0]          count,
  input  logic [NUM_QUEUES-1:0][7:0]                count_least,
  input  logic [NUM_QUEUES-1:0][2:0]                tail_index,
  input  logic [3*MAX_CLASSES-1:0]                  class_factor,

  // Admission of the opening cell
  output logic [POS_W-1:0]                          admit_count,
  output logic [FACTOR_W-1:0]                       admit_factor,
  input  logic                                      admit,

  // Pops of this cycle
  input  logic [1:0]                                pop_valid,
  input  logic [1:0][QUEUE_W-1:0]                   pop_queue,

  // Tail window row and the writes of both ports into it
  output logic [QUEUE_W-1:0]                        tail_read_queue,
  input  logic [LISTS-1:0][CELL_W-1:0]              tail_read_row,
  input  logic [1:0]                                window_write_valid,
  input  logic [1:0][QUEUE_W-1:0]                   window_write_queue,
  input  logic [1:0][LISTS-1:0]                     window_write_mask,
  input  logic [1:0][LISTS-1:0][CELL_W-1:0]         window_write_cell,

  // Append of write port 0 in this cycle, which goes first on a shared queue
  input  logic                                      earlier_valid,
  input  logic [QUEUE_W-1:0]                        earlier_queue,
  input  logic [POS_W-1:0]                          earlier_length,
  input  logic [2:0]                                earlier_residue,
  input  logic [LISTS-1:0]                          earlier_mask,
  input  logic [LISTS-1:0][CELL_W-1:0]              earlier_cell,

  // Append
  output logic                                      append_valid,
  output logic [QUEUE_W-1:0]                        append_queue,
  output logic [POS_W-1:0]                          append_count,
  output logic [2:0]                                append_tail,
  output logic [POS_W-1:0]                          append_length,
  output logic [2:0]                                append_residue,
  output logic [LISTS-1:0]                          tail_mask,
  output logic [LISTS-1:0][CELL_W-1:0]              tail_cell,

  // Tail window write, a cycle after the append
  output logic                                      tail_write_valid,
  output logic [LISTS-1:0]                          tail_write_mask,
  output logic [LISTS-1:0][CELL_W-1:0]              tail_write_cell,

  // Direct fill of the head window, a cycle after the append
  output logic                                      fill_valid,
  output logic [QUEUE_W-1:0]                        fill_queue,
  output logic [LISTS-1:0]                          fill_mask,
  output logic [LISTS-1:0][LINK_W-1:0]              fill_link,

  // Link writes for the buffer (registered)
  output logic                                      insert_internal,
  output logic [CELL_W-1:0]                         insert_internal_slot,
  output logic [LINK_W-1:0]                         insert_internal_link,
  output logic [2:0]                                insert_first,
  output logic [2:0]                                insert_last,
  output logic [LISTS-1:0][CELL_W-1:0]              insert_parent,
  output logic [LISTS-1:0][LINK_W-1:0]              insert_child,

  // Cells of refused and bad-queue packets
  output logic                                      refuse_valid,
  output logic [CELL_W-1:0]                         refuse_cell,

  output logic                                      drop_admission,
  output logic                                      drop_bad_queue
);

  localparam int QUEUE_INDEX_W = $clog2(NUM_QUEUES);

  function automatic logic [2:0] mod7_add(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  function automatic logic [2:0] mod7_sub(input logic [2:0] a, input logic [2:0] b);
    return (a >= b) ? 3'(a - b) : 3'(a + 3'd7 - b);
  endfunction

  // Frame packets at the input register
  logic               open_packet;
  logic [QUEUE_W-1:0] packet_queue;
  logic               opening;
  logic [QUEUE_W-1:0] cell_queue;
  logic [CELL_W-1:0]  arrived_cell;

  assign opening = desc_valid && !open_packet;
  assign cell_queue = opening ? desc_queue : packet_queue;
  assign arrived_cell = {desc_bank, alloc_cell[desc_bank]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_packet <= 1'b0;
    end else if (desc_valid) begin
      open_packet <= !desc_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      packet_queue <= desc_queue;
    end
  end

  // Read the queue's count and class factor for admission
  logic                     queue_bad;
  logic [3:0]               queue_class;

  assign queue_bad = desc_queue >= QUEUE_W'(NUM_QUEUES);
  assign queue_class = 4'(desc_queue % QUEUE_W'(CLASSES));

  // Select the class factor with constant selects, as the link memory does
  logic [FACTOR_W-1:0] queue_factor;

  always_comb begin
    queue_factor = '0;
    for (int class_index = 0; class_index < MAX_CLASSES; class_index++) begin
      if (queue_class == 4'(class_index)) begin
        queue_factor = class_factor[3*class_index +: FACTOR_W];
      end
    end
  end

  logic                     e1_valid;
  logic                     e1_opening;
  logic                     e1_bad;
  logic                     e1_eop;
  logic [CELL_W-1:0]        e1_cell;
  logic [QUEUE_W-1:0]       e1_queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_opening <= opening;
    e1_bad <= queue_bad;
    e1_eop <= desc_eop;
    e1_cell <= arrived_cell;
    e1_queue <= cell_queue;
    admit_count <= count[desc_queue[QUEUE_INDEX_W-1:0]];
    admit_factor <= queue_factor;
  end

  // Keep or refuse the packet at its opening cell
  logic packet_keep;
  logic keep;
  logic kept;

  assign keep = e1_opening ? (!e1_bad && admit) : packet_keep;
  assign kept = e1_valid && keep;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_keep <= 1'b0;
    end else if (e1_valid) begin
      packet_keep <= keep;
    end
  end

  assign refuse_valid = e1_valid && !keep;
  assign refuse_cell = e1_cell;
  assign drop_admission = e1_valid && e1_opening && !e1_bad && !admit;
  assign drop_bad_queue = e1_valid && e1_opening && e1_bad;

  // Count the packet's cells
  logic [POS_W-1:0] packet_length;
  logic [2:0]       packet_residue;
  logic [POS_W-1:0] position;
  logic [2:0]       residue;

  assign position = e1_opening ? '0 : packet_length;
  assign residue = e1_opening ? 3'd0 : packet_residue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_length <= '0;
      packet_residue <= '0;
    end else if (kept) begin
      packet_length <= position + 1'b1;
      packet_residue <= mod7_add(residue, 3'd1);
    end
  end

  // Assemble the first and the last cells
  logic [LISTS-1:0][CELL_W-1:0] first_cells;
  logic [LISTS-1:0][CELL_W-1:0] last_cells;
  logic                         position_first;

  assign position_first = position < POS_W'(LISTS);

  always_ff @(posedge clk) begin
    for (int i = 0; i < LISTS; i++) begin
      if (kept && position_first && (position[2:0] == 3'(i))) begin
        first_cells[i] <= e1_cell;
      end
      if (kept && (residue == 3'(i))) begin
        last_cells[i] <= e1_cell;
      end
    end
  end

  // Link the cell to the one LISTS places back in its packet
  logic                     a1_append;
  logic [QUEUE_W-1:0]       a1_queue;
  logic [POS_W-1:0]         a1_length;
  logic [2:0]               a1_residue;
  logic                     a1_internal;
  logic [CELL_W-1:0]        a1_internal_slot;
  logic [LINK_W-1:0]        a1_internal_link;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a1_append <= 1'b0;
      a1_internal <= 1'b0;
    end else begin
      a1_append <= kept && e1_eop;
      a1_internal <= kept && !position_first;
    end
  end

  always_ff @(posedge clk) begin
    a1_queue <= e1_queue;
    a1_length <= position + 1'b1;
    a1_residue <= mod7_add(residue, 3'd1);
    a1_internal_slot <= last_cells[residue];
    a1_internal_link <= {e1_eop, e1_cell};
  end

  // Add the tail window writes still on their way to a row
  function automatic logic [LISTS-1:0][CELL_W-1:0] pending_row(
      input logic [LISTS-1:0][CELL_W-1:0] row,
      input logic [QUEUE_W-1:0] queue,
      input logic [1:0] valid,
      input logic [1:0][QUEUE_W-1:0] queues,
      input logic [1:0][LISTS-1:0] masks,
      input logic [1:0][LISTS-1:0][CELL_W-1:0] cells);
    logic [LISTS-1:0][CELL_W-1:0] merged;
    merged = row;
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < LISTS; e++) begin
        if (valid[p] && masks[p][e] && (queues[p] == queue)) begin
          merged[e] = cells[p][e];
        end
      end
    end
    return merged;
  endfunction

  // Read the tail window row of the cell's queue a cycle early, with the writes on their way
  logic [LISTS-1:0][CELL_W-1:0] tail_row;

  assign tail_read_queue = e1_queue;

  always_ff @(posedge clk) begin
    tail_row <= pending_row(tail_read_row, e1_queue, window_write_valid, window_write_queue,
                            window_write_mask, window_write_cell);
  end

  // Read the queue at the append
  logic [POS_W-1:0]   table_count;
  logic [1:0]         table_least;
  logic [2:0]         table_tail;
  logic               pop_hit;

  assign table_count = count[a1_queue[QUEUE_INDEX_W-1:0]];
  assign table_least = count_least[a1_queue[QUEUE_INDEX_W-1:0]][7:6];
  assign table_tail = tail_index[a1_queue[QUEUE_INDEX_W-1:0]];

  always_comb begin
    pop_hit = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (pop_valid[p] && (pop_queue[p] == a1_queue)) begin
        pop_hit = 1'b1;
      end
    end
  end

  // Add port 0's packet first when both ports end a packet on one queue
  logic                         same;
  logic [POS_W-1:0]             earlier_add;
  logic [POS_W-1:0]             length_add;
  logic [2:0]                   earlier_clip;
  logic [2:0]                   earlier_turn;
  logic [2:0]                   table_clip;
  logic [3:0]                   base_clip_sum;
  logic [2:0]                   base_clip;
  logic [2:0]                   base_tail;
  logic [LISTS-1:0][CELL_W-1:0] base_row;

  assign same = (PORT == 1) && earlier_valid && (earlier_queue == a1_queue);
  assign earlier_add = same ? earlier_length : '0;
  assign earlier_clip = !same ? 3'd0 : (earlier_length >= POS_W'(LISTS)) ? 3'd7 : earlier_length[2:0];
  assign earlier_turn = same ? earlier_residue : 3'd0;

  always_comb begin
    if (pop_hit) begin
      table_clip = table_least[1] ? 3'd7 : 3'(table_count[2:0] - 3'd1);
    end else begin
      table_clip = table_least[0] ? 3'd7 : table_count[2:0];
    end
  end

  assign base_clip_sum = {1'b0, table_clip} + {1'b0, earlier_clip};
  assign base_clip = (base_clip_sum >= 4'd7) ? 3'd7 : base_clip_sum[2:0];
  assign length_add = a1_length + earlier_add - POS_W'(pop_hit);
  assign base_tail = mod7_add(table_tail, earlier_turn);

  logic [LISTS-1:0][CELL_W-1:0] written_row;

  assign written_row = pending_row(tail_row, a1_queue, window_write_valid, window_write_queue,
                                   window_write_mask, window_write_cell);

  always_comb begin
    for (int e = 0; e < LISTS; e++) begin
      base_row[e] = written_row[e];
      if (same && earlier_mask[e]) begin
        base_row[e] = earlier_cell[e];
      end
    end
  end

  // Split the packet's first cells into direct fills and junction writes
  logic [2:0]                   length_clip;
  logic [2:0]                   first;
  logic [LISTS-1:0]             in_packet;
  logic [LISTS-1:0][LINK_W-1:0] child;
  logic [LISTS-1:0][CELL_W-1:0] parent;

  assign length_clip = (a1_length >= POS_W'(LISTS)) ? 3'd7 : a1_length[2:0];
  assign first = 3'd7 - base_clip;

  always_comb begin
    for (int j = 0; j < LISTS; j++) begin
      in_packet[j] = 3'(j) < length_clip;
      child[j] = {a1_length == POS_W'(j + 1), first_cells[j]};
      parent[j] = base_row[mod7_add(base_tail, 3'(j))];
    end
  end

  // Update the queue and the tail window
  assign append_valid = a1_append;
  assign append_queue = a1_queue;
  assign append_count = table_count + length_add;
  assign append_tail = mod7_add(base_tail, a1_residue);
  assign append_length = a1_length;
  assign append_residue = a1_residue;

  always_comb begin
    for (int e = 0; e < LISTS; e++) begin
      tail_mask[e] = (a1_length >= POS_W'(LISTS)) || in_packet[mod7_sub(3'(e), base_tail)];
      tail_cell[e] = last_cells[mod7_sub(3'(e), base_tail)];
    end
  end

  // Register the link writes and the direct fills
  logic               a2_append;
  logic [QUEUE_W-1:0] a2_queue;
  logic [2:0]         a2_tail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      insert_internal <= 1'b0;
      insert_first <= '0;
      insert_last <= '0;
      a2_append <= 1'b0;
    end else begin
      insert_internal <= a1_internal;
      insert_first <= a1_append ? first : 3'd0;
      insert_last <= a1_append ? length_clip : 3'd0;
      a2_append <= a1_append;
    end
  end

  always_ff @(posedge clk) begin
    insert_internal_slot <= a1_internal_slot;
    insert_internal_link <= a1_internal_link;
    a2_queue <= a1_queue;
    insert_parent <= parent;
    insert_child <= child;
    a2_tail <= base_tail;
    tail_write_mask <= tail_mask;
    tail_write_cell <= tail_cell;
  end

  assign tail_write_valid = a2_append;

  // Fill the cells whose parents have left the queue, a cycle after the append
  assign fill_valid = a2_append;
  assign fill_queue = a2_queue;

  always_comb begin
    for (int e = 0; e < LISTS; e++) begin
      logic [2:0] j;
      j = mod7_sub(3'(e), a2_tail);
      fill_mask[e] = (j < insert_first) && (j < insert_last);
      fill_link[e] = insert_child[j];
    end
  end

endmodule
