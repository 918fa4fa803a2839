// Link returns into the head window

module qm_link_return
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Pops that read a link, one lane per read port
  input  logic [1:0]                        expect_valid,
  input  logic [1:0][QUEUE_W-1:0]           expect_queue,
  input  logic [1:0][2:0]                   expect_index,
  input  logic [1:0][CELL_W-1:0]            expect_cell,

  // Forwarding from the link-write buffers of write port 0 and 1
  output logic [1:0]                        query_valid,
  output logic [1:0][CELL_W-1:0]            query_slot,
  input  logic [1:0][1:0]                   forward_hit,
  input  logic [1:0][1:0][LINK_W-1:0]       forward_link,

  // Link return input register
  input  logic [BANKS-1:0]                  return_valid,
  input  logic [BANKS-1:0][LINK_W-1:0]      return_value,

  input  logic [NUM_QUEUES-1:0][7:0]        count_least,

  // Head window write
  output logic [1:0]                        write_valid,
  output logic [1:0][QUEUE_W-1:0]           write_queue,
  output logic [1:0][2:0]                   write_index,
  output logic [1:0][LINK_W-1:0]            write_link
);

  localparam int QUEUE_INDEX_W = $clog2(NUM_QUEUES);

  // Expected returns: stage 1 queries the buffers, stage 3 meets the return
  logic [1:0]                   s1_valid;
  logic [1:0][QUEUE_W-1:0]      s1_queue;
  logic [1:0][2:0]              s1_index;
  logic [1:0][CELL_W-1:0]       s1_cell;
  logic [1:0]                   s2_valid;
  logic [1:0][QUEUE_W-1:0]      s2_queue;
  logic [1:0][2:0]              s2_index;
  logic [1:0][1:0]              s2_bank;
  logic [1:0]                   s2_later;
  logic [1:0]                   s2_hit;
  logic [1:0][LINK_W-1:0]       s2_link;
  logic [1:0]                   s3_valid;
  logic [1:0][QUEUE_W-1:0]      s3_queue;
  logic [1:0][2:0]              s3_index;
  logic [1:0][1:0]              s3_bank;
  logic [1:0][1:0]              s3_later;
  logic [1:0]                   s3_hit;
  logic [1:0][LINK_W-1:0]       s3_link;

  // Count later pops of the same queue, which move the head towards the returned position
  logic [1:0] s1_again;
  logic [1:0] s2_again;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      s1_again[n] = expect_valid[n] && (expect_queue[n] == s1_queue[n]);
      s2_again[n] = expect_valid[n] && (expect_queue[n] == s2_queue[n]);
    end
  end

  assign query_valid = s1_valid;
  assign query_slot = s1_cell;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= '0;
      s2_valid <= '0;
      s3_valid <= '0;
    end else begin
      s1_valid <= expect_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      s1_queue[n] <= expect_queue[n];
      s1_index[n] <= expect_index[n];
      s1_cell[n] <= expect_cell[n];
      s2_queue[n] <= s1_queue[n];
      s2_index[n] <= s1_index[n];
      s2_bank[n] <= s1_cell[n][CELL_W-1:BANK_CELL_W];
      s2_later[n] <= s1_again[n];
      s2_hit[n] <= forward_hit[1][n] || forward_hit[0][n];
      s2_link[n] <= forward_hit[1][n] ? forward_link[1][n] : forward_link[0][n];
      s3_queue[n] <= s2_queue[n];
      s3_index[n] <= s2_index[n];
      s3_bank[n] <= s2_bank[n];
      s3_later[n] <= 2'(s2_later[n]) + 2'(s2_again[n]);
      s3_hit[n] <= s2_hit[n];
      s3_link[n] <= s2_link[n];
    end
  end

  // Replace the bank's value by a newer buffered write, and write only a position below the tail
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      write_valid[n] = s3_valid[n] && count_least[s3_queue[n][QUEUE_INDEX_W-1:0]][3'd6 - 3'(s3_later[n])];
      write_queue[n] = s3_queue[n];
      write_index[n] = s3_index[n];
      write_link[n] = s3_hit[n] ? s3_link[n] : return_value[s3_bank[n]];
    end
  end

  // Check the return against the expectation
  logic [1:0] missing;
  logic [1:0] double_hit;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      missing[n] = s3_valid[n] && !return_valid[s3_bank[n]];
      double_hit[n] = s1_valid[n] && forward_hit[0][n] && forward_hit[1][n];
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
  a_return_arrives: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    missing == '0);
  a_one_buffer_forwards: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    double_hit == '0);
`endif

endmodule
