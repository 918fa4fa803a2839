// Ring-side registers

module top_ring_registers
  import mmu_pkg::*;
#(
  parameter int COUNTERS = 7
) (
  input  logic                             ring_clk,
  input  logic                             rst_n,

  // Frames at the inputs of the four nodes
  input  logic [3:0]                       node_valid,
  input  logic [3:0][RING_W-1:0]           node_data,
  output logic [3:0]                       read_hit,
  output logic [3:0][31:0]                 read_value,

  // Configuration held for the core
  output logic                             config_toggle,
  output logic [11:0]                      pushout_threshold,
  output logic [FACTOR_W*MAX_CLASSES-1:0]  class_factor,
  output logic [1:0]                       inject,

  // Status and snapshot from the core
  input  logic                             core_ready,
  output logic                             snapshot_request,
  input  logic                             snapshot_acknowledge,
  input  logic [COUNTERS-1:0][COUNT_W-1:0] held_counts,
  input  logic [11:0]                      held_free,
  input  logic [11:0]                      held_reserved,
  input  logic [11:0]                      held_threshold,
  input  logic [FACTOR_W*MAX_CLASSES-1:0]  held_class_factor
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS = 7'h01;
  localparam logic [6:0] ADDRESS_SNAPSHOT = 7'h02;
  localparam logic [6:0] ADDRESS_THRESHOLD = 7'h04;
  localparam logic [6:0] ADDRESS_FACTOR0 = 7'h05;
  localparam logic [6:0] ADDRESS_FACTOR1 = 7'h06;
  localparam logic [6:0] ADDRESS_INJECT = 7'h07;
  localparam logic [6:0] ADDRESS_COUNTERS = 7'h10;
  localparam logic [6:0] ADDRESS_FREE = 7'h17;
  localparam logic [6:0] ADDRESS_RESERVED = 7'h18;
  localparam logic [6:0] ADDRESS_ACTIVE_THRESHOLD = 7'h19;
  localparam logic [6:0] ADDRESS_ACTIVE_FACTOR0 = 7'h1A;
  localparam logic [6:0] ADDRESS_ACTIVE_FACTOR1 = 7'h1B;
  localparam int FACTOR0_W = 8 * FACTOR_W;
  localparam int FACTOR1_W = (MAX_CLASSES - 8) * FACTOR_W;
  localparam logic [31:0] IDENTITY = {8'h53, 8'h4D, 8'(NUM_QUEUES), 8'h01};

  logic [3:0]             read;
  logic [3:0][6:0]        address;
  logic                   snapshot_write;
  logic                   config_write;
  logic [FACTOR0_W-1:0]   write_data;
  logic                   ready;
  logic                   ready_seen;
  logic                   acknowledge;
  logic                   busy;
  logic                   snapshot_valid;
  logic                   readable;
  logic                   resend;
  logic [31:0]            status;

  // Decode the frame at each node
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read[k] = node_valid[k] & !node_data[k][RING_W-1];
      address[k] = node_data[k][RING_W-2 -: 7];
    end
  end

  assign snapshot_write = node_valid[0] & node_data[0][RING_W-1] & (address[0] == ADDRESS_SNAPSHOT);
  assign config_write = node_valid[1] & node_data[1][RING_W-1] &
                        (address[1][6:2] == ADDRESS_THRESHOLD[6:2]);
  assign write_data = node_data[1][FACTOR0_W-1:0];

  // Synchronize core_ready and the snapshot acknowledge
  mmu_sync u_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready)
  );

  mmu_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (snapshot_acknowledge),
    .q     (acknowledge)
  );

  assign busy = snapshot_request != acknowledge;
  assign status = {30'd0, busy, ready};

  // Flip the snapshot request on a write to SNAPSHOT
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_write) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // Mark the held registers valid once a snapshot is requested with the core ready
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_valid <= ready & (snapshot_valid | snapshot_write);
    end
  end

  // Write the configuration registers at node 1
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      pushout_threshold <= 12'd256;
      class_factor <= '0;
      inject <= '0;
    end else if (config_write) begin
      case (address[1][1:0])
        ADDRESS_THRESHOLD[1:0]: pushout_threshold <= write_data[11:0];
        ADDRESS_FACTOR0[1:0]: class_factor[FACTOR0_W-1:0] <= write_data;
        ADDRESS_FACTOR1[1:0]: class_factor[FACTOR0_W +: FACTOR1_W] <= write_data[FACTOR1_W-1:0];
        ADDRESS_INJECT[1:0]: inject <= write_data[1:0];
      endcase
    end
  end

  // Send the configuration on each write, on core_ready rise and after reset
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      config_toggle <= 1'b0;
      resend <= 1'b1;
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready;
      resend <= 1'b0;
      if (config_write || (ready && !ready_seen) || resend) begin
        config_toggle <= !config_toggle;
      end
    end
  end

  // Answer reads of ID and STATUS at node 0, and zero every other read there
  assign read_hit[0] = read[0];

  always_comb begin
    case (address[0])
      ADDRESS_ID: read_value[0] = IDENTITY;
      ADDRESS_STATUS: read_value[0] = status;
      default: read_value[0] = '0;
    endcase
  end

  // Answer reads of the configuration at node 1
  assign read_hit[1] = read[1] & (address[1][6:2] == ADDRESS_THRESHOLD[6:2]);

  always_comb begin
    case (address[1][1:0])
      ADDRESS_THRESHOLD[1:0]: read_value[1] = 32'(pushout_threshold);
      ADDRESS_FACTOR0[1:0]: read_value[1] = 32'(class_factor[FACTOR0_W-1:0]);
      ADDRESS_FACTOR1[1:0]: read_value[1] = 32'(class_factor[FACTOR0_W +: FACTOR1_W]);
      ADDRESS_INJECT[1:0]: read_value[1] = 32'(inject);
    endcase
  end

  // Answer reads of the held snapshot at nodes 2 and 3 while no snapshot is pending
  // The held registers belong to the core clock. The core loads them at most four clk
  // cycles after a ring_clk edge at which the request flipped, and their paths to the
  // nodes are bounded to one clk period, so they have settled at the next ring_clk edge.
  // A read can meet a load only in the ring cycle after two SNAPSHOT writes in a row,
  // whose second flip brings the request back to the synchronized acknowledge's value
  // before the first acknowledge returns; it takes the second snapshot. No reset clears
  // them, so they also
  // read 0 while core_ready is low and until a snapshot is taken after it rises.
  assign readable = ready & snapshot_valid & !busy;
  assign read_hit[2] = read[2] & readable & (address[2] >= ADDRESS_COUNTERS) &
                       (address[2] < ADDRESS_COUNTERS + 7'd6);
  assign read_hit[3] = read[3] & readable & (address[3] >= ADDRESS_COUNTERS + 7'd6) &
                       (address[3] <= ADDRESS_ACTIVE_FACTOR1);

  always_comb begin
    read_value[2] = held_counts[0];
    for (int k = 1; k < 6; k++) begin
      if (address[2][2:0] == 3'(k)) begin
        read_value[2] = held_counts[k];
      end
    end
  end

  always_comb begin
    case (address[3])
      ADDRESS_FREE: read_value[3] = 32'(held_free);
      ADDRESS_RESERVED: read_value[3] = 32'(held_reserved);
      ADDRESS_ACTIVE_THRESHOLD: read_value[3] = 32'(held_threshold);
      ADDRESS_ACTIVE_FACTOR0: read_value[3] = 32'(held_class_factor[FACTOR0_W-1:0]);
      ADDRESS_ACTIVE_FACTOR1: read_value[3] = 32'(held_class_factor[FACTOR0_W +: FACTOR1_W]);
      default: read_value[3] = held_counts[COUNTERS-1];
    endcase
  end

  // Held registers settled at every ring cycle's end at which node 2 or 3 takes them
`ifndef SYNTHESIS
  // Judge assertions only after a reset of three cycles or more
  // A random start state need not be reachable, and the random first stages of a reset
  // synchronizer can pulse the reset for two cycles before the real one.
  logic [1:0] reset_cycles;
  logic reset_seen;
  initial reset_cycles = '0;
  initial reset_seen = 1'b0;
  always @(posedge ring_clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    if (!rst_n && reset_cycles == 2'd2) begin
      reset_seen <= 1'b1;
    end
  end
  // Each value that a node takes has been held for one clk period or more (HELD_SETTLE, in ns
  // of the benches' time unit), the bound of the paths from the held registers to the nodes.
  localparam realtime HELD_SETTLE = 1.0;
  realtime held_changed;
  initial held_changed = 0.0;
  always @(held_counts or held_free or held_reserved or held_threshold or held_class_factor) begin
    held_changed = $realtime;
  end
  always @(posedge ring_clk) begin
    if (rst_n && reset_seen && (read_hit[2] | read_hit[3])) begin
      assert ($realtime - held_changed >= HELD_SETTLE)
        else $error("held registers changed %0.3f ns before the ring_clk edge that takes them",
                    $realtime - held_changed);
    end
  end
`endif

endmodule
