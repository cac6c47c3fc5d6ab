module rpc_lookup (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                gclk,

  input  logic                init_done,
  input  logic                pause,
  input  logic                record_wake,
  input  logic [15:0]         way_retained,

  input  logic                lk_valid,
  output logic                lk_ready,
  input  logic [9:0]          lk_set,
  input  logic [3:0]          lk_way,
  output logic                lk_rsp_valid,
  output logic [3:0]          lk_rsp_way,
  output logic                lk_rsp_hit,
  output logic                lk_rsp_dirty,
  output logic                lk_rsp_busy,
  output logic                lk_rsp_retained,
  output logic                lk_rsp_error,

  output logic [7:0]          bank_lookup,
  output logic [6:0]          bank_row,
  input  logic [7:0][127:0]   bank_data,

  output logic [9:0]          lock_set,
  output logic [3:0]          lock_way,
  input  logic                lock_match,

  output logic                evt_corrected,
  output logic                evt_uncorrectable
);

  logic         ready_q;
  logic         input_valid;
  logic [9:0]   input_set;
  logic [3:0]   input_way;

  logic         access_valid;
  logic [9:0]   access_set;
  logic [3:0]   access_way;

  logic         read_valid;
  logic [3:0]   read_way;
  logic         read_busy;

  logic         check_valid;
  logic [3:0]   check_way;
  logic         check_busy;
  logic [127:0] check_record;
  logic [127:0] bank_or;
  logic [7:0]   check_syndrome;

  logic         fix_valid;
  logic [3:0]   fix_way;
  logic         fix_busy;
  logic [95:0]  fix_data;
  logic [7:0]   fix_syndrome;
  // the reserved bits are not needed after correction
  /* verilator lint_off UNUSEDSIGNAL */
  logic [119:0] fix_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0][3:0] fix_remap;
  logic [15:0]  fix_valid_ways;
  logic [15:0]  fix_dirty_ways;
  logic         fix_single;
  logic         fix_double;
  logic [3:0]   fix_physical;
  logic         fix_hit;
  logic         fix_dirty;

  logic         response_valid;
  logic         gate_enable;

  // west input registers, free clock
  // A record access that has lost its bank to lookups for 16 cycles drops
  // ready for one cycle, which leaves every bank free one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= init_done & ~pause;
  end

  assign lk_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= lk_valid & lk_ready;
  end

  always_ff @(posedge clk) begin
    if (lk_valid & lk_ready) begin
      input_set <= lk_set;
      input_way <= lk_way;
    end
  end

  // gated clock for the pipeline and the record banks
  assign gate_enable = ~rst_n | input_valid | access_valid | read_valid | check_valid | fix_valid | response_valid
                     | record_wake;

  rpc_icg u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // bank select
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_lookup[b] = input_valid & (input_set[2:0] == 3'(b));
  end

  assign bank_row = input_set[9:3];

  always_ff @(posedge gclk) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= input_valid;
  end

  always_ff @(posedge gclk) begin
    access_set <= input_set;
    access_way <= input_way;
  end

  // lock compare while the macro reads
  assign lock_set = access_set;
  assign lock_way = access_way;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= access_valid;
  end

  always_ff @(posedge gclk) begin
    read_way <= access_way;
    read_busy <= lock_match;
  end

  // bank read mux
  always_comb begin
    bank_or = '0;
    for (int b = 0; b < 8; b++)
      bank_or = bank_or | bank_data[b];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= read_valid;
  end

  always_ff @(posedge gclk) begin
    check_way <= read_way;
    check_busy <= read_busy;
    check_record <= bank_or;
  end

  // syndrome
  rpc_ecc128_syn u_syndrome (
    .code     (check_record),
    .syndrome (check_syndrome)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n)
      fix_valid <= 1'b0;
    else
      fix_valid <= check_valid;
  end

  always_ff @(posedge gclk) begin
    fix_way <= check_way;
    fix_busy <= check_busy;
    fix_data <= check_record[95:0];
    fix_syndrome <= check_syndrome;
  end

  // correction and way select
  rpc_ecc128_fix u_fix (
    .code          ({32'b0, fix_data}),
    .syndrome      (fix_syndrome),
    .data          (fix_corrected),
    .corrected     (fix_single),
    .uncorrectable (fix_double)
  );

  assign fix_remap = fix_corrected[63:0];
  assign fix_valid_ways = fix_corrected[79:64];
  assign fix_dirty_ways = fix_corrected[95:80];
  assign fix_physical = fix_remap[fix_way];
  assign fix_hit = fix_valid_ways[fix_way];
  assign fix_dirty = fix_dirty_ways[fix_way];

  // west output registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      evt_corrected <= 1'b0;
      evt_uncorrectable <= 1'b0;
    end else begin
      response_valid <= fix_valid;
      evt_corrected <= fix_valid & fix_single;
      evt_uncorrectable <= fix_valid & fix_double;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lk_rsp_way <= '0;
      lk_rsp_hit <= 1'b0;
      lk_rsp_dirty <= 1'b0;
      lk_rsp_busy <= 1'b0;
      lk_rsp_retained <= 1'b0;
      lk_rsp_error <= 1'b0;
    end else if (fix_valid) begin
      lk_rsp_way <= fix_double ? 4'd0 : fix_physical;
      lk_rsp_hit <= fix_hit & ~fix_double;
      lk_rsp_dirty <= fix_dirty & ~fix_double;
      lk_rsp_busy <= fix_busy;
      lk_rsp_retained <= way_retained[fix_physical] & ~fix_double;
      lk_rsp_error <= fix_double;
    end
  end

  assign lk_rsp_valid = response_valid & rst_n;

endmodule
