// Bank ECC decoder

module bank_ecc_decode
  import mmu_pkg::*;
  import bank_ecc_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [DATA_W-1:0]  corrected_data,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [7:0] syndrome [8];
  logic [7:0] single;
  logic [7:0] multiple;

  always_comb begin
    corrected_data = data;

    for (int code = 0; code < 8; code++) begin
      logic [7:0] column;
      logic       hit;

      // Form the syndrome
      for (int row = 0; row < 8; row++) begin
        syndrome[code][row] = check[8*code+row] ^ (^(data[64*code +: 64] & HSIAO_ROW[row]));
      end

      // Flip the data bit whose column matches
      hit = 1'b0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        for (int row = 0; row < 8; row++) begin
          column[row] = HSIAO_ROW[row][bit_index];
        end
        if (syndrome[code] == column) begin
          corrected_data[64*code+bit_index] = ~data[64*code+bit_index];
          hit = 1'b1;
        end
      end

      // Accept a check-bit column as corrected
      for (int row = 0; row < 8; row++) begin
        if (syndrome[code] == 8'(1 << row)) begin
          hit = 1'b1;
        end
      end

      single[code] = hit;
      multiple[code] = (syndrome[code] != 8'd0) && !hit;
    end

    corrected = |single;
    uncorrectable = |multiple;
  end

endmodule
