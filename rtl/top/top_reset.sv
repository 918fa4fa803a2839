// Top resets

module top_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_rst_n,
  output logic partition_rst_n,
  output logic ring_reset_n
);

  // Synchronize each raw reset in its own clock
  mmu_reset_sync u_core_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  mmu_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  // Drive the partitions' reset pins from a register
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

endmodule
