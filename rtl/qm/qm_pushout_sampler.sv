// Pushout sampler

module qm_pushout_sampler
  import mmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  core_ready,
  input  logic [POS_W-1:0]                      free_total,
  input  logic [POS_W-1:0]                      pushout_threshold,
  input  logic                                  credit_stall,
  input  logic                                  walker_active,

  // Copy writer
  input  logic [$clog2(NUM_QUEUES/2)-1:0]       copy_word,
  input  logic [45:0]                           copy_data,

  // Queue table and lookups in flight
  input  logic [NUM_QUEUES-1:0]                 nonempty,
  input  logic [NUM_QUEUES-1:0]                 head_start,
  input  logic [1:0][3:0]                       busy_valid,
  input  logic [1:0][3:0][QUEUE_W-1:0]          busy_queue,

  output logic                                  reserve_valid,
  output logic [QUEUE_W-1:0]                    reserve_queue
);

  localparam int WORDS = NUM_QUEUES / 2;
  localparam int QUEUE_INDEX_W = $clog2(NUM_QUEUES);
  // Above 64 queues a copy spans two macros and only two copies exist
  localparam bit SPLIT = NUM_QUEUES > 64;
  localparam int READS = SPLIT ? 2 : 4;
  localparam int WORD_W = SPLIT ? 6 : 5;

  // Run pushout while free cells are short or credits are stalled
  logic pushout_active;
  logic sampling;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pushout_active <= 1'b0;
    end else begin
      pushout_active <= core_ready && ((free_total < pushout_threshold) || credit_stall);
    end
  end

  assign sampling = pushout_active && !walker_active;

  // Draw random words, 28 new bits of the LFSR per read
  logic [30:0] lfsr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lfsr <= 31'h2545_F491;
    end else if (sampling) begin
      for (int m = 0; m < 28; m++) begin
        lfsr[27 - m] <= lfsr[30 - m] ^ lfsr[27 - m];
      end
      lfsr[30:28] <= lfsr[2:0];
    end
  end

  logic [READS-1:0][WORD_W-1:0] draw_word;
  logic [READS-1:0]      draw_half;

  always_comb begin
    for (int c = 0; c < READS; c++) begin
      draw_word[c] = lfsr[7*c +: WORD_W];
      draw_half[c] = lfsr[7*c + 6];
    end
  end

  // Read one word of each copy
  logic [READS-1:0][45:0] read_data;

  if (!SPLIT) begin : g_copies
    mmu_regfile_32x46 u_copy0 (
      .clk     (clk),
      .rd_en   (sampling),
      .rd_addr (draw_word[0][4:0]),
      .rd_data (read_data[0]),
      .wr_en   (1'b1),
      .wr_addr (copy_word[4:0]),
      .wr_data (copy_data),
      .wr_mask ({46{1'b1}})
    );

    mmu_regfile_32x46 u_copy1 (
      .clk     (clk),
      .rd_en   (sampling),
      .rd_addr (draw_word[1][4:0]),
      .rd_data (read_data[1]),
      .wr_en   (1'b1),
      .wr_addr (copy_word[4:0]),
      .wr_data (copy_data),
      .wr_mask ({46{1'b1}})
    );

    mmu_regfile_32x46 u_copy2 (
      .clk     (clk),
      .rd_en   (sampling),
      .rd_addr (draw_word[2][4:0]),
      .rd_data (read_data[2]),
      .wr_en   (1'b1),
      .wr_addr (copy_word[4:0]),
      .wr_data (copy_data),
      .wr_mask ({46{1'b1}})
    );

    mmu_regfile_32x46 u_copy3 (
      .clk     (clk),
      .rd_en   (sampling),
      .rd_addr (draw_word[3][4:0]),
      .rd_data (read_data[3]),
      .wr_en   (1'b1),
      .wr_addr (copy_word[4:0]),
      .wr_data (copy_data),
      .wr_mask ({46{1'b1}})
    );
  end else begin : g_split_copies
    logic [1:0][45:0]  low_data;
    logic [1:0][45:0]  high_data;

    mmu_regfile_32x46 u_copy0_lo (
      .clk     (clk),
      .rd_en   (sampling && !draw_word[0][5]),
      .rd_addr (draw_word[0][4:0]),
      .rd_data (low_data[0]),
      .wr_en   (!copy_word[5]),
      .wr_addr (copy_word[4:0]),
      .wr_data (copy_data),
      .wr_mask ({46{1'b1}})
    );

    mmu_regfile_32x46 u_copy0_hi (
      .clk     (clk),
      .rd_en   (sampling && draw_word[0][5]),
      .rd_addr (draw_word[0][4:0]),
      .rd_data (high_data[0]),
      .wr_en   (copy_word[5]),
      .wr_addr (copy_word[4:0]),
      .wr_data (copy_data),
      .wr_mask ({46{1'b1}})
    );

    mmu_regfile_32x46 u_copy1_lo (
      .clk     (clk),
      .rd_en   (sampling && !draw_word[1][5]),
      .rd_addr (draw_word[1][4:0]),
      .rd_data (low_data[1]),
      .wr_en   (!copy_word[5]),
      .wr_addr (copy_word[4:0]),
      .wr_data (copy_data),
      .wr_mask ({46{1'b1}})
    );

    mmu_regfile_32x46 u_copy1_hi (
      .clk     (clk),
      .rd_en   (sampling && draw_word[1][5]),
      .rd_addr (draw_word[1][4:0]),
      .rd_data (high_data[1]),
      .wr_en   (copy_word[5]),
      .wr_addr (copy_word[4:0]),
      .wr_data (copy_data),
      .wr_mask ({46{1'b1}})
    );

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        read_data[c] = read_word[c][5] ? high_data[c] : low_data[c];
      end
    end
  end

  // Follow the draw to the read data
  logic                   read_valid;
  logic [READS-1:0][WORD_W-1:0] read_word;
  logic [READS-1:0]       read_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sampling;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= draw_word;
    read_half <= draw_half;
  end

  // Qualify the candidates
  logic [READS-1:0]                candidate_ok;
  logic [READS-1:0][QUEUE_W-1:0]   candidate_queue;
  logic [READS-1:0][POS_W-1:0]     candidate_value;

  always_comb begin
    for (int c = 0; c < READS; c++) begin
      candidate_queue[c] = QUEUE_W'({read_word[c], read_half[c]});
    end
  end

  always_comb begin
    for (int c = 0; c < READS; c++) begin
      candidate_ok[c] = read_valid && (7'(read_word[c]) < 7'(WORDS));
    end
  end

  // Take the unreserved occupancy of each candidate
  always_comb begin
    for (int c = 0; c < READS; c++) begin
      logic [22:0] entry;
      entry = read_half[c] ? read_data[c][45:23] : read_data[c][22:0];
      candidate_value[c] = (entry[22:11] > POS_W'(entry[10:0])) ? entry[22:11] - POS_W'(entry[10:0]) : '0;
    end
  end

  // Register the candidates, since the macro's read comes late
  logic [READS-1:0]                value_ok;
  logic [READS-1:0][QUEUE_W-1:0]   value_queue;
  logic [READS-1:0][POS_W-1:0]     value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      value_ok <= '0;
    end else begin
      value_ok <= candidate_ok;
    end
  end

  always_ff @(posedge clk) begin
    value_queue <= candidate_queue;
    value <= candidate_value;
  end

  // Pick the largest
  logic               best_valid;
  logic [QUEUE_W-1:0] best_queue;
  logic [POS_W-1:0]   best_value;

  always_comb begin
    best_valid = 1'b0;
    best_queue = value_queue[0];
    best_value = '0;
    for (int c = 0; c < READS; c++) begin
      if (value_ok[c] && (value[c] > best_value)) begin
        best_valid = 1'b1;
        best_queue = value_queue[c];
        best_value = value[c];
      end
    end
  end

  // Finish the round
  logic               winner_valid;
  logic [QUEUE_W-1:0] winner_queue;

  if (!SPLIT) begin : g_one_cycle_round
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        winner_valid <= 1'b0;
      end else begin
        winner_valid <= best_valid;
      end
    end

    always_ff @(posedge clk) begin
      winner_queue <= best_queue;
    end
  end else begin : g_two_cycle_round
    logic               value_valid;
    logic               read_second;
    logic               held_valid;
    logic [QUEUE_W-1:0] held_queue;
    logic [POS_W-1:0]   held_value;
    logic               take_held;

    // Hold the first pair of the round
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        value_valid <= 1'b0;
        read_second <= 1'b0;
        held_valid <= 1'b0;
      end else begin
        value_valid <= read_valid;
        if (value_valid) begin
          read_second <= !read_second;
        end
        held_valid <= value_valid && !read_second && best_valid;
      end
    end

    always_ff @(posedge clk) begin
      held_queue <= best_queue;
      held_value <= best_value;
    end

    assign take_held = held_valid && (!best_valid || (held_value >= best_value));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        winner_valid <= 1'b0;
      end else begin
        winner_valid <= value_valid && read_second && (best_valid || held_valid);
      end
    end

    always_ff @(posedge clk) begin
      winner_queue <= take_held ? held_queue : best_queue;
    end
  end

  // Check the winner against the table and the lookups in flight
  logic lookup_busy;

  always_comb begin
    lookup_busy = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (busy_valid[p][s] && (busy_queue[p][s] == winner_queue)) begin
          lookup_busy = 1'b1;
        end
      end
    end
  end

  assign reserve_valid = winner_valid && pushout_active && !walker_active && !lookup_busy
    && nonempty[winner_queue[QUEUE_INDEX_W-1:0]] && head_start[winner_queue[QUEUE_INDEX_W-1:0]];
  assign reserve_queue = winner_queue;

endmodule
