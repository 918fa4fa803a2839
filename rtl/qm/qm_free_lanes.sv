// QM free lanes

module qm_free_lanes
  import mmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // Cells of refused packets, one per write port
  input  logic [1:0]                    refuse_valid,
  input  logic [1:0][CELL_W-1:0]        refuse_cell,

  // Cell dropped by pushout
  input  logic                          drop_valid,
  input  logic [CELL_W-1:0]             drop_cell,
  output logic                          drop_taken,

  output logic [BANKS-1:0]              fq0_valid,
  output logic [BANK_CELL_W-1:0]        fq0_cell,
  output logic [BANKS-1:0]              fq1_valid,
  output logic [BANK_CELL_W-1:0]        fq1_cell
);

  // Give each write port its own lane and the dropped cell a lane that is idle
  logic              lane0_drop;
  logic              lane1_drop;
  logic [CELL_W-1:0] lane0_cell;
  logic [CELL_W-1:0] lane1_cell;
  logic              lane0_valid;
  logic              lane1_valid;

  assign lane0_drop = drop_valid && !refuse_valid[0];
  assign lane1_drop = drop_valid && refuse_valid[0] && !refuse_valid[1];
  assign drop_taken = lane0_drop || lane1_drop;
  assign lane0_valid = refuse_valid[0] || lane0_drop;
  assign lane1_valid = refuse_valid[1] || lane1_drop;
  assign lane0_cell = refuse_valid[0] ? refuse_cell[0] : drop_cell;
  assign lane1_cell = refuse_valid[1] ? refuse_cell[1] : drop_cell;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fq0_valid <= '0;
      fq1_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fq0_valid[b] <= lane0_valid && (lane0_cell[CELL_W-1:BANK_CELL_W] == 2'(b));
        fq1_valid[b] <= lane1_valid && (lane1_cell[CELL_W-1:BANK_CELL_W] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    fq0_cell <= lane0_cell[BANK_CELL_W-1:0];
    fq1_cell <= lane1_cell[BANK_CELL_W-1:0];
  end

endmodule
