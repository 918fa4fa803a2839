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
  logic [1:0][1:0]         replay_wait;
  logic [1:0]              replay_first;
  logic [1:0][1:0]         replay_target;
  logic [1:0]              drop_refusals;
  logic [1:0]              drop_target;
  logic                    drop_first;
  logic [BANKS-1:0]        claimed_bank;
  logic [1:0]              claimed_port;
  logic [1:0][2:0]         cand_free;

  // Register the core ready flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &init_done;
    end
  end

  // Claim the banks of reads that have waited their bound
  // A replay read goes before new grants once it has waited three cycles, and
  // a drop link read once it has been refused twice. The claims come from
  // registers and reach the grants through the candidates' valid bits, beside
  // the candidate choice. The drop claims the bank of its last refusal,
  // because the walker sends the same cell again, and so keeps dr_cell off the
  // grant path.
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      replay_target[n] = replay_cell[n][CELL_W-1 -: 2];
      replay_first[n] = replay_ready[n] & (replay_wait[n] == 2'd3);
    end
    drop_first = dr_valid & (drop_refusals == 2'd2);
    for (int b = 0; b < BANKS; b++) begin
      claimed_bank[b] = (replay_first[0] & (replay_target[0] == 2'(b))) |
                        (replay_first[1] & (replay_target[1] == 2'(b))) |
                        (drop_first & (drop_target == 2'(b)));
    end
    for (int n = 0; n < 2; n++) begin
      claimed_port[n] = drop_first & (dr_port == 1'(n));
      for (int k = 0; k < 3; k++) begin
        cand_free[n][k] = !claimed_bank[lk_cand_cell[n][k*CELL_W + CELL_W-1 -: 2]];
      end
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
          cand_valid[n] = lk_cand_valid[n][0] & cand_free[n][0];
          cand_cell[n] = lk_cand_cell[n][0 +: CELL_W];
          cand_eop[n] = lk_cand_eop[n][0];
        end
        2'd1: begin
          cand_valid[n] = lk_cand_valid[n][1] & cand_free[n][1];
          cand_cell[n] = lk_cand_cell[n][CELL_W +: CELL_W];
          cand_eop[n] = lk_cand_eop[n][1];
        end
        default: begin
          cand_valid[n] = lk_cand_valid[n][2] & cand_free[n][2];
          cand_cell[n] = lk_cand_cell[n][2*CELL_W +: CELL_W];
          cand_eop[n] = lk_cand_eop[n][2];
        end
      endcase
      want[n] = lk_valid[n] & cand_valid[n] & core_ready & !replay_pending[n] & !claimed_port[n];
    end
  end

  assign same_bank = cand_cell[0][CELL_W-1 -: 2] == cand_cell[1][CELL_W-1 -: 2];

  // Resolve a same-bank conflict, port 0 wins
  always_comb begin
    grant[0] = want[0];
    grant[1] = want[1] & !(want[0] & same_bank);
  end

  // Give re-reads the banks that the new grants leave, port 0 first
  // A claimed bank goes to the drop read first, then to a claiming replay read.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_bank[b] = (grant[0] & (cand_cell[0][CELL_W-1 -: 2] == 2'(b))) |
                      (grant[1] & (cand_cell[1][CELL_W-1 -: 2] == 2'(b)));
      replay_bank[b] = (replay_ready[0] & (replay_target[0] == 2'(b))) |
                       (replay_ready[1] & (replay_target[1] == 2'(b)));
    end
    reread[0] = replay_ready[0] & !grant_bank[replay_target[0]] &
                !(drop_first & (drop_target == replay_target[0])) &
                !(replay_first[1] & !replay_first[0] & (replay_target[1] == replay_target[0]));
    reread[1] = replay_ready[1] & !grant_bank[replay_target[1]] &
                !(drop_first & (drop_target == replay_target[1])) &
                !(reread[0] & (replay_target[0] == replay_target[1]));
  end

  // Grant a drop link read on a bank that nothing else reads
  // A replay that wants the bank either reads it or loses it to a grant or a
  // claiming drop, so the test waits for no result of the replay choice. The
  // drop also waits while its own port takes a cell.
  assign drop_bank = dr_cell[CELL_W-1 -: 2];
  assign drop = dr_valid & !grant_bank[drop_bank] & !grant[dr_port] &
                ((drop_first & (drop_target == drop_bank)) | !replay_bank[drop_bank]);

  // Count the cycles that each replay read waits and the refusals of the drop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_wait <= '0;
      drop_refusals <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (replay_ready[n] && !reread[n]) begin
          replay_wait[n] <= replay_wait[n] + 2'(replay_wait[n] != 2'd3);
        end else begin
          replay_wait[n] <= '0;
        end
      end
      if (drop) begin
        drop_refusals <= '0;
      end else if (dr_valid) begin
        drop_refusals <= drop_refusals + 2'(drop_refusals != 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dr_valid && !drop) begin
      drop_target <= drop_bank;
    end
  end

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
