// Bank link memory

module bank_link_memory
  import mmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Link-write lanes
  input  logic                   lw0_valid,
  input  logic [BANK_CELL_W-1:0] lw0_slot,
  input  logic [LINK_W-1:0]      lw0_value,
  input  logic                   lw1_valid,
  input  logic [BANK_CELL_W-1:0] lw1_slot,
  input  logic [LINK_W-1:0]      lw1_value,

  // Link read issued this cycle
  input  logic                   read_valid,
  input  logic [BANK_CELL_W-1:0] read_slot,

  // Link return
  output logic                   lr_valid,
  output logic [LINK_W-1:0]      lr_value,
  output logic                   lwq_hold,

  // Register file
  output logic                   ram_rd_en,
  output logic [6:0]             ram_rd_addr,
  input  logic [63:0]            ram_rd_data,
  output logic                   ram_wr_en,
  output logic [6:0]             ram_wr_addr,
  output logic [63:0]            ram_wr_data,
  output logic [63:0]            ram_wr_mask
);

  localparam int DEPTH_W = $clog2(LWQ_DEPTH + 1);

  // The QM sends no write to a holding bank from the third cycle after the hold is registered. Up to
  // then both lanes can bring a write in each cycle while one drains, three entries in all.
  localparam int HOLD_LEVEL = LWQ_DEPTH - 3;

  logic [1:0]             lane_valid;
  logic [BANK_CELL_W-1:0] lane_slot [2];
  logic [LINK_W-1:0]      lane_value [2];

  logic [BANK_CELL_W-1:0] queue_slot [LWQ_DEPTH];
  logic [LINK_W-1:0]      queue_value [LWQ_DEPTH];
  logic [DEPTH_W-1:0]     queue_count;
  logic [DEPTH_W-1:0]     queue_base;
  logic [DEPTH_W-1:0]     count_next;
  logic                   drain;

  logic                   forward_hit;
  logic [LINK_W-1:0]      forward_value;
  logic                   return_pending;
  logic [1:0]             return_offset;
  logic                   return_hit;
  logic [LINK_W-1:0]      return_forward;
  logic [LINK_W-1:0]      stored_value;

  // Register the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 2'b00;
    end else begin
      lane_valid <= {lw1_valid, lw0_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_slot[0] <= lw0_slot;
    lane_value[0] <= lw0_value;
    lane_slot[1] <= lw1_slot;
    lane_value[1] <= lw1_value;
  end

  // Drain the oldest entry into the register file
  assign drain = queue_count != '0;
  assign ram_wr_en = drain;
  assign ram_wr_addr = queue_slot[0][8:2];
  assign ram_wr_data = {4{4'b0000, queue_value[0]}};

  // Decode the slot with constant selects. A variable part-select write is converted for
  // gate-level and mutant simulation into a select with a negative offset, which reads as 0.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      ram_wr_mask[16*slot +: 16] = {16{queue_slot[0][1:0] == 2'(slot)}};
    end
  end

  // Shift the queue and append the lanes, lane 0 first
  assign queue_base = queue_count - DEPTH_W'(drain);
  assign count_next = queue_base + DEPTH_W'(lane_valid[0]) + DEPTH_W'(lane_valid[1]);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LWQ_DEPTH; entry++) begin
      if (drain && entry < LWQ_DEPTH - 1) begin
        queue_slot[entry] <= queue_slot[entry+1];
        queue_value[entry] <= queue_value[entry+1];
      end
      if (lane_valid[0] && DEPTH_W'(entry) == queue_base) begin
        queue_slot[entry] <= lane_slot[0];
        queue_value[entry] <= lane_value[0];
      end
      if (lane_valid[1] && DEPTH_W'(entry) == queue_base + DEPTH_W'(lane_valid[0])) begin
        queue_slot[entry] <= lane_slot[1];
        queue_value[entry] <= lane_value[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      lwq_hold <= 1'b0;
    end else begin
      queue_count <= count_next;
      lwq_hold <= count_next >= DEPTH_W'(HOLD_LEVEL);
    end
  end

`ifndef SYNTHESIS
  // Judge assertions only after a reset of three cycles or more
  // A random start state need not be reachable, and the random first stages of a reset
  // synchronizer can pulse the reset for two cycles before the real one.
  logic [1:0] reset_cycles;
  logic reset_seen;
  initial reset_cycles = '0;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (!rst_n && reset_cycles == 2'd2) begin
      reset_seen <= 1'b1;
    end
  end
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    count_next <= DEPTH_W'(LWQ_DEPTH));
`endif

  // Find the newest queued value for the slot
  always_comb begin
    forward_hit = 1'b0;
    forward_value = '0;
    for (int entry = 0; entry < LWQ_DEPTH; entry++) begin
      if (DEPTH_W'(entry) < queue_count && queue_slot[entry] == read_slot) begin
        forward_hit = 1'b1;
        forward_value = queue_value[entry];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_valid[lane] && lane_slot[lane] == read_slot) begin
        forward_hit = 1'b1;
        forward_value = lane_value[lane];
      end
    end
  end

  // Read the register file
  assign ram_rd_en = read_valid;
  assign ram_rd_addr = read_slot[8:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_pending <= 1'b0;
    end else begin
      return_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_offset <= read_slot[1:0];
    return_hit <= forward_hit;
    return_forward <= forward_value;
  end

  // Select the slot of the stored word
  always_comb begin
    stored_value = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (return_offset == 2'(slot)) begin
        stored_value = ram_rd_data[16*slot +: LINK_W];
      end
    end
  end

  // Return the forwarded or stored value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_valid <= 1'b0;
    end else begin
      lr_valid <= return_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (return_pending) begin
      lr_value <= return_hit ? return_forward : stored_value;
    end
  end

endmodule
