// Head window

module qm_head_window
  import mmu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          scan_en,

  // Link returns, one lane per read port
  input  logic [1:0]                                    return_valid,
  input  logic [1:0][QUEUE_W-1:0]                       return_queue,
  input  logic [1:0][2:0]                               return_index,
  input  logic [1:0][LINK_W-1:0]                        return_link,

  // Direct fill from the append of each write port, in window entry order
  input  logic [1:0]                                    fill_valid,
  input  logic [1:0][QUEUE_W-1:0]                       fill_queue,
  input  logic [1:0][LISTS-1:0]                         fill_mask,
  input  logic [1:0][LISTS-1:0][LINK_W-1:0]             fill_link,

  // Pops, one lane per read port
  input  logic [1:0]                                    pop_valid,
  input  logic [1:0][QUEUE_W-1:0]                       pop_queue,
  input  logic [1:0][2:0]                               pop_index,

  output logic [NUM_QUEUES-1:0][LISTS-1:0]              head_valid,
  output logic [NUM_QUEUES-1:0][LISTS-1:0][LINK_W-1:0]  head_link
);

  localparam int PORT_QUEUES = NUM_QUEUES / 2;

  // Invert the written pointers once per writer
  logic [1:0][LINK_W-1:0]            return_link_n;
  logic [1:0][LISTS-1:0][LINK_W-1:0] fill_link_n;

  assign return_link_n = ~return_link;
  assign fill_link_n = ~fill_link;

  // Decode queues and entries once per writer
  logic [1:0][NUM_QUEUES-1:0] fill_hit;
  logic [1:0][PORT_QUEUES-1:0] return_hit;
  logic [1:0][PORT_QUEUES-1:0] pop_hit;
  logic [1:0][LISTS-1:0]      return_entry;
  logic [1:0][LISTS-1:0]      pop_entry;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        fill_hit[p][q] = fill_valid[p] && (fill_queue[p] == QUEUE_W'(q));
      end
      for (int q = 0; q < PORT_QUEUES; q++) begin
        return_hit[p][q] = return_valid[p] && (return_queue[p] == QUEUE_W'(p * PORT_QUEUES + q));
        pop_hit[p][q] = pop_valid[p] && (pop_queue[p] == QUEUE_W'(p * PORT_QUEUES + q));
      end
      for (int e = 0; e < LISTS; e++) begin
        return_entry[p][e] = return_index[p] == 3'(e);
        pop_entry[p][e] = pop_index[p] == 3'(e);
      end
    end
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    localparam int LANE = q / PORT_QUEUES;
    localparam int LOCAL = q % PORT_QUEUES;

    for (genvar e = 0; e < LISTS; e++) begin : g_entry
      logic return_write;
      logic fill0_write;
      logic fill1_write;
      logic write;
      logic pop_clear;
      logic write_clk;
      logic [LINK_W-1:0] link_n;

      // A return only fills an entry that is still empty. A direct fill comes a cycle after its
      // append, so the stale return of the popped parent can meet it there, and the fill wins.
      assign fill0_write = fill_hit[0][q] && fill_mask[0][e];
      assign fill1_write = fill_hit[1][q] && fill_mask[1][e];
      assign return_write = return_hit[LANE][LOCAL] && return_entry[LANE][e] && !head_valid[q][e]
        && !fill0_write && !fill1_write;
      assign write = return_write || fill0_write || fill1_write;
      assign pop_clear = pop_hit[LANE][LOCAL] && pop_entry[LANE][e];

      // Set on a write, which wins over the pop of the same entry
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          head_valid[q][e] <= 1'b0;
        end else if (write) begin
          head_valid[q][e] <= 1'b1;
        end else if (pop_clear) begin
          head_valid[q][e] <= 1'b0;
        end
      end

      // Write the pointer through its own clock gate. The writers never meet on one entry, and
      // the flop holds the complement, so that its inverted output drives the readers directly.
      mmu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (write_clk)
      );

      always_ff @(posedge write_clk) begin
        link_n <= ({LINK_W{return_write}} & return_link_n[LANE])
          | ({LINK_W{fill0_write}} & fill_link_n[0][e])
          | ({LINK_W{fill1_write}} & fill_link_n[1][e]);
      end

      assign head_link[q][e] = ~link_n;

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
      a_one_fill: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
        !(fill0_write && fill1_write));
      a_fill_empty_entry: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
        (fill0_write || fill1_write) |-> !head_valid[q][e]);
`endif
    end
  end

endmodule
