// Bank write path

module bank_write_path
  import mmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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

  localparam int PORT_COPIES = 8;
  localparam int SLICE_W = DATA_W / PORT_COPIES;

  logic [DATA_W-1:0]      bus_data0;
  logic [DATA_W-1:0]      bus_data1;
  logic [PORT_COPIES-1:0] bus_port;
  logic [CHECK_W-1:0]     bus_check0;
  logic [CHECK_W-1:0]     bus_check1;
  logic [DATA_W-1:0]      write_data;
  logic                   write_valid;
  logic [1:0]             write_inject;
  logic                   write_half;

  // Register both buses
  // Both buses are registered as they arrive and the port is chosen behind
  // the registers. A select from the wr_port pin fans out to 512 muxes and
  // missed a pin's share of the cycle by 50 ps at SS, and a clock gate
  // enabled from wr_valid missed its setup by 70 to 90 ps, so the registers
  // load in every cycle. A cell is written only with write_valid. The port
  // bit is registered once for every 64 data bits.
  always_ff @(posedge clk) begin
    bus_data0 <= wr_data0;
    bus_data1 <= wr_data1;
    bus_port <= {PORT_COPIES{wr_port}};
  end

  // Encode both buses, then choose the port
  bank_ecc_encode u_encode0 (
    .data  (bus_data0),
    .check (bus_check0)
  );

  bank_ecc_encode u_encode1 (
    .data  (bus_data1),
    .check (bus_check1)
  );

  for (genvar slice = 0; slice < PORT_COPIES; slice++) begin : g_port_select
    assign write_data[slice*SLICE_W +: SLICE_W] = bus_port[slice] ? bus_data1[slice*SLICE_W +: SLICE_W]
                                                                  : bus_data0[slice*SLICE_W +: SLICE_W];
  end

  assign ram_wcheck = bus_port[0] ? bus_check1 : bus_check0;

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

  // Apply the injected errors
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
