module rpc_ecc128_enc
  import rpc_ecc_pkg::*;
(
  input  logic [119:0] data,
  output logic [127:0] code
);

  logic [7:0] check;

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [RECORD_BITS-1:0] MASK = check_mask(3'(j));
    assign check[j] = ^(data & MASK);
  end

  assign code = {check, data};

endmodule
