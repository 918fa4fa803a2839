// Occupancy copy writer

module qm_copy_writer
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [NUM_QUEUES-1:0][POS_W-1:0]  count,
  input  logic                              reserve_active,
  input  logic [QUEUE_W-1:0]                reserve_queue,
  input  logic [10:0]                       reserve_cells,

  // Write port of every copy
  output logic [$clog2(NUM_QUEUES/2)-1:0]  write_word,
  output logic [45:0]                       write_data
);

  localparam int WORDS = NUM_QUEUES / 2;
  localparam int WORD_W = $clog2(WORDS);

  // Sweep the words
  logic [WORD_W-1:0] sweep;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep <= '0;
    end else begin
      sweep <= (sweep == WORD_W'(WORDS - 1)) ? '0 : sweep + 1'b1;
    end
  end

  // Pack two queues a word, each as count and reserved cells
  logic [1:0][22:0] half;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [QUEUE_W-1:0] queue;
      queue = QUEUE_W'({sweep, 1'(h)});
      half[h][22:11] = count[queue];
      half[h][10:0] = (reserve_active && (reserve_queue == queue)) ? reserve_cells : 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= sweep;
    write_data <= {half[1], half[0]};
  end

endmodule
