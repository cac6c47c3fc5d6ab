module rpc_ecc72_syn
  import rpc_ecc_pkg::*;
(
  input  logic [71:0] code,
  output logic [7:0]  syndrome
);

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [RECORD_BITS-1:0] MASK = check_mask(3'(j));
    assign syndrome[j] = ^{code[WORD_BITS+j], code[WORD_BITS-1:0] & MASK[WORD_BITS-1:0]};
  end

endmodule
