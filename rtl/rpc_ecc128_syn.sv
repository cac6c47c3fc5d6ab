module rpc_ecc128_syn
  import rpc_ecc_pkg::*;
(
  input  logic [127:0] code,
  output logic [7:0]   syndrome
);

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [RECORD_BITS-1:0] MASK = check_mask(3'(j));
    assign syndrome[j] = ^{code[RECORD_BITS+j], code[RECORD_BITS-1:0] & MASK};
  end

endmodule
