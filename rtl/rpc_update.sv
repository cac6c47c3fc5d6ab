module rpc_update #(
  parameter int N_MOVES = 48,
  localparam int TAG_W = $clog2(N_MOVES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  output logic                init_active,
  output logic [6:0]          init_row,
  output logic                init_done,
  input  logic [15:0]         way_retained,

  input  logic [7:0]          bank_lookup,
  input  logic [7:0]          bank_read_ready,
  input  logic [7:0]          bank_buffer_valid,
  output logic [7:0]          bank_read,
  output logic [7:0][6:0]     bank_read_row,
  input  logic [7:0][127:0]   bank_data,
  output logic [7:0]          bank_write,
  output logic [6:0]          bank_write_row,
  output logic [127:0]        bank_write_code,
  output logic                lookup_pause,
  output logic                record_wake,

  input  logic                sn_issue_valid,
  input  logic [9:0]          sn_issue_set,
  input  logic [3:0]          sn_issue_way,
  input  logic [1:0]          sn_issue_op,
  output logic                sn_issue_take,
  output logic                sn_result_valid,
  output logic [3:0]          sn_result_way,
  output logic                sn_result_hit,
  output logic                sn_result_dirty,
  output logic                sn_result_error,

  input  logic                fl_issue_valid,
  input  logic [9:0]          fl_issue_set,
  input  logic [3:0]          fl_issue_way,
  input  logic [1:0]          fl_issue_op,
  output logic                fl_issue_take,
  output logic                fl_result_valid,
  output logic [3:0]          fl_result_way,
  output logic                fl_result_retry,
  output logic                fl_result_error,

  input  logic                mv_commit_valid,
  input  logic [TAG_W-1:0]    mv_commit_tag,
  output logic                mv_commit_ready,
  output logic [TAG_W-1:0]    lock_read_tag,
  input  logic [9:0]          lock_read_set,
  input  logic [3:0]          lock_read_source,
  input  logic [3:0]          lock_read_target,
  input  logic                lock_read_fabric,
  output logic                lock_release,
  output logic [TAG_W-1:0]    lock_release_tag,
  output logic                evt_move_way,
  output logic                evt_move_fabric,

  input  logic [3:0]          scan_read,
  input  logic [3:0][9:0]     scan_read_set,
  output logic [3:0]          scan_read_grant,
  output logic                scan_result_valid,
  output logic [1:0]          scan_result_slot,
  output logic                scan_result_error,
  output logic [15:0][3:0]    scan_result_remap,
  output logic [15:0]         scan_result_moves,
  output logic [15:0]         scan_result_targets,

  input  logic                inj_req,
  input  logic [9:0]          inj_set,
  input  logic                inj_double,
  input  logic [6:0]          inj_bit,

  input  logic                lock_busy,
  output logic                moves_idle,
  output logic                rec_skip,
  output logic                evt_rec_corr,
  output logic                evt_rec_uncorr
);

  localparam int SOURCES = 10;
  localparam int COMMITS = 4;
  localparam logic [1:0] KIND_SNOOP = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] KIND_SCAN = 2'd3;
  localparam logic [63:0] IDENTITY_MAP = 64'hfedc_ba98_7654_3210;

  typedef struct packed {
    logic [1:0]       kind;
    logic [9:0]       set;
    logic [3:0]       way;
    logic [3:0]       target;
    logic [1:0]       op;
    logic [TAG_W-1:0] tag;
  } access_t;

  logic gclk;
  logic gate_enable;

  // commit queue
  logic [COMMITS-1:0]            commit_valid;
  logic [COMMITS-1:0][9:0]       commit_set;
  logic [COMMITS-1:0][3:0]       commit_source;
  logic [COMMITS-1:0][3:0]       commit_target;
  logic [COMMITS-1:0]            commit_fabric;
  logic [COMMITS-1:0][TAG_W-1:0] commit_tag;
  logic [COMMITS-1:0]            commit_free;
  logic [COMMITS-1:0]            commit_slot;
  logic                          commit_take;

  // issue
  logic [SOURCES-1:0]      source_valid;
  logic [SOURCES-1:0][9:0] source_set;
  logic [SOURCES-1:0][2:0] source_bank;
  logic [SOURCES-1:0]      source_ready;
  logic [SOURCES-1:0]      grant;
  logic [SOURCES-1:0]      grant_mask;
  logic [SOURCES-1:0]      grant_last;
  logic [SOURCES-1:0]      masked_ready;
  logic [SOURCES-1:0]      masked_first;
  logic [SOURCES-1:0]      plain_first;
  logic [7:0]              lookup_last;
  logic [7:0]              inflight;
  logic                    choose;
  access_t                 next_access;
  logic [1:0]              held_valid;
  access_t [1:0]           held_access;
  logic [1:0][7:0]         held_bank;
  logic                    held_snoop;
  logic                    held_fill;
  logic                    first_blocked;
  logic                    second_blocked;
  logic                    take_second;
  logic [1:0]              held_issue;
  logic                    issue;

  // lookup pause
  logic [3:0]      scan_waiting;
  logic [SOURCES-1:0] source_waiting;
  logic [7:0]      bank_wanted;
  logic [7:0]      bank_lost;
  logic [7:0][3:0] lost_count;
  logic            pause_request;

  // pipeline
  logic         macro_valid;
  access_t      macro_access;
  logic [15:0]  macro_retained;
  logic         return_valid;
  access_t      return_access;
  logic [15:0]  return_retained;
  logic         correct_valid;
  access_t      correct_access;
  logic [127:0] correct_code;
  logic [127:0] bank_or;
  logic [7:0]   correct_syndrome;
  // the reserved bits are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [119:0] correct_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         correct_single;
  logic         correct_double;
  logic         modify_valid;
  // the way and target reach the modify stage as decoded selects
  /* verilator lint_off UNUSEDSIGNAL */
  access_t      modify_access;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         modify_single;
  logic         modify_double;

  // relocation in flight
  logic [1:0]   held_relocation;
  logic         macro_relocation;
  logic         return_relocation;
  logic         correct_relocation;
  logic         modify_relocation;
  logic [7:0]   buffer_relocation;

  // modify stage
  logic [15:0][3:0] old_remap;
  logic [15:0]      old_valid;
  logic [15:0]      old_dirty;
  logic [15:0][3:0] correct_remap;
  logic [15:0]      correct_retained;
  logic [15:0]      correct_kept;
  logic [15:0]      way_kept;
  logic [15:0][3:0] new_remap;
  logic [15:0]      new_valid;
  logic [15:0]      new_dirty;
  logic [15:0]      way_select;
  logic [15:0]      target_select;
  logic [15:0]      stale;
  logic [3:0]       line_physical;
  logic [3:0]       target_physical;
  logic             line_valid;
  logic             line_dirty;
  logic             line_kept;
  logic             fill_retry;
  logic             modify_write;
  logic [119:0]     write_data;
  logic [127:0]     write_code;
  logic [127:0]     inject_flip;

  // error injection
  logic       inj_req_q;
  logic       inj_pending;
  logic [9:0] inj_set_q;
  logic       inj_double_q;
  logic [6:0] inj_bit_q;
  logic [6:0] inj_next_bit;
  logic [127:0] inject_single;
  logic [127:0] inject_second;
  logic       inj_hit;

  assign gate_enable = ~rst_n | init_active | (|held_valid) | macro_valid | return_valid | correct_valid
                     | modify_valid | (|source_valid) | (|commit_valid) | mv_commit_valid | (|bank_buffer_valid);

  rpc_icg u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // initialization, one row of every bank per cycle
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // commit queue, filled from the lock entry of the tag
  always_comb begin
    commit_slot = '0;
    for (int i = COMMITS - 1; i >= 0; i--) begin
      if (!commit_valid[i])
        commit_slot = COMMITS'(1) << i;
    end
  end

  assign mv_commit_ready = ~(&commit_valid);
  assign commit_take = mv_commit_valid & mv_commit_ready;
  assign lock_read_tag = mv_commit_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      commit_valid <= '0;
    end else begin
      commit_valid <= (commit_valid & ~commit_free) | ({COMMITS{commit_take}} & commit_slot);
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < COMMITS; i++) begin
      if (commit_take && commit_slot[i]) begin
        commit_set[i] <= lock_read_set;
        commit_source[i] <= lock_read_source;
        commit_target[i] <= lock_read_target;
        commit_fabric[i] <= lock_read_fabric;
        commit_tag[i] <= mv_commit_tag;
      end
    end
  end

  // issue sources: snoop, fill, commits, scan slots
  assign source_valid = {scan_read & ~scan_read_grant, commit_valid, fl_issue_valid, sn_issue_valid};
  assign source_set = {scan_read_set, commit_set, fl_issue_set, sn_issue_set};

  // Two accesses on different banks are chosen a cycle ahead and held until
  // a bank takes one. A lookup takes one bank per cycle, so one of the two
  // can always go. Scan reads skip a bank that had a lookup last cycle, so
  // that a slot on a busy bank passes its set over.
  always_ff @(posedge gclk) begin
    lookup_last <= bank_lookup;
  end

  // a channel keeps its order, so it holds at most one of the two
  assign held_snoop = (held_valid[0] & (held_access[0].kind == KIND_SNOOP))
                    | (held_valid[1] & (held_access[1].kind == KIND_SNOOP));
  assign held_fill = (held_valid[0] & (held_access[0].kind == KIND_FILL))
                   | (held_valid[1] & (held_access[1].kind == KIND_FILL));

  for (genvar i = 0; i < SOURCES; i++) begin : g_source
    assign source_bank[i] = source_set[i][2:0];
    if (i == 0) begin : g_snoop
      assign source_ready[i] = source_valid[i] & ~inflight[source_bank[i]] & ~held_snoop;
    end else if (i == 1) begin : g_fill
      assign source_ready[i] = source_valid[i] & ~inflight[source_bank[i]] & ~held_fill;
    end else if (i >= SOURCES - 4) begin : g_scan
      assign source_ready[i] = source_valid[i] & ~inflight[source_bank[i]] & ~lookup_last[source_bank[i]];
    end else begin : g_commit
      assign source_ready[i] = source_valid[i] & ~inflight[source_bank[i]];
    end
  end

  // round robin from the source after the last one chosen
  assign masked_ready = source_ready & grant_mask;
  assign masked_first = masked_ready & ~(masked_ready - SOURCES'(1));
  assign plain_first = source_ready & ~(source_ready - SOURCES'(1));
  assign grant = (|masked_ready) ? masked_first : plain_first;
  assign choose = (|source_ready) & ~(&held_valid);

  always_ff @(posedge gclk) begin
    if (!rst_n)
      grant_last <= SOURCES'(1);
    else if (choose)
      grant_last <= grant;
  end

  assign grant_mask = ~((grant_last << 1) - SOURCES'(1));

  // the claim queues step a cycle later, while the taken access is still held
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sn_issue_take <= 1'b0;
      fl_issue_take <= 1'b0;
    end else begin
      sn_issue_take <= choose & grant[0];
      fl_issue_take <= choose & grant[1];
    end
  end

  assign commit_free = {COMMITS{choose}} & grant[SOURCES-5 -: COMMITS];

  // the scan sees its grant a cycle later, and the slot is masked until then
  always_ff @(posedge gclk) begin
    if (!rst_n)
      scan_read_grant <= '0;
    else
      scan_read_grant <= {4{choose}} & grant[SOURCES-1 -: 4];
  end

  always_comb begin
    next_access = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i])
        next_access.set = next_access.set | source_set[i];
    end
    if (grant[0]) begin
      next_access.kind = KIND_SNOOP;
      next_access.way = sn_issue_way;
      next_access.op = sn_issue_op;
    end
    if (grant[1]) begin
      next_access.kind = KIND_FILL;
      next_access.way = fl_issue_way;
      next_access.op = fl_issue_op;
    end
    for (int i = 0; i < COMMITS; i++) begin
      if (grant[2+i]) begin
        next_access.kind = KIND_COMMIT;
        next_access.way = commit_source[i];
        next_access.target = commit_target[i];
        next_access.op = {1'b0, commit_fabric[i]};
        next_access.tag = commit_tag[i];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (grant[2+COMMITS+k]) begin
        next_access.kind = KIND_SCAN;
        next_access.tag = TAG_W'(k);
      end
    end
  end

  // the first held access goes unless a lookup or buffered write holds its bank
  assign first_blocked = ~held_valid[0] | (|(held_bank[0] & (bank_lookup | ~bank_read_ready)));
  assign take_second = first_blocked & held_valid[1];

  for (genvar b = 0; b < 8; b++) begin : g_read
    assign bank_read[b] = (held_bank[0][b] & ~first_blocked) | (held_bank[1][b] & take_second);
    assign bank_read_row[b] = held_bank[0][b] ? held_access[0].set[9:3] : held_access[1].set[9:3];
  end

  assign second_blocked = |(held_bank[1] & (bank_lookup | ~bank_read_ready));
  assign held_issue = {take_second & ~second_blocked, ~first_blocked};
  assign issue = |held_issue;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= held_valid & ~held_issue;
      if (choose && !held_valid[0])
        held_valid[0] <= 1'b1;
      else if (choose)
        held_valid[1] <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (choose && !held_valid[0]) begin
      held_access[0] <= next_access;
      held_bank[0] <= 8'(1) << next_access.set[2:0];
    end else if (choose) begin
      held_access[1] <= next_access;
      held_bank[1] <= 8'(1) << next_access.set[2:0];
    end
  end

  // One update per bank, from its choice until the cycle its write enters
  // the buffer. The next one may be chosen in that cycle, since it can only
  // read after the write has left the buffer for the port.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (choose && next_access.set[2:0] == 3'(b))
          inflight[b] <= 1'b1;
        else if (correct_valid && correct_access.set[2:0] == 3'(b))
          inflight[b] <= 1'b0;
      end
    end
  end

  // lookup pause after 16 cycles of a waiting access losing its bank to lookups
  always_ff @(posedge gclk) begin
    if (!rst_n)
      scan_waiting <= '0;
    else
      scan_waiting <= scan_read;
  end

  assign source_waiting = {scan_waiting, source_valid[SOURCES-5:0]};

  for (genvar b = 0; b < 8; b++) begin : g_wanted
    logic [SOURCES-1:0] source_here;

    for (genvar i = 0; i < SOURCES; i++) begin : g_source
      assign source_here[i] = source_waiting[i] & (source_bank[i] == 3'(b));
    end

    assign bank_wanted[b] = (~bank_read_ready[b] & bank_buffer_valid[b]) | (held_valid[0] & held_bank[0][b])
                          | (held_valid[1] & held_bank[1][b]) | ((|source_here) & ~inflight[b]);
  end

  assign bank_lost = bank_wanted & bank_lookup;

  always_comb begin
    pause_request = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (bank_lost[b] && lost_count[b] == 4'd15)
        pause_request = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || pause_request) begin
      lost_count <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bank_lost[b])
          lost_count[b] <= lost_count[b] + 4'd1;
        else
          lost_count[b] <= '0;
      end
    end
  end

  assign lookup_pause = pause_request;
  assign record_wake = init_active | (|held_valid) | macro_valid | return_valid | modify_valid | (|source_valid)
                     | (|bank_buffer_valid);

  // macro read and return
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      return_valid <= 1'b0;
      correct_valid <= 1'b0;
      modify_valid <= 1'b0;
    end else begin
      macro_valid <= issue;
      return_valid <= macro_valid;
      correct_valid <= return_valid;
      modify_valid <= correct_valid;
    end
  end

  // fills and the scan use way_retained of the cycle the read is issued
  always_ff @(posedge gclk) begin
    macro_access <= held_issue[0] ? held_access[0] : held_access[1];
    macro_retained <= way_retained;
    return_access <= macro_access;
    return_retained <= macro_retained;
    correct_access <= return_access;
    correct_retained <= return_retained;
    modify_access <= correct_access;
  end

  always_comb begin
    bank_or = '0;
    for (int b = 0; b < 8; b++)
      bank_or = bank_or | bank_data[b];
  end

  always_ff @(posedge gclk) begin
    correct_code <= bank_or;
  end

  // correction
  rpc_ecc128_syn u_syndrome (
    .code     (correct_code),
    .syndrome (correct_syndrome)
  );

  rpc_ecc128_fix u_fix (
    .code          (correct_code),
    .syndrome      (correct_syndrome),
    .data          (correct_data),
    .corrected     (correct_single),
    .uncorrectable (correct_double)
  );

  // which logical ways sit in retained physical ways
  assign correct_remap = correct_data[63:0];

  for (genvar l = 0; l < 16; l++) begin : g_kept
    assign correct_kept[l] = correct_retained[correct_remap[l]];
  end

  // the way selects are decoded a stage early, off the modify and encode path
  always_ff @(posedge gclk) begin
    way_select <= 16'(1) << correct_access.way;
    target_select <= 16'(1) << correct_access.target;
  end

  always_ff @(posedge gclk) begin
    old_remap <= correct_data[63:0];
    old_valid <= correct_data[79:64];
    old_dirty <= correct_data[95:80];
    way_kept <= correct_kept;
    modify_single <= correct_single;
    modify_double <= correct_double;
  end

  // modify
  always_comb begin
    line_physical = '0;
    target_physical = '0;
    for (int l = 0; l < 16; l++) begin
      if (way_select[l])
        line_physical = line_physical | old_remap[l];
      if (target_select[l])
        target_physical = target_physical | old_remap[l];
    end
  end

  assign line_valid = |(old_valid & way_select);
  assign line_dirty = |(old_dirty & way_select);
  assign line_kept = |(way_kept & way_select);
  assign fill_retry = ~line_kept | (modify_access.op[1] & ~line_valid);
  assign stale = old_valid & ~old_dirty & ~way_kept;

  always_comb begin
    new_remap = old_remap;
    new_valid = old_valid;
    new_dirty = old_dirty;
    modify_write = 1'b0;
    case (modify_access.kind)
      KIND_SNOOP: begin
        modify_write = (modify_access.op == 2'd1 && line_dirty)
                    || (modify_access.op == 2'd2 && (line_valid || line_dirty));
        new_dirty = old_dirty & ~way_select;
        if (modify_access.op == 2'd2)
          new_valid = old_valid & ~way_select;
      end
      KIND_FILL: begin
        modify_write = ~fill_retry;
        new_dirty = old_dirty | way_select;
        if (modify_access.op == 2'd0)
          new_dirty = old_dirty & ~way_select;
        if (!modify_access.op[1])
          new_valid = old_valid | way_select;
      end
      KIND_COMMIT: begin
        modify_write = 1'b1;
        if (modify_access.op[0]) begin
          new_valid = old_valid & ~way_select;
          new_dirty = old_dirty & ~way_select;
        end else begin
          for (int l = 0; l < 16; l++) begin
            if (way_select[l])
              new_remap[l] = target_physical;
            if (target_select[l])
              new_remap[l] = line_physical;
          end
        end
      end
      KIND_SCAN: begin
        modify_write = |stale;
        new_valid = old_valid & ~stale;
      end
    endcase
  end

  // encode, with the injected flip applied after the check bits
  assign write_data = init_active ? {56'd0, IDENTITY_MAP} : {24'd0, new_dirty, new_valid, new_remap};

  rpc_ecc128_enc u_encode (
    .data (write_data),
    .code (write_code)
  );

  assign inj_hit = inj_pending & (|bank_write) & (inj_set_q == modify_access.set);
  assign inj_next_bit = inj_bit_q + 7'd1;
  assign inject_single = 128'd1 << inj_bit_q;
  assign inject_second = 128'd1 << inj_next_bit;
  assign inject_flip = {128{inj_hit}} & (inject_single | ({128{inj_double_q}} & inject_second));
  assign bank_write_code = write_code ^ inject_flip;
  assign bank_write_row = modify_access.set[9:3];

  for (genvar b = 0; b < 8; b++) begin : g_write
    assign bank_write[b] = modify_valid & modify_write & ~modify_double & (modify_access.set[2:0] == 3'(b));
  end

  // injection request is a clk_cfg pulse, taken on its rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_req_q <= 1'b0;
      inj_pending <= 1'b0;
    end else begin
      inj_req_q <= inj_req;
      if (inj_req && !inj_req_q)
        inj_pending <= 1'b1;
      else if (inj_hit)
        inj_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inj_req && !inj_req_q) begin
      inj_set_q <= inj_set;
      inj_double_q <= inj_double;
      inj_bit_q <= inj_bit;
    end
  end

  // results
  assign sn_result_valid = modify_valid & (modify_access.kind == KIND_SNOOP);
  assign sn_result_way = modify_double ? 4'd0 : line_physical;
  assign sn_result_hit = line_valid & ~modify_double;
  assign sn_result_dirty = line_dirty & ~modify_double;
  assign sn_result_error = modify_double;

  assign fl_result_valid = modify_valid & (modify_access.kind == KIND_FILL);
  assign fl_result_way = modify_double ? 4'd0 : line_physical;
  assign fl_result_retry = fill_retry & ~modify_double;
  assign fl_result_error = modify_double;

  assign lock_release = modify_valid & (modify_access.kind == KIND_COMMIT);
  assign lock_release_tag = modify_access.tag;
  assign evt_move_way = lock_release & ~modify_double & ~modify_access.op[0];
  assign evt_move_fabric = lock_release & ~modify_double & modify_access.op[0];

  assign scan_result_valid = modify_valid & (modify_access.kind == KIND_SCAN);
  assign scan_result_slot = modify_access.tag[1:0];
  assign scan_result_error = modify_double;
  assign scan_result_remap = old_remap;
  assign scan_result_moves = old_valid & old_dirty & ~way_kept;
  assign scan_result_targets = ~old_valid & way_kept;

  assign rec_skip = modify_valid & modify_double
                  & ((modify_access.kind == KIND_COMMIT) | (modify_access.kind == KIND_SCAN));
  assign evt_rec_corr = modify_valid & modify_single;
  assign evt_rec_uncorr = modify_valid & modify_double;

  // relocation's own work: lock entries, commits and scan updates
  // Snoops and fills are left out, because they can be granted throughout
  // FLUSH and would hold it for as long as they come.
  for (genvar i = 0; i < 2; i++) begin : g_held_relocation
    assign held_relocation[i] = held_valid[i]
                              & ((held_access[i].kind == KIND_COMMIT) | (held_access[i].kind == KIND_SCAN));
  end

  assign macro_relocation = macro_valid & ((macro_access.kind == KIND_COMMIT) | (macro_access.kind == KIND_SCAN));
  assign return_relocation = return_valid & ((return_access.kind == KIND_COMMIT) | (return_access.kind == KIND_SCAN));
  assign correct_relocation = correct_valid
                            & ((correct_access.kind == KIND_COMMIT) | (correct_access.kind == KIND_SCAN));
  assign modify_relocation = modify_valid & ((modify_access.kind == KIND_COMMIT) | (modify_access.kind == KIND_SCAN));

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 8; b++) begin
      if (bank_write[b])
        buffer_relocation[b] <= modify_relocation;
    end
  end

  assign moves_idle = ~lock_busy & ~init_active & ~(|commit_valid) & ~(|held_relocation) & ~macro_relocation
                    & ~return_relocation & ~correct_relocation & ~modify_relocation
                    & ~(|(bank_buffer_valid & buffer_relocation));

endmodule
