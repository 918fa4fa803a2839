// Snapshot crossing, core side

module top_snapshot_crossing
  import mmu_pkg::*;
#(
  parameter int COUNTERS = 7
) (
  input  logic                             clk,
  input  logic                             rst_n,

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
  logic request_seen;

  // Synchronize the request toggle
  mmu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request)
  );

  // Take the snapshot and acknowledge it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
      held_counts <= '0;
      held_free <= '0;
      held_reserved <= '0;
      held_threshold <= '0;
      held_class_factor <= '0;
    end else if (request != request_seen) begin
      request_seen <= request;
      acknowledge <= !acknowledge;
      held_counts <= counts;
      held_free <= free_total;
      held_reserved <= reserved_total;
      held_threshold <= pushout_threshold;
      held_class_factor <= class_factor;
    end
  end

endmodule
