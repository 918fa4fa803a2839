// Write ingress

module top_ingress
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // West write ports
  input  logic [1:0]                        cell_valid,
  input  logic [1:0]                        cell_sop,
  input  logic [1:0]                        cell_eop,
  input  logic [1:0][QUEUE_W-1:0]           cell_queue,
  input  logic [1:0][DATA_W-1:0]            cell_data,
  output logic [1:0]                        credit,

  // Bank and QM reports
  input  logic [BANKS-1:0][BANK_CELL_W-1:0] free_a,
  input  logic [BANKS-1:0][BANK_CELL_W-1:0] free_b,
  input  logic [BANKS-1:0]                  init_done,
  input  logic                              qm_hold,
  input  logic [1:0]                        cfg_inject,

  // Bank write inputs
  output logic [1:0][DATA_W-1:0]            write_data,
  output logic [BANKS-1:0]                  write_valid,
  output logic [BANKS-1:0]                  write_port,
  output logic [BANKS-1:0][1:0]             write_inject,

  // Descriptors
  output logic [1:0]                        desc_valid,
  output logic [1:0]                        desc_sop,
  output logic [1:0]                        desc_eop,
  output logic [1:0][QUEUE_W-1:0]           desc_queue,
  output logic [1:0][1:0]                   desc_bank,

  // Events
  output logic                              credit_stall,
  output logic [1:0]                        overflow
);

  localparam int FREE_W = 9;
  localparam int HELD_W = 3;
  localparam int OUTSTANDING_W = 4;

  logic                              core_ready;
  logic                              link_hold;
  logic [1:0]                        inject;
  logic [BANKS-1:0][FREE_W-1:0]      report;
  logic [BANKS-1:0][FREE_W-1:0]      estimate;
  logic [BANKS-1:0]                  steered2;
  logic [BANKS-1:0]                  steered3;
  logic [BANKS-1:0][BANKS-1:0]       beats;
  logic [BANKS-1:0][1:0]             wins;
  logic [BANKS-1:0]                  first;
  logic [BANKS-1:0]                  second;
  logic [1:0][HELD_W-1:0]            held;
  logic [1:0]                        taken;
  logic [1:0]                        owed;
  logic [1:0]                        give;
  logic                              turn;
  logic [BANKS-1:0]                  steer;
  logic [BANKS-1:0]                  steer_port1;
  logic [OUTSTANDING_W-1:0]          outstanding;
  logic [BANKS-1:0]                  fits_one;
  logic [BANKS-1:0]                  fits_two;
  logic                              room_one;
  logic                              room_two;

  function automatic logic at_least_two(logic [BANKS-1:0] banks);
    return (banks[0] & banks[1]) | (banks[0] & banks[2]) | (banks[0] & banks[3]) |
           (banks[1] & banks[2]) | (banks[1] & banks[3]) | (banks[2] & banks[3]);
  endfunction

  function automatic logic [1:0] bank_number(logic [BANKS-1:0] one_hot);
    logic [1:0] number;
    number = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (one_hot[b]) begin
        number = number | 2'(b);
      end
    end
    return number;
  endfunction

  // Register the reports that cross from the banks and the QM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      link_hold <= 1'b0;
      inject <= '0;
      report <= '0;
    end else begin
      core_ready <= &init_done;
      link_hold <= qm_hold;
      inject <= cfg_inject;
      for (int b = 0; b < BANKS; b++) begin
        report[b] <= (free_a[b] < free_b[b]) ? free_a[b] : free_b[b];
      end
    end
  end

  // Estimate each bank's smaller half
  // A pop reaches the report register four cycles after its cell is steered,
  // so the cells of the last three cycles are taken off the report.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      estimate[b] = report[b] - FREE_W'(write_valid[b]) - FREE_W'(steered2[b]) -
                    FREE_W'(steered3[b]);
    end
  end

  // Rank the banks by estimate, the lower number on a tie
  always_comb begin
    beats = '0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        beats[i][j] = estimate[i] >= estimate[j];
        beats[j][i] = !beats[i][j];
      end
    end
    for (int i = 0; i < BANKS; i++) begin
      wins[i] = '0;
      for (int j = 0; j < BANKS; j++) begin
        if (j != i) begin
          wins[i] = wins[i] + 2'(beats[i][j]);
        end
      end
      first[i] = wins[i] == 2'd3;
      second[i] = wins[i] == 2'd2;
    end
  end

  // Take a cell only against a held credit
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      taken[n] = cell_valid[n] & (held[n] != '0);
    end
  end

  // Steer port 0 to the best bank and port 1 to the next
  assign steer_port1 = {BANKS{taken[1]}} & second;
  assign steer = ({BANKS{taken[0]}} & first) | steer_port1;

  // Check room for every cell the outstanding credits can bring
  // The count includes the cells that arrive in this cycle, which keeps the
  // test on registers only.
  assign outstanding = OUTSTANDING_W'(held[0]) + OUTSTANDING_W'(held[1]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fits_one[b] = estimate[b] >= FREE_W'(outstanding + OUTSTANDING_W'(1));
      fits_two[b] = estimate[b] >= FREE_W'(outstanding + OUTSTANDING_W'(2));
    end
  end

  assign room_one = at_least_two(fits_one);
  assign room_two = at_least_two(fits_two);

  // Return owed credits while the buffer and the link-write buffers have room
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      owed[n] = (held[n] != HELD_W'(CREDITS)) | taken[n];
    end
    give = '0;
    if (owed[0] & owed[1]) begin
      if (room_two) begin
        give = 2'b11;
      end else if (room_one) begin
        give = turn ? 2'b10 : 2'b01;
      end
    end else if (room_one) begin
      give = owed;
    end
    if (!core_ready | link_hold) begin
      give = '0;
    end
  end

  // Count the credits the sender holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      credit <= '0;
      turn <= 1'b0;
      credit_stall <= 1'b0;
      overflow <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        held[n] <= held[n] - HELD_W'(taken[n]) + HELD_W'(give[n]);
      end
      credit <= give;
      if (owed == 2'b11 && (give == 2'b01 || give == 2'b10)) begin
        turn <= !turn;
      end
      credit_stall <= core_ready & (((|owed) & !room_one) | ((&owed) & !room_two));
      overflow <= cell_valid & ~taken;
    end
  end

  // Load the input register
  always_ff @(posedge clk) begin
    write_data <= cell_data;
    desc_sop <= cell_sop;
    desc_eop <= cell_eop;
    desc_queue <= cell_queue;
    desc_bank[0] <= bank_number(first);
    desc_bank[1] <= bank_number(second);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= '0;
      write_valid <= '0;
      write_port <= '0;
      write_inject <= '0;
      steered2 <= '0;
      steered3 <= '0;
    end else begin
      desc_valid <= taken;
      write_valid <= steer;
      write_port <= steer_port1;
      for (int b = 0; b < BANKS; b++) begin
        write_inject[b] <= (taken[0] & first[b]) ? inject : 2'b00;
      end
      steered2 <= write_valid;
      steered3 <= steered2;
    end
  end

  // A chosen bank always has a free cell in both halves
  for (genvar b = 0; b < BANKS; b++) begin : g_check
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
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) steer[b] |-> estimate[b] != '0);
`endif
  end

endmodule
