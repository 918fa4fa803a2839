// Suir-MMU cell bank

module mmu_bank
  import mmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  // Cell write
  input  logic                   wr_valid,
  input  logic                   wr_port,
  input  logic [1:0]             wr_inject,
  input  logic [DATA_W-1:0]      wr_data0,
  input  logic [DATA_W-1:0]      wr_data1,
  output logic                   alloc_valid,
  output logic [BANK_CELL_W-1:0] alloc_cell,

  // Read command and cell read
  input  logic                   rc_valid,
  input  logic [BANK_CELL_W-1:0] rc_cell,
  input  logic                   rc_data,
  input  logic                   rc_link,
  output logic                   rd_valid,
  output logic [DATA_W-1:0]      rd_data,
  output logic                   rd_error,
  output logic                   rd_corrected,

  // Link memory
  output logic                   lr_valid,
  output logic [LINK_W-1:0]      lr_value,
  input  logic                   lw0_valid,
  input  logic [BANK_CELL_W-1:0] lw0_slot,
  input  logic [LINK_W-1:0]      lw0_value,
  input  logic                   lw1_valid,
  input  logic [BANK_CELL_W-1:0] lw1_slot,
  input  logic [LINK_W-1:0]      lw1_value,

  // Frees
  input  logic                   ft0_valid,
  input  logic [BANK_CELL_W-1:0] ft0_cell,
  input  logic                   ft1_valid,
  input  logic [BANK_CELL_W-1:0] ft1_cell,
  input  logic                   fq0_valid,
  input  logic [BANK_CELL_W-1:0] fq0_cell,
  input  logic                   fq1_valid,
  input  logic [BANK_CELL_W-1:0] fq1_cell,

  // Status
  output logic [8:0]             free_a,
  output logic [8:0]             free_b,
  output logic                   init_done,
  output logic                   lwq_hold
);

  logic                   bank_rst_n;
  logic                   command_valid;
  logic [BANK_CELL_W-1:0] command_cell;
  logic                   command_data;
  logic                   command_link;
  logic                   read_a;
  logic                   read_b;

  logic                   prefer_b;
  logic [INDEX_W-1:0]     pop_index_a;
  logic [INDEX_W-1:0]     pop_index_b;
  logic                   pop_a;
  logic                   pop_b;
  logic [BANK_CELL_W-1:0] free_cell [4];

  logic                   ram_en_a;
  logic                   ram_we_a;
  logic [INDEX_W-1:0]     ram_addr_a;
  logic                   ram_en_b;
  logic                   ram_we_b;
  logic [INDEX_W-1:0]     ram_addr_b;
  logic [DATA_W-1:0]      ram_wdata;
  logic [CHECK_W-1:0]     ram_wcheck;
  logic [DATA_W-1:0]      ram_rdata_a;
  logic [CHECK_W-1:0]     ram_rcheck_a;
  logic [DATA_W-1:0]      ram_rdata_b;
  logic [CHECK_W-1:0]     ram_rcheck_b;

  logic                   link_rd_en;
  logic [6:0]             link_rd_addr;
  logic [63:0]            link_rd_data;
  logic                   link_wr_en;
  logic [6:0]             link_wr_addr;
  logic [63:0]            link_wr_data;
  logic [63:0]            link_wr_mask;

  logic                   list_rd_en;
  logic [6:0]             list_rd_addr;
  logic [63:0]            list_rd_data;
  logic                   list_wr_en;
  logic [6:0]             list_wr_addr;
  logic [63:0]            list_wr_data;
  logic [63:0]            list_wr_mask;

  // Scan is stitched in the layout flow
  assign scan_out = 4'b0000;

  // Register the reset pin
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // Register the read command
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= rc_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_cell <= rc_cell;
    command_data <= rc_data;
    command_link <= rc_link;
  end

  assign read_a = command_valid && command_data && !command_cell[8];
  assign read_b = command_valid && command_data && command_cell[8];

  // Write path
  bank_write_path u_write_path (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .wr_valid    (wr_valid),
    .wr_port     (wr_port),
    .wr_inject   (wr_inject),
    .wr_data0    (wr_data0),
    .wr_data1    (wr_data1),
    .read_a      (read_a),
    .read_b      (read_b),
    .read_index  (command_cell[INDEX_W-1:0]),
    .prefer_b    (prefer_b),
    .pop_index_a (pop_index_a),
    .pop_index_b (pop_index_b),
    .pop_a       (pop_a),
    .pop_b       (pop_b),
    .ram_en_a    (ram_en_a),
    .ram_we_a    (ram_we_a),
    .ram_addr_a  (ram_addr_a),
    .ram_en_b    (ram_en_b),
    .ram_we_b    (ram_we_b),
    .ram_addr_b  (ram_addr_b),
    .ram_wdata   (ram_wdata),
    .ram_wcheck  (ram_wcheck),
    .alloc_valid (alloc_valid),
    .alloc_cell  (alloc_cell)
  );

  // Cell data, half A
  mmu_ram_256x128 u_data_a0 (
    .clk   (clk),
    .en    (ram_en_a),
    .we    (ram_we_a),
    .addr  (ram_addr_a),
    .wdata (ram_wdata[127:0]),
    .rdata (ram_rdata_a[127:0])
  );

  mmu_ram_256x128 u_data_a1 (
    .clk   (clk),
    .en    (ram_en_a),
    .we    (ram_we_a),
    .addr  (ram_addr_a),
    .wdata (ram_wdata[255:128]),
    .rdata (ram_rdata_a[255:128])
  );

  mmu_ram_256x128 u_data_a2 (
    .clk   (clk),
    .en    (ram_en_a),
    .we    (ram_we_a),
    .addr  (ram_addr_a),
    .wdata (ram_wdata[383:256]),
    .rdata (ram_rdata_a[383:256])
  );

  mmu_ram_256x128 u_data_a3 (
    .clk   (clk),
    .en    (ram_en_a),
    .we    (ram_we_a),
    .addr  (ram_addr_a),
    .wdata (ram_wdata[511:384]),
    .rdata (ram_rdata_a[511:384])
  );

  mmu_ram_256x64 u_check_a (
    .clk   (clk),
    .en    (ram_en_a),
    .we    (ram_we_a),
    .addr  (ram_addr_a),
    .wdata (ram_wcheck),
    .rdata (ram_rcheck_a)
  );

  // Cell data, half B
  mmu_ram_256x128 u_data_b0 (
    .clk   (clk),
    .en    (ram_en_b),
    .we    (ram_we_b),
    .addr  (ram_addr_b),
    .wdata (ram_wdata[127:0]),
    .rdata (ram_rdata_b[127:0])
  );

  mmu_ram_256x128 u_data_b1 (
    .clk   (clk),
    .en    (ram_en_b),
    .we    (ram_we_b),
    .addr  (ram_addr_b),
    .wdata (ram_wdata[255:128]),
    .rdata (ram_rdata_b[255:128])
  );

  mmu_ram_256x128 u_data_b2 (
    .clk   (clk),
    .en    (ram_en_b),
    .we    (ram_we_b),
    .addr  (ram_addr_b),
    .wdata (ram_wdata[383:256]),
    .rdata (ram_rdata_b[383:256])
  );

  mmu_ram_256x128 u_data_b3 (
    .clk   (clk),
    .en    (ram_en_b),
    .we    (ram_we_b),
    .addr  (ram_addr_b),
    .wdata (ram_wdata[511:384]),
    .rdata (ram_rdata_b[511:384])
  );

  mmu_ram_256x64 u_check_b (
    .clk   (clk),
    .en    (ram_en_b),
    .we    (ram_we_b),
    .addr  (ram_addr_b),
    .wdata (ram_wcheck),
    .rdata (ram_rcheck_b)
  );

  // Read path
  bank_read_path u_read_path (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .read_valid   (read_a || read_b),
    .read_half    (command_cell[8]),
    .ram_rdata_a  (ram_rdata_a),
    .ram_rcheck_a (ram_rcheck_a),
    .ram_rdata_b  (ram_rdata_b),
    .ram_rcheck_b (ram_rcheck_b),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .rd_corrected (rd_corrected)
  );

  // Link memory
  bank_link_memory u_link_memory (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .lw0_valid   (lw0_valid),
    .lw0_slot    (lw0_slot),
    .lw0_value   (lw0_value),
    .lw1_valid   (lw1_valid),
    .lw1_slot    (lw1_slot),
    .lw1_value   (lw1_value),
    .read_valid  (command_valid && command_link),
    .read_slot   (command_cell),
    .lr_valid    (lr_valid),
    .lr_value    (lr_value),
    .lwq_hold    (lwq_hold),
    .ram_rd_en   (link_rd_en),
    .ram_rd_addr (link_rd_addr),
    .ram_rd_data (link_rd_data),
    .ram_wr_en   (link_wr_en),
    .ram_wr_addr (link_wr_addr),
    .ram_wr_data (link_wr_data),
    .ram_wr_mask (link_wr_mask)
  );

  mmu_regfile_128x64 u_link_ram (
    .clk     (clk),
    .rd_en   (link_rd_en),
    .rd_addr (link_rd_addr),
    .rd_data (link_rd_data),
    .wr_en   (link_wr_en),
    .wr_addr (link_wr_addr),
    .wr_data (link_wr_data),
    .wr_mask (link_wr_mask)
  );

  // Free list
  assign free_cell[0] = ft0_cell;
  assign free_cell[1] = ft1_cell;
  assign free_cell[2] = fq0_cell;
  assign free_cell[3] = fq1_cell;

  bank_free_list u_free_list (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .free_valid  ({fq1_valid, fq0_valid, ft1_valid, ft0_valid}),
    .free_cell   (free_cell),
    .pop_a       (pop_a),
    .pop_b       (pop_b),
    .pop_index_a (pop_index_a),
    .pop_index_b (pop_index_b),
    .prefer_b    (prefer_b),
    .free_a      (free_a),
    .free_b      (free_b),
    .init_done   (init_done),
    .ram_rd_en   (list_rd_en),
    .ram_rd_addr (list_rd_addr),
    .ram_rd_data (list_rd_data),
    .ram_wr_en   (list_wr_en),
    .ram_wr_addr (list_wr_addr),
    .ram_wr_data (list_wr_data),
    .ram_wr_mask (list_wr_mask)
  );

  mmu_regfile_128x64 u_free_ram (
    .clk     (clk),
    .rd_en   (list_rd_en),
    .rd_addr (list_rd_addr),
    .rd_data (list_rd_data),
    .wr_en   (list_wr_en),
    .wr_addr (list_wr_addr),
    .wr_data (list_wr_data),
    .wr_mask (list_wr_mask)
  );

endmodule
