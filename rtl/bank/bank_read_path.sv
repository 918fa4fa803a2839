// Bank read path

module bank_read_path
  import mmu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Data read issued this cycle
  input  logic               read_valid,
  input  logic               read_half,

  // Macro outputs
  input  logic [DATA_W-1:0]  ram_rdata_a,
  input  logic [CHECK_W-1:0] ram_rcheck_a,
  input  logic [DATA_W-1:0]  ram_rdata_b,
  input  logic [CHECK_W-1:0] ram_rcheck_b,

  // Decoded cell
  output logic               rd_valid,
  output logic [DATA_W-1:0]  rd_data,
  output logic               rd_error,
  output logic               rd_corrected
);

  logic               access_valid;
  logic               access_half;
  logic               select_clk;
  logic [DATA_W-1:0]  select_data;
  logic [CHECK_W-1:0] select_check;
  logic               select_valid;
  logic               output_clk;
  logic [DATA_W-1:0]  decoded_data;
  logic               decoded_corrected;
  logic               decoded_uncorrectable;

  // Track the macro access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_half <= read_half;
  end

  // Select the half into the read register
  mmu_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data <= access_half ? ram_rdata_b : ram_rdata_a;
    select_check <= access_half ? ram_rcheck_b : ram_rcheck_a;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= access_valid;
    end
  end

  // Decode into the output register
  bank_ecc_decode u_decode (
    .data           (select_data),
    .check          (select_check),
    .corrected_data (decoded_data),
    .corrected      (decoded_corrected),
    .uncorrectable  (decoded_uncorrectable)
  );

  mmu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= decoded_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_error <= 1'b0;
      rd_corrected <= 1'b0;
    end else begin
      rd_valid <= select_valid;
      rd_error <= select_valid && decoded_uncorrectable;
      rd_corrected <= select_valid && decoded_corrected;
    end
  end

endmodule
