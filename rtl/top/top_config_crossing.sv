// Configuration crossing, core side

module top_config_crossing
  import mmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Ring-side toggle and held registers
  input  logic                            ring_toggle,
  input  logic [11:0]                     held_threshold,
  input  logic [FACTOR_W*MAX_CLASSES-1:0] held_class_factor,
  input  logic [1:0]                      held_inject,

  // Configuration in use
  output logic [11:0]                     pushout_threshold,
  output logic [FACTOR_W*MAX_CLASSES-1:0] class_factor,
  output logic [1:0]                      inject
);

  logic toggle;
  logic toggle_seen;

  // Synchronize the update toggle
  mmu_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_toggle),
    .q     (toggle)
  );

  // Copy the held registers on each change of the toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      pushout_threshold <= 12'd256;
      class_factor <= '0;
      inject <= '0;
    end else if (toggle != toggle_seen) begin
      toggle_seen <= toggle;
      pushout_threshold <= held_threshold;
      class_factor <= held_class_factor;
      inject <= held_inject;
    end
  end

endmodule
