// Admission by dynamic threshold

module qm_admission
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [BANKS-1:0][8:0]             free_a,
  input  logic [BANKS-1:0][8:0]             free_b,
  input  logic [POS_W-1:0]                  reserved_total,

  // Opening cells of both write ports
  input  logic [1:0][POS_W-1:0]             port_count,
  input  logic [1:0][FACTOR_W-1:0]          port_factor,
  output logic [1:0]                        port_admit,

  output logic [POS_W-1:0]                  free_total
);

  // Sum the banks' free cells
  logic [POS_W-1:0] free_sum;

  always_comb begin
    free_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      free_sum = free_sum + POS_W'(free_a[b]) + POS_W'(free_b[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_total <= '0;
    end else begin
      free_total <= free_sum;
    end
  end

  // Count reserved cells as free
  logic [POS_W:0] admission_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      admission_free <= '0;
    end else begin
      admission_free <= {1'b0, free_total} + {1'b0, reserved_total};
    end
  end

  // Keep a packet while the queue is below 2^k times the free cells
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [POS_W+3:0] threshold;
      if (port_factor[p][FACTOR_W-1]) begin
        threshold = (POS_W+4)'(admission_free) >> (3'd0 - port_factor[p]);
      end else begin
        threshold = (POS_W+4)'(admission_free) << port_factor[p];
      end
      port_admit[p] = (POS_W+4)'(port_count[p]) < threshold;
    end
  end

endmodule
