// Read crossbar and replay

module top_crossbar
  import mmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Bank outputs
  input  logic [BANKS-1:0]                    rd_valid,
  input  logic [BANKS-1:0][DATA_W-1:0]        rd_data,
  input  logic [BANKS-1:0]                    rd_error,
  input  logic [BANKS-1:0]                    rd_corrected,

  // East cell outputs
  input  logic [1:0]                          out_ready,
  output logic [1:0]                          out_valid,
  output logic [1:0][DATA_W-1:0]              out_data,
  output logic [1:0]                          out_eop,
  output logic [1:0]                          out_error,

  // Reads issued by the arbiter in this cycle
  input  logic [1:0]                          push,
  input  logic [1:0][CELL_W-1:0]              push_cell,
  input  logic [1:0]                          push_eop,
  input  logic [1:0]                          reread,

  // Replay state
  output logic [1:0]                          replay_pending,
  output logic [1:0]                          replay_ready,
  output logic [1:0][CELL_W-1:0]              replay_cell,

  // Free lanes, lane N for port N
  output logic [1:0][BANKS-1:0]               free_valid,
  output logic [1:0][BANK_CELL_W-1:0]         free_cell,

  // Events
  output logic [1:0]                          ecc_corrected,
  output logic [1:0]                          ecc_uncorrectable
);

  localparam int ENTRIES = 8;
  localparam int POINTER_W = 4;
  localparam int READ_STAGES = 5;
  localparam int SLICES = 16;
  localparam int SLICE_W = DATA_W / SLICES;

  for (genvar n = 0; n < 2; n++) begin : g_port
    logic [ENTRIES-1:0][CELL_W-1:0]          entry_cell;
    logic [ENTRIES-1:0]                      entry_eop;
    logic [POINTER_W-1:0]                    head;
    logic [POINTER_W-1:0]                    tail;
    logic [POINTER_W-1:0]                    issue;
    logic [POINTER_W-1:0]                    present;
    logic                                    replaying;
    logic [READ_STAGES-1:0]                  stage_valid;
    logic [READ_STAGES-1:0][POINTER_W-1:0]   stage_pointer;
    logic [READ_STAGES-1:0][1:0]             stage_bank;
    logic [POINTER_W-1:0]                    arrival_pointer;
    logic [1:0]                              bank;
    logic                                    arrive;
    logic                                    load;
    logic                                    complete;
    logic [CELL_W-1:0]                       head_cell;
    logic [DATA_W-1:0]                       data;
    logic [SLICES-1:0]                       slice_full;
    logic [SLICES-1:0]                       slice_load;

    // Follow the expected cell out of its bank
    assign arrival_pointer = stage_pointer[READ_STAGES-1];
    assign bank = stage_bank[READ_STAGES-1];
    assign arrive = stage_valid[READ_STAGES-1] & (arrival_pointer == present);
    assign complete = out_valid[n] & out_ready[n];
    assign head_cell = entry_cell[head[2:0]];

    // Load the output register unless it holds a cell
    // An empty register loads whatever outN_ready is, so that a re-read is
    // never turned away for a low outN_ready alone. The empty test comes from
    // a flop and costs outN_ready one OR gate.
    assign load = out_ready[n] | !out_valid[n];

    // Re-read only once the held cell has gone, then keep going in order
    assign replay_pending[n] = issue != tail;
    assign replay_ready[n] = replay_pending[n] & (replaying | !out_valid[n]);
    assign replay_cell[n] = entry_cell[issue[2:0]];

    // Write each new grant into the replay queue
    always_ff @(posedge clk) begin
      if (push[n]) begin
        entry_cell[tail[2:0]] <= push_cell[n];
        entry_eop[tail[2:0]] <= push_eop[n];
      end
    end

    // Move the queue pointers
    // A cell that arrives while the output register holds a cell is dropped,
    // and the re-reads restart from it. Reads still in flight behind it carry
    // other pointers and are ignored.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        issue <= '0;
        present <= '0;
        replaying <= 1'b0;
      end else begin
        if (push[n]) begin
          tail <= tail + POINTER_W'(1);
        end
        if (complete) begin
          head <= head + POINTER_W'(1);
        end
        if (arrive && load) begin
          present <= present + POINTER_W'(1);
        end
        if (arrive && !load) begin
          issue <= present;
          replaying <= 1'b0;
        end else if (push[n] || reread[n]) begin
          issue <= issue + POINTER_W'(1);
          if (reread[n]) begin
            replaying <= 1'b1;
          end
        end
      end
    end

    // Track each read through the bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[READ_STAGES-2:0], push[n] | reread[n]};
      end
    end

    always_ff @(posedge clk) begin
      stage_pointer <= {stage_pointer[READ_STAGES-2:0], push[n] ? tail : issue};
      stage_bank <= {stage_bank[READ_STAGES-2:0],
                     push[n] ? push_cell[n][CELL_W-1 -: 2] : replay_cell[n][CELL_W-1 -: 2]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[n] <= 1'b0;
        out_eop[n] <= 1'b0;
        out_error[n] <= 1'b0;
      end else if (load) begin
        out_valid[n] <= arrive;
        out_eop[n] <= arrive & entry_eop[arrival_pointer[2:0]];
        out_error[n] <= arrive & rd_error[bank];
      end
    end

    // Hold the data by its enable, not by a clock gate
    // A gate for 512 flops stood 330 ps up the clock tree, which took that
    // much from outN_ready's budget at its enable (-40 ps at SS after routing).
    // Each 32-bit slice keeps its own copy of the valid flag, so that
    // outN_ready meets the empty test near the flops that it enables instead
    // of ahead of its whole fan-out tree (-51 ps at SS after routing).
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_full <= '0;
      end else begin
        for (int s = 0; s < SLICES; s++) begin
          if (slice_load[s]) begin
            slice_full[s] <= arrive;
          end
        end
      end
    end

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        slice_load[s] = out_ready[n] | !slice_full[s];
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < SLICES; s++) begin
        if (slice_load[s]) begin
          data[s*SLICE_W +: SLICE_W] <= rd_data[bank][s*SLICE_W +: SLICE_W];
        end
      end
    end

    assign out_data[n] = data;

    // Count ECC events of presented cells
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ecc_corrected[n] <= 1'b0;
        ecc_uncorrectable[n] <= 1'b0;
      end else begin
        ecc_corrected[n] <= load & arrive & rd_corrected[bank];
        ecc_uncorrectable[n] <= load & arrive & rd_error[bank];
      end
    end

    // Free the cell once its transfer completes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_valid[n] <= '0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          free_valid[n][b] <= complete & (head_cell[CELL_W-1 -: 2] == 2'(b));
        end
      end
    end

    always_ff @(posedge clk) begin
      free_cell[n] <= head_cell[BANK_CELL_W-1:0];
    end

    // Queue bounds and bank answers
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
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      push[n] |-> POINTER_W'(tail - head) < POINTER_W'(ENTRIES));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push[n] && reread[n]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      stage_valid[READ_STAGES-1] |-> rd_valid[bank]);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      slice_full == {SLICES{out_valid[n]}});
`endif
  end

endmodule
