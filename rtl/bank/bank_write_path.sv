// Bank write path

module bank_write_path
  import mmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Write buses
  input  logic                   wr_valid,
  input  logic                   wr_port,
  input  logic [1:0]             wr_inject,
  input  logic [DATA_W-1:0]      wr_data0,
  input  logic [DATA_W-1:0]      wr_data1,

  // Data reads in the same macro cycle
  input  logic                   read_a,
  input  logic                   read_b,
  input  logic [INDEX_W-1:0]     read_index,

  // Free list
  input  logic                   prefer_b,
  input  logic [INDEX_W-1:0]     pop_index_a,
  input  logic [INDEX_W-1:0]     pop_index_b,
  output logic                   pop_a,
  output logic                   pop_b,

  // Macro controls, shared write data
  output logic                   ram_en_a,
  output logic                   ram_we_a,
  output logic [INDEX_W-1:0]     ram_addr_a,
  output logic                   ram_en_b,
  output logic                   ram_we_b,
  output logic [INDEX_W-1:0]     ram_addr_b,
  output logic [DATA_W-1:0]      ram_wdata,
  output logic [CHECK_W-1:0]     ram_wcheck,

  // Allocation report
  output logic                   alloc_valid,
  output logic [BANK_CELL_W-1:0] alloc_cell
);

  localparam int WRITE_GATES = 8;
  localparam int SLICE_W = DATA_W / WRITE_GATES;

  logic [WRITE_GATES-1:0] write_clk;
  logic [DATA_W-1:0] write_data;
  logic              write_valid;
  logic [1:0]        write_inject;
  logic              write_half;

  // Register the selected bus
  // The enable comes straight from a pin, so each gate clocks one slice. A
  // single gate over the whole bus sits high in the clock tree, and its
  // enable would miss the gate's setup by the depth of the subtree below it.
  for (genvar slice = 0; slice < WRITE_GATES; slice++) begin : g_write_slice
    mmu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (wr_valid),
      .test_enable (scan_en),
      .gclk        (write_clk[slice])
    );

    logic [SLICE_W-1:0] slice_data;

    always_ff @(posedge write_clk[slice]) begin
      slice_data <= wr_port ? wr_data1[slice*SLICE_W +: SLICE_W] : wr_data0[slice*SLICE_W +: SLICE_W];
    end

    assign write_data[slice*SLICE_W +: SLICE_W] = slice_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_inject <= wr_inject;
  end

  // Encode, then apply the injected errors
  bank_ecc_encode u_encode (
    .data  (write_data),
    .check (ram_wcheck)
  );

  always_comb begin
    ram_wdata = write_data;
    ram_wdata[0] = write_data[0] ^ (|write_inject);
    ram_wdata[1] = write_data[1] ^ write_inject[1];
  end

  // Choose the half that is not being read
  always_comb begin
    if (read_a) begin
      write_half = 1'b1;
    end else if (read_b) begin
      write_half = 1'b0;
    end else begin
      write_half = prefer_b;
    end
  end

  assign pop_a = write_valid && !write_half;
  assign pop_b = write_valid && write_half;

  // Drive the macros of both halves
  assign ram_en_a = read_a || pop_a;
  assign ram_we_a = pop_a;
  assign ram_addr_a = read_a ? read_index : pop_index_a;
  assign ram_en_b = read_b || pop_b;
  assign ram_we_b = pop_b;
  assign ram_addr_b = read_b ? read_index : pop_index_b;

  // Report the allocated cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      alloc_cell <= {write_half, write_half ? pop_index_b : pop_index_a};
    end
  end

endmodule
