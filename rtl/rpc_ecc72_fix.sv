module rpc_ecc72_fix
  import rpc_ecc_pkg::*;
(
  // check bits only enter through the syndrome, since the data is re-encoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] code,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  syndrome,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [71:0] flip;

  // one decoder per codeword bit
  for (genvar i = 0; i < WORD_BITS; i++) begin : g_data
    localparam logic [7:0] COLUMN = data_column(i);
    assign flip[i] = syndrome == COLUMN;
  end

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [7:0] COLUMN = check_column(j);
    assign flip[WORD_BITS+j] = syndrome == COLUMN;
  end

  assign data = code[WORD_BITS-1:0] ^ flip[WORD_BITS-1:0];
  assign corrected = |flip;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
