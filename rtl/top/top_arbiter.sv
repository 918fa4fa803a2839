// Read arbiter

module top_arbiter
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [BANKS-1:0]                  init_done,
  output logic                              core_ready,

  // Lookup results from the QM
  input  logic [1:0]                        lk_valid,
  input  logic [1:0]                        lk_same1,
  input  logic [1:0]                        lk_same2,
  input  logic [1:0][2:0]                   lk_cand_valid,
  input  logic [1:0][3*CELL_W-1:0]          lk_cand_cell,
  input  logic [1:0][2:0]                   lk_cand_eop,

  // Drop link read request from the QM
  input  logic                              dr_valid,
  input  logic [CELL_W-1:0]                 dr_cell,
  input  logic                              dr_port,

  // Replay state of each port
  input  logic [1:0]                        replay_pending,
  input  logic [1:0]                        replay_ready,
  input  logic [1:0][CELL_W-1:0]            replay_cell,

  // Reads issued in this cycle
  output logic [1:0]                        push,
  output logic [1:0][CELL_W-1:0]            push_cell,
  output logic [1:0]                        push_eop,
  output logic [1:0]                        reread,

  // Grant register
  output logic [1:0]                        gr_valid,
  output logic [1:0]                        gr_grant,
  output logic [1:0][1:0]                   gr_index,
  output logic                              dr_grant,

  // Read command registers
  output logic [BANKS-1:0]                  rc_valid,
  output logic [BANKS-1:0][BANK_CELL_W-1:0] rc_cell,
  output logic [BANKS-1:0]                  rc_data,
  output logic [BANKS-1:0]                  rc_link
);

  logic [1:0]              granted_before;
  logic [1:0]              step1;
  logic [1:0]              step2;
  logic [1:0][1:0]         index;
  logic [1:0]              cand_valid;
  logic [1:0][CELL_W-1:0]  cand_cell;
  logic [1:0]              cand_eop;
  logic [1:0]              want;
  logic [1:0]              grant;
  logic                    same_bank;
  logic [BANKS-1:0]        grant_bank;
  logic [BANKS-1:0]        replay_bank;
  logic [1:0]              drop_bank;
  logic                    drop;

  // Register the core ready flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &init_done;
    end
  end

  // Pick the candidate from this port's grants of the last two cycles
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      step1[n] = lk_same1[n] & gr_grant[n];
      step2[n] = lk_same2[n] & granted_before[n];
      index[n] = 2'(step1[n]) + 2'(step2[n]);
      case (index[n])
        2'd0: begin
          cand_valid[n] = lk_cand_valid[n][0];
          cand_cell[n] = lk_cand_cell[n][0 +: CELL_W];
          cand_eop[n] = lk_cand_eop[n][0];
        end
        2'd1: begin
          cand_valid[n] = lk_cand_valid[n][1];
          cand_cell[n] = lk_cand_cell[n][CELL_W +: CELL_W];
          cand_eop[n] = lk_cand_eop[n][1];
        end
        default: begin
          cand_valid[n] = lk_cand_valid[n][2];
          cand_cell[n] = lk_cand_cell[n][2*CELL_W +: CELL_W];
          cand_eop[n] = lk_cand_eop[n][2];
        end
      endcase
      want[n] = lk_valid[n] & cand_valid[n] & core_ready & !replay_pending[n];
    end
  end

  assign same_bank = cand_cell[0][CELL_W-1 -: 2] == cand_cell[1][CELL_W-1 -: 2];

  // Resolve a same-bank conflict, port 0 wins
  always_comb begin
    grant[0] = want[0];
    grant[1] = want[1] & !(want[0] & same_bank);
  end

  // Give re-reads the banks that the new grants leave, port 0 first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_bank[b] = (grant[0] & (cand_cell[0][CELL_W-1 -: 2] == 2'(b))) |
                      (grant[1] & (cand_cell[1][CELL_W-1 -: 2] == 2'(b)));
      replay_bank[b] = (replay_ready[0] & (replay_cell[0][CELL_W-1 -: 2] == 2'(b))) |
                       (replay_ready[1] & (replay_cell[1][CELL_W-1 -: 2] == 2'(b)));
    end
    reread[0] = replay_ready[0] & !grant_bank[replay_cell[0][CELL_W-1 -: 2]];
    reread[1] = replay_ready[1] & !grant_bank[replay_cell[1][CELL_W-1 -: 2]] &
                !(reread[0] & (replay_cell[0][CELL_W-1 -: 2] == replay_cell[1][CELL_W-1 -: 2]));
  end

  // Grant a drop link read on a bank that nothing else reads
  // A replay that wants the bank either reads it or loses it to a grant, so the
  // test waits for no result of the replay choice. The drop also waits while
  // its own port takes a cell.
  assign drop_bank = dr_cell[CELL_W-1 -: 2];
  assign drop = dr_valid & !grant_bank[drop_bank] & !replay_bank[drop_bank] & !grant[dr_port];

  assign push = grant;
  assign push_cell = cand_cell;
  assign push_eop = cand_eop;

  // Load the grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_valid <= '0;
      gr_grant <= '0;
      gr_index <= '0;
      granted_before <= '0;
      dr_grant <= 1'b0;
    end else begin
      gr_valid <= lk_valid;
      gr_grant <= grant;
      gr_index <= index;
      granted_before <= gr_grant;
      dr_grant <= drop;
    end
  end

  // Load the read commands, new grants first, then re-reads, then the drop read
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (grant[0] && cand_cell[0][CELL_W-1 -: 2] == 2'(b)) begin
        rc_cell[b] <= cand_cell[0][BANK_CELL_W-1:0];
        rc_data[b] <= 1'b1;
        rc_link[b] <= 1'b1;
      end else if (grant[1] && cand_cell[1][CELL_W-1 -: 2] == 2'(b)) begin
        rc_cell[b] <= cand_cell[1][BANK_CELL_W-1:0];
        rc_data[b] <= 1'b1;
        rc_link[b] <= 1'b1;
      end else if (reread[0] && replay_cell[0][CELL_W-1 -: 2] == 2'(b)) begin
        rc_cell[b] <= replay_cell[0][BANK_CELL_W-1:0];
        rc_data[b] <= 1'b1;
        rc_link[b] <= 1'b0;
      end else if (reread[1] && replay_cell[1][CELL_W-1 -: 2] == 2'(b)) begin
        rc_cell[b] <= replay_cell[1][BANK_CELL_W-1:0];
        rc_data[b] <= 1'b1;
        rc_link[b] <= 1'b0;
      end else begin
        rc_cell[b] <= dr_cell[BANK_CELL_W-1:0];
        rc_data[b] <= 1'b0;
        rc_link[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rc_valid[b] <= grant_bank[b] | replay_bank[b] | (drop & (drop_bank == 2'(b)));
      end
    end
  end

endmodule
