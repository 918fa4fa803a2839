// Bank ECC encoder

module bank_ecc_encode
  import mmu_pkg::*;
  import bank_ecc_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  // Compute eight check bits per 64-bit word
  always_comb begin
    for (int code = 0; code < 8; code++) begin
      for (int row = 0; row < 8; row++) begin
        check[8*code+row] = ^(data[64*code +: 64] & HSIAO_ROW[row]);
      end
    end
  end

endmodule
