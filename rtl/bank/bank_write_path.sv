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

  logic [DATA_W-1:0] write_data;
  logic              write_valid;
  logic [1:0]        write_inject;
  logic              write_half;

  // Register the selected bus
  // The register loads in every cycle and is not clock gated. Its enable
  // would come straight from the wr_valid pin, and the clock tree puts a
  // gate 150 to 180 ps ahead of its registers, so the gate's enable setup
  // missed by 70 to 90 ps at SS. A cell is written only with write_valid.
  always_ff @(posedge clk) begin
    write_data <= wr_port ? wr_data1 : wr_data0;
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
