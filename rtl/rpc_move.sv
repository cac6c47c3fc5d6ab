module rpc_move #(
  parameter int N_MOVES = 48,
  parameter int WB_CREDITS = 8,
  localparam int TAG_W = $clog2(N_MOVES)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             alloc_valid,
  input  logic [TAG_W-1:0] alloc_tag,
  input  logic [9:0]       alloc_set,
  input  logic [3:0]       alloc_src_way,
  input  logic [3:0]       alloc_dst_way,
  input  logic [3:0]       alloc_log_way,
  input  logic             alloc_fabric,

  output logic             commit_valid,
  output logic [TAG_W-1:0] commit_tag,
  input  logic             commit_ready,

  output logic             dr_cmd_valid,
  input  logic             dr_cmd_ready,
  output logic [9:0]       dr_cmd_set,
  output logic [3:0]       dr_cmd_way,
  output logic [5:0]       dr_cmd_tag,

  input  logic             dr_rd_valid,
  input  logic [5:0]       dr_rd_tag,
  input  logic             dr_rd_beat,
  input  logic [287:0]     dr_rd_data,

  output logic             dw_valid,
  input  logic             dw_ready,
  output logic [9:0]       dw_set,
  output logic [3:0]       dw_way,
  output logic             dw_beat,
  output logic [287:0]     dw_data,

  output logic             wb_valid,
  output logic [9:0]       wb_set,
  output logic [3:0]       wb_way,
  output logic             wb_beat,
  output logic [287:0]     wb_data,
  input  logic             wb_credit,

  output logic             evt_beat_corr,
  output logic             evt_beat_uncorr,
  output logic             evt_drop
);

  // three beats cover the read, macro and encode stages while the write port stalls
  localparam int SPILL_DEPTH = 3;
  localparam int CREDIT_W = $clog2(WB_CREDITS + 1);

  // pointers with a lap bit
  typedef logic [TAG_W:0] pointer_t;

  function automatic pointer_t advance(pointer_t ptr);
    if (ptr[TAG_W-1:0] == TAG_W'(N_MOVES - 1))
      return {~ptr[TAG_W], {TAG_W{1'b0}}};
    return ptr + 1'b1;
  endfunction

  function automatic logic [1:0] spill_advance(logic [1:0] ptr);
    if (ptr == 2'(SPILL_DEPTH - 1))
      return 2'd0;
    return ptr + 2'd1;
  endfunction

  // unit clock gates
  logic gclk_in;
  logic gclk_out;
  logic gate_in_enable;
  logic gate_out_enable;

  rpc_icg u_gate_in (
    .clk     (clk),
    .enable  (gate_in_enable),
    .test_en (scan_en),
    .gclk    (gclk_in)
  );

  rpc_icg u_gate_out (
    .clk     (clk),
    .enable  (gate_out_enable),
    .test_en (scan_en),
    .gclk    (gclk_out)
  );

  // allocation input
  logic             alloc_valid_q;
  logic [TAG_W-1:0] alloc_tag_q;
  logic [9:0]       alloc_set_q;
  logic [3:0]       alloc_src_way_q;
  logic [3:0]       alloc_dst_way_q;
  logic [3:0]       alloc_log_way_q;
  logic             alloc_fabric_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_valid_q <= 1'b0;
    else
      alloc_valid_q <= alloc_valid;
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      alloc_tag_q <= alloc_tag;
      alloc_set_q <= alloc_set;
      alloc_src_way_q <= alloc_src_way;
      alloc_dst_way_q <= alloc_dst_way;
      alloc_log_way_q <= alloc_log_way;
      alloc_fabric_q <= alloc_fabric;
    end
  end

  // per-move fields
  logic [9:0] move_set [N_MOVES];
  logic [3:0] move_src_way [N_MOVES];
  logic [3:0] move_out_way [N_MOVES];
  logic       move_fabric [N_MOVES];

  always_ff @(posedge clk) begin
    if (alloc_valid_q) begin
      move_set[alloc_tag_q] <= alloc_set_q;
      move_src_way[alloc_tag_q] <= alloc_src_way_q;
      move_out_way[alloc_tag_q] <= alloc_fabric_q ? alloc_log_way_q : alloc_dst_way_q;
      move_fabric[alloc_tag_q] <= alloc_fabric_q;
    end
  end

  // read command queue, allocation order
  logic [TAG_W-1:0] command_queue [N_MOVES];
  pointer_t         command_tail;
  pointer_t         command_head;
  logic             command_load;
  logic             command_direct;
  logic [TAG_W-1:0] command_next;

  always_ff @(posedge clk) begin
    if (alloc_valid_q)
      command_queue[command_tail[TAG_W-1:0]] <= alloc_tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_tail <= '0;
      command_head <= '0;
    end else begin
      if (alloc_valid_q && !command_direct)
        command_tail <= advance(command_tail);
      if (command_load)
        command_head <= advance(command_head);
    end
  end

  assign command_next = command_queue[command_head[TAG_W-1:0]];

  // read command port
  logic             command_valid_q;
  logic [9:0]       command_set_q;
  logic [3:0]       command_way_q;
  logic [TAG_W-1:0] command_tag_q;
  logic             command_fire_q;

  // a command is loaded only while the port is empty, so accepted commands are at least two cycles apart
  assign command_load = (command_head != command_tail) && !command_valid_q;
  assign command_direct = alloc_valid_q && (command_head == command_tail) && !command_valid_q;

  // dr_cmd_ready clears valid directly, since a held valid would be taken as a second command
  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid_q <= 1'b0;
    else if (command_load || command_direct)
      command_valid_q <= 1'b1;
    else if (dr_cmd_ready)
      command_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (command_direct) begin
      command_tag_q <= alloc_tag_q;
      command_set_q <= alloc_set_q;
      command_way_q <= alloc_src_way_q;
    end else if (command_load) begin
      command_tag_q <= command_next;
      command_set_q <= move_set[command_next];
      command_way_q <= move_src_way[command_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_fire_q <= 1'b0;
    else
      command_fire_q <= dr_cmd_valid && dr_cmd_ready;
  end

  assign dr_cmd_valid = command_valid_q && rst_n;
  assign dr_cmd_set = command_set_q;
  assign dr_cmd_way = command_way_q;
  assign dr_cmd_tag = 6'(command_tag_q);

  // return pins
  logic         return_valid;
  logic [5:0]   return_tag;
  logic         return_beat;
  logic [287:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= dr_rd_valid;
  end

  always_ff @(posedge clk) begin
    return_tag <= dr_rd_tag;
  end

  always_ff @(posedge gclk_in) begin
    return_beat <= dr_rd_beat;
    return_data <= dr_rd_data;
  end

  // outstanding reads and received beats
  logic [N_MOVES-1:0] read_pending;
  logic [1:0]         beat_seen [N_MOVES];
  logic [1:0]         poison [N_MOVES];
  logic [TAG_W-1:0]   return_slot;
  logic               return_known;
  logic               return_accept;
  logic               return_last;
  logic               drop_q;

  assign return_slot = return_tag[TAG_W-1:0];
  assign return_known = (7'(return_tag) < 7'(N_MOVES)) && read_pending[return_slot];
  assign return_accept = return_valid && return_known && !beat_seen[return_slot][return_beat];
  assign return_last = beat_seen[return_slot][!return_beat];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      if (command_fire_q)
        read_pending[command_tag_q] <= 1'b1;
      if (return_accept && return_last)
        read_pending[return_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_fire_q)
      beat_seen[command_tag_q] <= 2'b00;
    if (return_accept)
      beat_seen[return_slot][return_beat] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_q <= 1'b0;
    else
      drop_q <= return_valid && !return_accept;
  end

  assign evt_drop = drop_q;

  // syndrome stage
  logic [3:0][7:0] return_syndrome;
  logic         check_valid;
  logic [TAG_W-1:0] check_tag;
  logic         check_beat;
  logic         check_last;
  logic [287:0] check_code;
  logic [3:0][7:0] check_syndrome;

  for (genvar w = 0; w < 4; w++) begin : g_syndrome
    rpc_ecc72_syn u_syn (
      .code     (return_data[72*w +: 72]),
      .syndrome (return_syndrome[w])
    );
  end

  always_ff @(posedge gclk_in) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= return_accept;
  end

  always_ff @(posedge gclk_in) begin
    if (return_accept) begin
      check_tag <= return_slot;
      check_beat <= return_beat;
      check_last <= return_last;
      check_code <= return_data;
      check_syndrome <= return_syndrome;
    end
  end

  // correction stage
  logic [255:0] fixed_data;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;
  logic         fix_valid;
  logic [TAG_W-1:0] fix_tag;
  logic         fix_beat;
  logic         fix_last;
  logic [255:0] fix_data;
  logic         fix_corrected;
  logic         fix_uncorrectable;

  for (genvar w = 0; w < 4; w++) begin : g_fix
    rpc_ecc72_fix u_fix (
      .code          (check_code[72*w +: 72]),
      .syndrome      (check_syndrome[w]),
      .data          (fixed_data[64*w +: 64]),
      .corrected     (word_corrected[w]),
      .uncorrectable (word_uncorrectable[w])
    );
  end

  always_ff @(posedge gclk_in) begin
    if (!rst_n) begin
      fix_valid <= 1'b0;
      fix_corrected <= 1'b0;
      fix_uncorrectable <= 1'b0;
    end else begin
      fix_valid <= check_valid;
      fix_corrected <= check_valid && (|word_corrected);
      fix_uncorrectable <= check_valid && (|word_uncorrectable);
    end
  end

  always_ff @(posedge gclk_in) begin
    if (check_valid) begin
      fix_tag <= check_tag;
      fix_beat <= check_beat;
      fix_last <= check_last;
      fix_data <= fixed_data;
    end
  end

  assign evt_beat_corr = fix_corrected;
  assign evt_beat_uncorr = fix_uncorrectable;

  // poison per beat
  always_ff @(posedge clk) begin
    if (command_fire_q)
      poison[command_tag_q] <= 2'b00;
    if (fix_uncorrectable)
      poison[fix_tag][fix_beat] <= 1'b1;
  end

  // plain stage in front of the staging macros
  logic [1:0]       write_enable;
  logic             write_done;
  logic [TAG_W-1:0] write_tag;
  logic [255:0]     write_data;

  always_ff @(posedge gclk_in) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      write_done <= 1'b0;
    end else begin
      write_enable <= {fix_valid && fix_beat, fix_valid && !fix_beat};
      write_done <= fix_valid && fix_last;
    end
  end

  always_ff @(posedge gclk_in) begin
    if (fix_valid) begin
      write_tag <= fix_tag;
      write_data <= fix_data;
    end
  end

  // staged order, also the commit order
  logic [TAG_W-1:0] order_queue [N_MOVES];
  pointer_t         staged_ptr;
  pointer_t         issue_ptr;
  pointer_t         done_ptr;
  pointer_t         commit_ptr;

  always_ff @(posedge gclk_in) begin
    if (write_done)
      order_queue[staged_ptr[TAG_W-1:0]] <= write_tag;
  end

  always_ff @(posedge gclk_in) begin
    if (!rst_n)
      staged_ptr <= '0;
    else if (write_done)
      staged_ptr <= advance(staged_ptr);
  end

  // staging read issue
  logic [1:0]       issued;
  logic [1:0]       macro_busy;
  logic [1:0]       beat_free;
  logic             head_ready;
  logic [TAG_W-1:0] head_tag;
  logic             pick;
  logic             issue;
  logic             issue_last;
  logic [1:0]       flight_count;
  logic             depart;

  // the beat now in the correction stage writes its macro two edges from now, when this read would sample
  assign macro_busy = {fix_valid && fix_beat, fix_valid && !fix_beat};
  assign beat_free = ~issued & ~macro_busy;
  // with nothing staged, the line whose last beat is in the plain stage can be read from the next edge on
  assign head_ready = (issue_ptr != staged_ptr) || write_done;
  assign head_tag = (issue_ptr != staged_ptr) ? order_queue[issue_ptr[TAG_W-1:0]] : write_tag;
  assign pick = !beat_free[0];
  assign issue_last = issued[!pick];
  assign issue = head_ready && (|beat_free) && ((flight_count < 2'(SPILL_DEPTH)) || depart);

  logic [1:0]       read_enable;
  logic [TAG_W-1:0] read_tag;
  logic             read_beat;
  logic             read_last;

  always_ff @(posedge gclk_out) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      issued <= 2'b00;
      issue_ptr <= '0;
    end else begin
      read_enable <= {issue && pick, issue && !pick};
      if (issue && issue_last) begin
        issued <= 2'b00;
        issue_ptr <= advance(issue_ptr);
      end else if (issue) begin
        issued[pick] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk_out) begin
    if (issue) begin
      read_tag <= head_tag;
      read_beat <= pick;
      read_last <= issue_last;
    end
  end

  // staging macros
  logic [255:0] stage_rdata [2];

  rpc_sram_64x256 u_stage0 (
    .clk   (clk),
    .ce    (write_enable[0] || read_enable[0]),
    .we    (write_enable[0]),
    .addr  (write_enable[0] ? 6'(write_tag) : 6'(read_tag)),
    .wdata (write_data),
    .rdata (stage_rdata[0])
  );

  rpc_sram_64x256 u_stage1 (
    .clk   (clk),
    .ce    (write_enable[1] || read_enable[1]),
    .we    (write_enable[1]),
    .addr  (write_enable[1] ? 6'(write_tag) : 6'(read_tag)),
    .wdata (write_data),
    .rdata (stage_rdata[1])
  );

  // move fields alongside the macro read
  logic       fetch_valid;
  logic       fetch_beat;
  logic       fetch_last;
  logic       fetch_poison;
  logic       fetch_fabric;
  logic [9:0] fetch_set;
  logic [3:0] fetch_way;

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= |read_enable;
  end

  always_ff @(posedge gclk_out) begin
    if (|read_enable) begin
      fetch_beat <= read_beat;
      fetch_last <= read_last;
      fetch_poison <= poison[read_tag][read_beat];
      fetch_fabric <= move_fabric[read_tag];
      fetch_set <= move_set[read_tag];
      fetch_way <= move_out_way[read_tag];
    end
  end

  // re-encode
  logic [255:0] fetch_data;
  logic [71:0]  fresh_code [4];
  logic [287:0] encoded;
  logic         encode_valid;
  logic         encode_beat;
  logic         encode_last;
  logic         encode_fabric;
  logic [9:0]   encode_set;
  logic [3:0]   encode_way;
  logic [287:0] encode_data;

  assign fetch_data = fetch_beat ? stage_rdata[1] : stage_rdata[0];

  for (genvar w = 0; w < 4; w++) begin : g_encode
    rpc_ecc72_enc u_enc (
      .data (fetch_data[64*w +: 64]),
      .code (fresh_code[w])
    );

    // poison inverts check bits 0 and 1
    assign encoded[72*w +: 72] = fresh_code[w] ^ {6'b0, {2{fetch_poison}}, 64'b0};
  end

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      encode_valid <= 1'b0;
    else
      encode_valid <= fetch_valid;
  end

  always_ff @(posedge gclk_out) begin
    if (fetch_valid) begin
      encode_beat <= fetch_beat;
      encode_last <= fetch_last;
      encode_fabric <= fetch_fabric;
      encode_set <= fetch_set;
      encode_way <= fetch_way;
      encode_data <= encoded;
    end
  end

  // spill queue behind the encoder
  logic         spill_beat [SPILL_DEPTH];
  logic         spill_last [SPILL_DEPTH];
  logic         spill_fabric [SPILL_DEPTH];
  logic [9:0]   spill_set [SPILL_DEPTH];
  logic [3:0]   spill_way [SPILL_DEPTH];
  logic [287:0] spill_data [SPILL_DEPTH];
  logic [1:0]   spill_head;
  logic [1:0]   spill_tail;
  logic [1:0]   spill_count;
  logic         spill_empty;
  logic         spill_push;
  logic         spill_pop;

  // the encode register is always copied to the tail slot, and the tail moves only when the beat did not go straight out
  always_ff @(posedge gclk_out) begin
    if (encode_valid) begin
      spill_beat[spill_tail] <= encode_beat;
      spill_last[spill_tail] <= encode_last;
      spill_fabric[spill_tail] <= encode_fabric;
      spill_set[spill_tail] <= encode_set;
      spill_way[spill_tail] <= encode_way;
      spill_data[spill_tail] <= encode_data;
    end
  end

  // next beat out
  logic         next_valid;
  logic         next_beat;
  logic         next_last;
  logic         next_fabric;
  logic [9:0]   next_set;
  logic [3:0]   next_way;
  logic [287:0] next_data;
  logic         credit_free;
  logic         dw_valid_q;
  logic         wb_valid_q;
  logic         load_dw;
  logic         load_wb;

  assign spill_empty = spill_count == 2'd0;
  assign next_valid = encode_valid || !spill_empty;
  assign next_beat = spill_empty ? encode_beat : spill_beat[spill_head];
  assign next_last = spill_empty ? encode_last : spill_last[spill_head];
  assign next_fabric = spill_empty ? encode_fabric : spill_fabric[spill_head];
  assign next_set = spill_empty ? encode_set : spill_set[spill_head];
  assign next_way = spill_empty ? encode_way : spill_way[spill_head];
  assign next_data = spill_empty ? encode_data : spill_data[spill_head];

  // dw_ready steers the write-port register directly, as valid/ready requires
  assign load_dw = next_valid && !next_fabric && (!dw_valid_q || dw_ready);
  assign load_wb = next_valid && next_fabric && !dw_valid_q && credit_free;
  assign depart = load_dw || load_wb;
  assign spill_pop = depart && !spill_empty;
  assign spill_push = encode_valid && !(depart && spill_empty);

  always_ff @(posedge gclk_out) begin
    if (!rst_n) begin
      spill_head <= 2'd0;
      spill_tail <= 2'd0;
      spill_count <= 2'd0;
      flight_count <= 2'd0;
    end else begin
      if (spill_pop)
        spill_head <= spill_advance(spill_head);
      if (spill_push)
        spill_tail <= spill_advance(spill_tail);
      spill_count <= spill_count + 2'(spill_push) - 2'(spill_pop);
      flight_count <= flight_count + 2'(issue) - 2'(depart);
    end
  end

  // data-array write port
  logic         dw_last_q;
  logic [9:0]   dw_set_q;
  logic [3:0]   dw_way_q;
  logic         dw_beat_q;
  logic [287:0] dw_data_q;

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      dw_valid_q <= 1'b0;
    else if (load_dw)
      dw_valid_q <= 1'b1;
    else if (dw_ready)
      dw_valid_q <= 1'b0;
  end

  always_ff @(posedge gclk_out) begin
    if (load_dw) begin
      dw_last_q <= next_last;
      dw_set_q <= next_set;
      dw_way_q <= next_way;
      dw_beat_q <= next_beat;
      dw_data_q <= next_data;
    end
  end

  assign dw_valid = dw_valid_q && rst_n;
  assign dw_set = dw_set_q;
  assign dw_way = dw_way_q;
  assign dw_beat = dw_beat_q;
  assign dw_data = dw_data_q;

  // fabric writeback
  logic         wb_last_q;
  logic [9:0]   wb_set_q;
  logic [3:0]   wb_way_q;
  logic         wb_beat_q;
  logic [287:0] wb_data_q;

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      wb_valid_q <= 1'b0;
    else
      wb_valid_q <= load_wb;
  end

  always_ff @(posedge gclk_out) begin
    if (load_wb) begin
      wb_last_q <= next_last;
      wb_set_q <= next_set;
      wb_way_q <= next_way;
      wb_beat_q <= next_beat;
      wb_data_q <= next_data;
    end
  end

  assign wb_valid = wb_valid_q && rst_n;
  assign wb_set = wb_set_q;
  assign wb_way = wb_way_q;
  assign wb_beat = wb_beat_q;
  assign wb_data = wb_data_q;

  // fabric credits
  logic                wb_credit_q;
  logic [CREDIT_W-1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_credit_q <= 1'b0;
    else
      wb_credit_q <= wb_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_W'(WB_CREDITS);
    else
      credits <= credits + CREDIT_W'(wb_credit_q) - CREDIT_W'(load_wb);
  end

  assign credit_free = credits != '0;

  // commit
  logic             move_sent;
  logic             commit_load;
  logic             commit_valid_q;
  logic [TAG_W-1:0] commit_tag_q;

  assign move_sent = (dw_valid && dw_ready && dw_last_q) || (wb_valid_q && wb_last_q);
  // moves finish in ring order, so a commit can load in the cycle its last beat leaves
  assign commit_load = ((commit_ptr != done_ptr) || move_sent) && (!commit_valid_q || commit_ready);

  always_ff @(posedge gclk_out) begin
    if (!rst_n) begin
      done_ptr <= '0;
      commit_ptr <= '0;
    end else begin
      if (move_sent)
        done_ptr <= advance(done_ptr);
      if (commit_load)
        commit_ptr <= advance(commit_ptr);
    end
  end

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      commit_valid_q <= 1'b0;
    else if (commit_load)
      commit_valid_q <= 1'b1;
    else if (commit_ready)
      commit_valid_q <= 1'b0;
  end

  always_ff @(posedge gclk_out) begin
    if (commit_load)
      commit_tag_q <= order_queue[commit_ptr[TAG_W-1:0]];
  end

  assign commit_valid = commit_valid_q && rst_n;
  assign commit_tag = commit_tag_q;

  // gate enables, open through reset so that the synchronous resets take effect
  assign gate_in_enable = !rst_n || command_fire_q || (|read_pending) || check_valid || fix_valid || (|write_enable);
  assign gate_out_enable = !rst_n || (commit_ptr != staged_ptr) || commit_valid_q || (|read_enable) || fetch_valid || encode_valid || !spill_empty || dw_valid_q || wb_valid_q;

endmodule
