// Snapshot crossing, core side

module top_snapshot_crossing
  import mmu_pkg::*;
#(
  parameter int COUNTERS = 7
) (
  input  logic                             clk,

  // Ring-side request toggle and the acknowledge back
  input  logic                             ring_request,
  output logic                             acknowledge,

  // Counters and figures
  input  logic [COUNTERS-1:0][COUNT_W-1:0] counts,
  input  logic [11:0]                      free_total,
  input  logic [11:0]                      reserved_total,
  input  logic [11:0]                      pushout_threshold,
  input  logic [FACTOR_W*MAX_CLASSES-1:0]  class_factor,

  // Held snapshot
  output logic [COUNTERS-1:0][COUNT_W-1:0] held_counts,
  output logic [11:0]                      held_free,
  output logic [11:0]                      held_reserved,
  output logic [11:0]                      held_threshold,
  output logic [FACTOR_W*MAX_CLASSES-1:0]  held_class_factor
);

  logic request;

  // Synchronize the request toggle
  // The core reset leaves the whole crossing alone, because the ring may read
  // the held registers at any time during a core reset. The acknowledge follows
  // the synchronized request, so it needs no reset either.
  mmu_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_request),
    .q     (request)
  );

  // Acknowledge one cycle after the request arrives
  always_ff @(posedge clk) begin
    acknowledge <= request;
  end

  // Take the snapshot in that cycle
  always_ff @(posedge clk) begin
    if (request != acknowledge) begin
      held_counts <= counts;
      held_free <= free_total;
      held_reserved <= reserved_total;
      held_threshold <= pushout_threshold;
      held_class_factor <= class_factor;
    end
  end

endmodule
