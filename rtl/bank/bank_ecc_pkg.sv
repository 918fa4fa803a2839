// Hsiao (72,64) check matrix

package bank_ecc_pkg;

  // Data bits covered by each check bit
  // Columns 0 to 55 are the 56 weight-3 patterns in lexical order and columns 56 to 63 are
  // weight-5 patterns chosen so that every row covers exactly 26 data bits.
  localparam logic [63:0] HSIAO_ROW [8] = '{
    64'h5E000000001FFFFF,
    64'hBC00000FFFE0003F,
    64'h79003FF003E007C1,
    64'hF20FC0F03C207842,
    64'hE571C711C4438884,
    64'hCBB65926488C9108,
    64'h97DAAA4A91152210,
    64'h2FED348D221A4420
  };

endpackage
