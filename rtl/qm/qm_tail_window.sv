// Tail window

module qm_tail_window
  import mmu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,

  // Appends of write port 0 and write port 1, in window entry order
  input  logic [1:0]                                    write_valid,
  input  logic [1:0][QUEUE_W-1:0]                       write_queue,
  input  logic [1:0][LISTS-1:0]                         write_mask,
  input  logic [1:0][LISTS-1:0][CELL_W-1:0]             write_cell,

  // Row reads of the two write ports
  input  logic [1:0][QUEUE_W-1:0]                       read_queue,
  output logic [1:0][LISTS-1:0][CELL_W-1:0]             read_row
);

  localparam int QUEUE_INDEX_W = $clog2(NUM_QUEUES);

  logic [NUM_QUEUES-1:0][LISTS-1:0][CELL_W-1:0] tail_cell;

  // Decode the queues once per write port
  logic [1:0][NUM_QUEUES-1:0] write_hit;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        write_hit[p][q] = write_valid[p] && (write_queue[p] == QUEUE_W'(q));
      end
    end
  end

  // Write the last cells through a clock gate per entry, port 1 after port 0
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    for (genvar e = 0; e < LISTS; e++) begin : g_entry
      logic write0;
      logic write1;
      logic write_clk;
      logic [CELL_W-1:0] stored;

      assign write0 = write_hit[0][q] && write_mask[0][e];
      assign write1 = write_hit[1][q] && write_mask[1][e];

      mmu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write0 || write1),
        .test_enable (scan_en),
        .gclk        (write_clk)
      );

      always_ff @(posedge write_clk) begin
        stored <= write1 ? write_cell[1][e] : write_cell[0][e];
      end

      assign tail_cell[q][e] = stored;
    end
  end

  // Read the rows
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_row[p] = tail_cell[read_queue[p][QUEUE_INDEX_W-1:0]];
    end
  end

endmodule
