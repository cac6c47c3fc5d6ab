module rpc_ecc128_fix
  import rpc_ecc_pkg::*;
(
  // check bits only enter through the syndrome, since the data is re-encoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] code,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   syndrome,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [127:0] flip;

  // one decoder per codeword bit
  for (genvar i = 0; i < RECORD_BITS; i++) begin : g_data
    localparam logic [7:0] COLUMN = data_column(i);
    assign flip[i] = syndrome == COLUMN;
  end

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [7:0] COLUMN = check_column(j);
    assign flip[RECORD_BITS+j] = syndrome == COLUMN;
  end

  assign data = code[RECORD_BITS-1:0] ^ flip[RECORD_BITS-1:0];
  assign corrected = |flip;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
