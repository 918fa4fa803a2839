// Dequeue lookup of one read port

module qm_lookup
  import mmu_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          core_ready,

  // Request input register
  input  logic                                          request_valid,
  input  logic [QUEUE_W-1:0]                            request_queue,

  // Grant input register
  input  logic                                          grant_valid,
  input  logic                                          grant_grant,
  input  logic [1:0]                                    grant_index,

  // State of this port's queues
  input  logic [NUM_QUEUES/2-1:0][LISTS-1:0]            head_valid,
  input  logic [NUM_QUEUES/2-1:0][LISTS-1:0][LINK_W-1:0] head_link,
  input  logic [NUM_QUEUES/2-1:0][2:0]                  head_index,
  input  logic [NUM_QUEUES/2-1:0][3:0]                  count_least,
  input  logic                                          reserve_active,
  input  logic [QUEUE_W-1:0]                            reserve_queue,

  // Lookup output register
  output logic                                          lk_valid,
  output logic                                          lk_same1,
  output logic                                          lk_same2,
  output logic [2:0]                                    lk_cand_valid,
  output logic [3*CELL_W-1:0]                           lk_cand_cell,
  output logic [2:0]                                    lk_cand_eop,

  // Pop of the granted cell
  output logic                                          pop_valid,
  output logic [QUEUE_W-1:0]                            pop_queue,
  output logic [2:0]                                    pop_index,
  output logic [LINK_W-1:0]                             pop_link,

  // Lookups whose grant may still pop
  output logic [3:0]                                    busy_valid,
  output logic [3:0][QUEUE_W-1:0]                       busy_queue,

  output logic                                          refuse_bad
);

  localparam int PORT_QUEUES = NUM_QUEUES / 2;
  localparam int LOCAL_W = $clog2(PORT_QUEUES);
  localparam logic [QUEUE_W-1:0] FIRST_QUEUE = QUEUE_W'(PORT * PORT_QUEUES);

  function automatic logic [2:0] mod7_add(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  // Lookup pipeline: stage 1 is the output register, stage 3 meets the grant
  logic                             s1_valid;
  logic                             s1_good;
  logic [QUEUE_W-1:0]               s1_queue;
  logic [2:0]                       s1_base;
  logic [2:0][LINK_W-1:0]           s1_link;
  logic                             s2_valid;
  logic                             s2_good;
  logic [QUEUE_W-1:0]               s2_queue;
  logic [2:0]                       s2_base;
  logic [2:0]                       s2_cand_valid;
  logic [2:0][LINK_W-1:0]           s2_link;
  logic                             s3_valid;
  logic                             s3_good;
  logic [QUEUE_W-1:0]               s3_queue;
  logic [2:0]                       s3_base;
  logic [2:0]                       s3_cand_valid;
  logic [2:0][LINK_W-1:0]           s3_link;

  // Check the queue against the port's range
  logic [QUEUE_W-1:0] offset;
  logic               in_range;
  logic [LOCAL_W-1:0] local_queue;

  assign offset = request_queue - FIRST_QUEUE;
  assign in_range = offset < QUEUE_W'(PORT_QUEUES);
  assign local_queue = in_range ? offset[LOCAL_W-1:0] : '0;

  // Select the queue's row
  logic [LISTS-1:0]             row_valid;
  logic [LISTS-1:0][LINK_W-1:0] row_link;
  logic [2:0]                   row_index;
  logic [3:0]                   row_least;

  assign row_valid = head_valid[local_queue];
  assign row_link = head_link[local_queue];
  assign row_index = head_index[local_queue];
  assign row_least = count_least[local_queue];

  // Apply the pop that arrives in the grant register this cycle
  logic       inflight;
  logic [2:0] base;

  assign inflight = grant_valid && grant_grant && s3_good && (s3_queue == request_queue);
  assign base = mod7_add(row_index, {2'b0, inflight});

  // Pick the three candidates
  logic                   reserved_hit;
  logic                   allowed;
  logic [2:0][2:0]        cand_entry;
  logic [2:0]             cand_valid;
  logic [2:0][LINK_W-1:0] cand_link;

  assign reserved_hit = reserve_active && (reserve_queue == request_queue);
  assign allowed = request_valid && in_range && core_ready && !reserved_hit;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      cand_entry[k] = mod7_add(base, 3'(k));
      cand_link[k] = row_link[cand_entry[k]];
      cand_valid[k] = allowed && row_least[k + int'(inflight)] && row_valid[cand_entry[k]];
    end
  end

  // Compare with the two lookups still in arbitration
  logic same1;
  logic same2;

  assign same1 = request_valid && s1_valid && (s1_queue == request_queue);
  assign same2 = request_valid && s2_valid && (s2_queue == request_queue);

  // Load the lookup output register, with an own copy of the valid bit for the pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_valid <= 1'b0;
      s1_valid <= 1'b0;
      lk_same1 <= 1'b0;
      lk_same2 <= 1'b0;
      lk_cand_valid <= '0;
      s1_good <= 1'b0;
    end else begin
      lk_valid <= request_valid;
      s1_valid <= request_valid;
      lk_same1 <= same1;
      lk_same2 <= same2;
      lk_cand_valid <= cand_valid;
      s1_good <= request_valid && in_range;
    end
  end

  always_ff @(posedge clk) begin
    s1_queue <= request_queue;
    s1_base <= base;
    s1_link <= cand_link;
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      lk_cand_cell[k*CELL_W +: CELL_W] = s1_link[k][CELL_W-1:0];
      lk_cand_eop[k] = s1_link[k][LINK_W-1];
    end
  end

  // Follow the lookup until its grant arrives
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_good <= 1'b0;
      s2_cand_valid <= '0;
      s3_valid <= 1'b0;
      s3_good <= 1'b0;
      s3_cand_valid <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_good <= s1_good;
      s2_cand_valid <= lk_cand_valid;
      s3_valid <= s2_valid;
      s3_good <= s2_good;
      s3_cand_valid <= s2_cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_queue <= s1_queue;
    s2_base <= s1_base;
    s2_link <= s1_link;
    s3_queue <= s2_queue;
    s3_base <= s2_base;
    s3_link <= s2_link;
  end

  // Pop the granted candidate
  assign pop_valid = grant_valid && grant_grant;
  assign pop_queue = s3_queue;
  assign pop_index = mod7_add(s3_base, {1'b0, grant_index});
  assign pop_link = s3_link[grant_index];

  // Report lookups that may still pop
  assign busy_valid = {s3_good, s2_good, s1_good, request_valid && in_range};
  assign busy_queue = {s3_queue, s2_queue, s1_queue, request_queue};

  assign refuse_bad = request_valid && !in_range;

  // Check the arbiter's outcome against the lookup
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
  a_grant_follows_lookup: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    grant_valid |-> s3_valid);
  a_grant_names_valid_candidate: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    pop_valid |-> (grant_index != 2'd3) && s3_cand_valid[grant_index]);
`endif

endmodule
