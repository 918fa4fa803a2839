// Suir-MMU shared constants

package mmu_pkg;

  // Queue sizing
  localparam int NUM_QUEUES = 48;
  localparam int CLASSES = NUM_QUEUES / 8;
  localparam int QUEUE_W = 7;
  localparam int POS_W = 12;

  // Cell addressing
  localparam int BANKS = 4;
  localparam int CELL_W = 11;
  localparam int BANK_CELL_W = 9;
  localparam int INDEX_W = 8;
  localparam int CELLS = 2048;

  // Interleaved lists per queue
  localparam int LISTS = 7;
  localparam int LINK_W = 12;

  // Data and check bits
  localparam int DATA_W = 512;
  localparam int CHECK_W = 64;

  // Credits, configuration and ring
  localparam int CREDITS = 4;
  localparam int MAX_CLASSES = 12;
  localparam int FACTOR_W = 3;
  localparam int LWQ_DEPTH = 16;
  localparam int RING_W = 40;
  localparam int COUNT_W = 32;

endpackage
