// Descriptor pipeline

module top_descriptor_pipe
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [1:0]              in_valid,
  input  logic [1:0]              in_sop,
  input  logic [1:0]              in_eop,
  input  logic [1:0][QUEUE_W-1:0] in_queue,
  input  logic [1:0][1:0]         in_bank,

  output logic [1:0]              out_valid,
  output logic [1:0]              out_sop,
  output logic [1:0]              out_eop,
  output logic [1:0][QUEUE_W-1:0] out_queue,
  output logic [1:0][1:0]         out_bank
);

  logic [1:0]              channel_valid;
  logic [1:0]              channel_sop;
  logic [1:0]              channel_eop;
  logic [1:0][QUEUE_W-1:0] channel_queue;
  logic [1:0][1:0]         channel_bank;

  // Stage the descriptor in the channel, then at the QM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= '0;
      out_valid <= '0;
    end else begin
      channel_valid <= in_valid;
      out_valid <= channel_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel_sop <= in_sop;
    channel_eop <= in_eop;
    channel_queue <= in_queue;
    channel_bank <= in_bank;
    out_sop <= channel_sop;
    out_eop <= channel_eop;
    out_queue <= channel_queue;
    out_bank <= channel_bank;
  end

endmodule
