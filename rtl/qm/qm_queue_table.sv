// Queue table

module qm_queue_table
  import mmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // Pops, one lane per read port
  input  logic [1:0]                            pop_valid,
  input  logic [1:0][QUEUE_W-1:0]               pop_queue,
  input  logic [1:0]                            pop_eop,

  // Appends of write port 0 and write port 1, with the queue's new count and tail index
  input  logic [1:0]                            append_valid,
  input  logic [1:0][QUEUE_W-1:0]               append_queue,
  input  logic [1:0][POS_W-1:0]                 append_count,
  input  logic [1:0][2:0]                       append_tail,

  output logic [NUM_QUEUES-1:0][POS_W-1:0]      count,
  output logic [NUM_QUEUES-1:0][7:0]            count_least,
  output logic [NUM_QUEUES-1:0][2:0]            head_index,
  output logic [NUM_QUEUES-1:0][2:0]            tail_index,
  output logic [NUM_QUEUES-1:0]                 head_start,
  output logic [NUM_QUEUES-1:0]                 qstat_nonempty
);

  localparam int PORT_QUEUES = NUM_QUEUES / 2;
  localparam int LOCAL_W = $clog2(PORT_QUEUES);

  // Decode the pops and appends
  logic [1:0][PORT_QUEUES-1:0] pop_hit;
  logic [1:0][NUM_QUEUES-1:0]  append_hit;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < PORT_QUEUES; q++) begin
        pop_hit[p][q] = pop_valid[p] && (pop_queue[p] == QUEUE_W'(p * PORT_QUEUES + q));
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        append_hit[p][q] = append_valid[p] && (append_queue[p] == QUEUE_W'(q));
      end
    end
  end

  // Decrement the popped queue's count once per lane
  logic [1:0][POS_W-1:0] popped_count;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [LOCAL_W-1:0] offset;
      offset = LOCAL_W'(pop_queue[p] - QUEUE_W'(p * PORT_QUEUES));
      popped_count[p] = count[p * PORT_QUEUES + int'(offset)] - 1'b1;
    end
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    localparam int LANE = q / PORT_QUEUES;
    localparam int LOCAL = q % PORT_QUEUES;

    logic             popped;
    logic             count_write;
    logic             count_clk;
    logic [POS_W-1:0] queue_count;

    assign popped = pop_hit[LANE][LOCAL];
    assign count_write = append_hit[0][q] || append_hit[1][q] || popped || !reset_n;

    // Write the count through a clock gate. An append's count already takes the pop.
    mmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_write),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!reset_n) begin
        queue_count <= '0;
      end else if (append_hit[1][q]) begin
        queue_count <= append_count[1];
      end else if (append_hit[0][q]) begin
        queue_count <= append_count[0];
      end else begin
        queue_count <= popped_count[LANE];
      end
    end

    assign count[q] = queue_count;

    // Step the head index and note whether the new head starts a packet
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_index[q] <= '0;
        head_start[q] <= 1'b1;
      end else if (popped) begin
        head_index[q] <= (head_index[q] == 3'd6) ? 3'd0 : head_index[q] + 3'd1;
        head_start[q] <= pop_eop[LANE];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tail_index[q] <= '0;
      end else if (append_hit[1][q]) begin
        tail_index[q] <= append_tail[1];
      end else if (append_hit[0][q]) begin
        tail_index[q] <= append_tail[0];
      end
    end

    // Compare the count with 1 to 8
    logic count_high;

    assign count_high = count[q][POS_W-1:3] != '0;

    always_comb begin
      for (int m = 1; m < 8; m++) begin
        count_least[q][m-1] = count_high || (count[q][2:0] >= 3'(m));
      end
      count_least[q][7] = count_high;
    end

    // Register the non-empty flag for the pins
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        qstat_nonempty[q] <= 1'b0;
      end else begin
        qstat_nonempty[q] <= count_least[q][0];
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
    a_no_pop_of_empty_queue: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      popped |-> count_least[q][0]);
`endif
  end

endmodule
