// Event counters

module top_counters
  import mmu_pkg::*;
#(
  parameter int COUNTERS = 7
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [1:0]                       drop_admission,
  input  logic                             drop_pushout,
  input  logic [1:0]                       drop_bad_queue,
  input  logic [1:0]                       refuse_bad_queue,
  input  logic [1:0]                       ecc_corrected,
  input  logic [1:0]                       ecc_uncorrectable,
  input  logic [1:0]                       overflow,

  // In register order from DROPPED_ADMISSION to OVERFLOW
  output logic [COUNTERS-1:0][COUNT_W-1:0] counts
);

  logic [12:0] arrived;

  // Register the events where they meet
  // The overflow events come from the west edge, the others from the east.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= {overflow, ecc_uncorrectable, ecc_corrected, refuse_bad_queue,
                  drop_bad_queue, drop_pushout, drop_admission};
    end
  end

  // Add up to two events a cycle to each counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      counts[0] <= counts[0] + COUNT_W'(arrived[0]) + COUNT_W'(arrived[1]);
      counts[1] <= counts[1] + COUNT_W'(arrived[2]);
      counts[2] <= counts[2] + COUNT_W'(arrived[3]) + COUNT_W'(arrived[4]);
      counts[3] <= counts[3] + COUNT_W'(arrived[5]) + COUNT_W'(arrived[6]);
      counts[4] <= counts[4] + COUNT_W'(arrived[7]) + COUNT_W'(arrived[8]);
      counts[5] <= counts[5] + COUNT_W'(arrived[9]) + COUNT_W'(arrived[10]);
      counts[6] <= counts[6] + COUNT_W'(arrived[11]) + COUNT_W'(arrived[12]);
    end
  end

endmodule
