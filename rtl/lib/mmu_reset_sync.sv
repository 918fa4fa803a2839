// Reset synchronizer

module mmu_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_rst_n,
  output logic rst_n
);

  // Both edges of the raw reset pass the two flops, so assertion and release
  // are synchronous alike. The flops have no reset of their own.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], raw_rst_n};
  end

  // Bypass in test mode
  assign rst_n = test_mode ? raw_rst_n : stage[1];

endmodule
