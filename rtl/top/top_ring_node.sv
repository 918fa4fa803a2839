// Ring node

module top_ring_node
  import mmu_pkg::*;
(
  input  logic              ring_clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [RING_W-1:0] in_data,

  // Read data of the registers served here
  input  logic              read_hit,
  input  logic [31:0]       read_value,

  output logic              out_valid,
  output logic [RING_W-1:0] out_data
);

  // Drop every transfer while in reset
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Pass the frame, filling in read data
  always_ff @(posedge ring_clk) begin
    out_data[RING_W-1:32] <= in_data[RING_W-1:32];
    out_data[31:0] <= read_hit ? read_value : in_data[31:0];
  end

endmodule
