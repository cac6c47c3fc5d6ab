module rpc_ecc72_enc
  import rpc_ecc_pkg::*;
(
  input  logic [63:0] data,
  output logic [71:0] code
);

  logic [7:0] check;

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [RECORD_BITS-1:0] MASK = check_mask(3'(j));
    assign check[j] = ^(data & MASK[WORD_BITS-1:0]);
  end

  assign code = {check, data};

endmodule
