// Dequeue request input registers

module qm_request_input
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    deq0_valid,
  input  logic [QUEUE_W-1:0]      deq0_queue,
  input  logic                    deq1_valid,
  input  logic [QUEUE_W-1:0]      deq1_queue,
  output logic [1:0]              request_valid,
  output logic [1:0][QUEUE_W-1:0] request_queue
);

  // Capture the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= {deq1_valid, deq0_valid};
    end
  end

  always_ff @(posedge clk) begin
    request_queue <= {deq1_queue, deq0_queue};
  end

endmodule
