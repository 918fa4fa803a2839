// Bank free list

module bank_free_list
  import mmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Free lanes (ft0, ft1, fq0, fq1)
  input  logic [3:0]             free_valid,
  input  logic [BANK_CELL_W-1:0] free_cell [4],

  // Pop by the write path
  input  logic                   pop_a,
  input  logic                   pop_b,
  output logic [INDEX_W-1:0]     pop_index_a,
  output logic [INDEX_W-1:0]     pop_index_b,
  output logic                   prefer_b,

  // Status
  output logic [8:0]             free_a,
  output logic [8:0]             free_b,
  output logic                   init_done,

  // Register file
  output logic                   ram_rd_en,
  output logic [6:0]             ram_rd_addr,
  input  logic [63:0]            ram_rd_data,
  output logic                   ram_wr_en,
  output logic [6:0]             ram_wr_addr,
  output logic [63:0]            ram_wr_data,
  output logic [63:0]            ram_wr_mask
);

  // Each half keeps its free indexes as a sequence of positions (9 bits, wrapping). The push
  // buffer holds positions [commit, tail), the register file [fetch, commit) among others, and
  // the pop buffer [pop, fetch).
  localparam int PUSH_DEPTH = 16;
  localparam int POP_DEPTH = 8;

  logic                   initializing;
  logic [6:0]             init_word;

  logic [3:0]             push_valid;
  logic [BANK_CELL_W-1:0] push_cell [4];

  logic [8:0]             tail_ptr [2];
  logic [8:0]             commit_ptr [2];
  logic [8:0]             fetch_ptr [2];
  logic [8:0]             pop_ptr [2];
  logic [8:0]             pop_next [2];
  logic [INDEX_W-1:0]     push_buffer [2][PUSH_DEPTH];
  logic [INDEX_W-1:0]     pop_buffer [2][POP_DEPTH];

  logic [8:0]             tail_next [2];
  logic [3:0]             push_target [4];
  logic [4:0]             pending [2];
  logic [1:0]             has_pending;
  logic                   write_half;
  logic                   last_write_half;
  logic [8:0]             write_end;

  logic [3:0]             occupancy [2];
  logic [3:0]             remaining [2];
  logic [1:0]             wants_read;
  logic                   read_half;
  logic                   last_read_half;
  logic [8:0]             read_end;
  logic                   load_valid;
  logic                   load_half;
  logic [2:0]             load_start;
  logic [2:0]             load_end;

  // Initialize one word of four indexes per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_word <= '0;
    end else if (initializing) begin
      init_word <= init_word + 7'd1;
      if (init_word == 7'd127) begin
        initializing <= 1'b0;
      end
    end
  end

  // Report the end of initialization once both counts show every cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (!initializing && free_a == 9'h100 && free_b == 9'h100) begin
      init_done <= 1'b1;
    end
  end

  // Register the free lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_cell <= free_cell;
  end

  // Place each lane at the next free position of its half
  always_comb begin
    tail_next = tail_ptr;
    for (int lane = 0; lane < 4; lane++) begin
      logic half;
      half = push_cell[lane][8];
      push_target[lane] = tail_next[half][3:0];
      if (push_valid[lane]) begin
        tail_next[half] = tail_next[half] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (push_valid[lane]) begin
        push_buffer[push_cell[lane][8]][push_target[lane]] <= push_cell[lane][INDEX_W-1:0];
      end
    end
  end

  // Drain the fuller push buffer into the register file, one word per cycle
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      pending[half] = 5'(tail_ptr[half] - commit_ptr[half]);
      has_pending[half] = pending[half] != 5'd0;
    end

    if (has_pending == 2'b11) begin
      if (pending[0] != pending[1]) begin
        write_half = pending[1] > pending[0];
      end else begin
        write_half = !last_write_half;
      end
    end else begin
      write_half = has_pending[1];
    end
  end

  always_comb begin
    logic [8:0] start;
    start = commit_ptr[write_half];
    if (tail_ptr[write_half][8:2] != start[8:2]) begin
      write_end = {start[8:2] + 7'd1, 2'b00};
    end else begin
      write_end = tail_ptr[write_half];
    end

    ram_wr_data = '0;
    ram_wr_mask = '0;
    if (initializing) begin
      ram_wr_en = 1'b1;
      ram_wr_addr = init_word;
      for (int slot = 0; slot < 4; slot++) begin
        ram_wr_data[8*slot +: 8] = {init_word[5:0], 2'(slot)};
        ram_wr_mask[8*slot +: 8] = 8'hFF;
      end
    end else begin
      ram_wr_en = |has_pending;
      ram_wr_addr = {write_half, start[7:2]};
      for (int slot = 0; slot < 4; slot++) begin
        ram_wr_data[8*slot +: 8] = push_buffer[write_half][{start[3:2], 2'(slot)}];
        if (2'(slot) >= start[1:0] && (write_end[8:2] != start[8:2] || 2'(slot) < write_end[1:0])) begin
          ram_wr_mask[8*slot +: 8] = 8'hFF;
        end
      end
    end
  end

  // Start each tail a full half ahead, because initialization writes all 256 positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr[0] <= 9'h100;
      tail_ptr[1] <= 9'h100;
      commit_ptr[0] <= '0;
      commit_ptr[1] <= '0;
      last_write_half <= 1'b0;
    end else begin
      tail_ptr <= tail_next;
      if (initializing) begin
        commit_ptr[init_word[6]] <= commit_ptr[init_word[6]] + 9'd4;
      end else if (|has_pending) begin
        commit_ptr[write_half] <= write_end;
        last_write_half <= write_half;
      end
    end
  end

  // No cell can be freed during initialization, and the push buffer holds at most 11 positions
  // when four frees arrive every cycle.
`ifndef SYNTHESIS
  // Judge assertions only after a reset of three cycles or more
  // A random start state need not be reachable, and the random first stages of a reset
  // synchronizer can pulse the reset for two cycles before the real one.
  logic [1:0] reset_cycles;
  logic reset_seen;
  initial reset_cycles = '0;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (!rst_n && reset_cycles == 2'd2) begin
      reset_seen <= 1'b1;
    end
  end
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(initializing && |push_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) initializing ||
    5'(tail_next[0] - commit_ptr[0]) <= 5'(PUSH_DEPTH) && 5'(tail_next[1] - commit_ptr[1]) <= 5'(PUSH_DEPTH));
`endif

  // Fetch for the emptier pop buffer when a whole word fits
  // Room is judged before this cycle's pop, but the choice between the halves must count the
  // pop, or a half that is popped every cycle can run dry.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      occupancy[half] = 4'(fetch_ptr[half] - pop_ptr[half]);
      remaining[half] = 4'(fetch_ptr[half] - pop_next[half]);
      wants_read[half] = fetch_ptr[half] != commit_ptr[half]
                         && occupancy[half] <= 4'd4 + 4'(fetch_ptr[half][1:0]);
    end

    if (wants_read == 2'b11) begin
      if (remaining[0] != remaining[1]) begin
        read_half = remaining[1] < remaining[0];
      end else begin
        read_half = !last_read_half;
      end
    end else begin
      read_half = wants_read[1];
    end

    if (commit_ptr[read_half][8:2] != fetch_ptr[read_half][8:2]) begin
      read_end = {fetch_ptr[read_half][8:2] + 7'd1, 2'b00};
    end else begin
      read_end = commit_ptr[read_half];
    end
  end

  assign ram_rd_en = |wants_read;
  assign ram_rd_addr = {read_half, fetch_ptr[read_half][7:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ptr[0] <= '0;
      fetch_ptr[1] <= '0;
      last_read_half <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      load_valid <= |wants_read;
      if (|wants_read) begin
        fetch_ptr[read_half] <= read_end;
        last_read_half <= read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_half <= read_half;
    load_start <= fetch_ptr[read_half][2:0];
    load_end <= read_end[2:0];
  end

  // Load the fetched positions into the pop buffer
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < POP_DEPTH; entry++) begin
      logic [2:0] position;
      position = 3'(entry);
      if (load_valid && position[2] == load_start[2] && position[1:0] >= load_start[1:0]
          && (load_end[2] != load_start[2] || position[1:0] < load_end[1:0])) begin
        pop_buffer[load_half][entry] <= ram_rd_data[8*entry[1:0] +: 8];
      end
    end
  end

  // Pop from the head of each pop buffer
  assign pop_index_a = pop_buffer[0][pop_ptr[0][2:0]];
  assign pop_index_b = pop_buffer[1][pop_ptr[1][2:0]];
  assign pop_next[0] = pop_ptr[0] + 9'(pop_a);
  assign pop_next[1] = pop_ptr[1] + 9'(pop_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_ptr[0] <= '0;
      pop_ptr[1] <= '0;
    end else begin
      pop_ptr <= pop_next;
    end
  end

  // A pop must find its position loaded, not still on its way from the register file
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pop_a || occupancy[0] > ((load_valid && !load_half) ? 4'(3'(load_end - load_start)) : 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pop_b || occupancy[1] > ((load_valid && load_half) ? 4'(3'(load_end - load_start)) : 4'd0));
`endif

  // Count a position as soon as its word is written
  // This is safe because a write presented in the cycle that shows the count pops one cycle
  // later, when the prefetch has had time to bring the position into the pop buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_a <= '0;
      free_b <= '0;
    end else begin
      free_a <= commit_ptr[0] - pop_next[0];
      free_b <= commit_ptr[1] - pop_next[1];
    end
  end

  // Prefer the half with more free cells, A on a tie
  assign prefer_b = free_b > free_a;

endmodule
