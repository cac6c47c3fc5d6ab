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

  localparam int CREDIT_W = $clog2(WB_CREDITS + 1);
  localparam int WINDOW = 4;
  localparam int SLOT_W = $clog2(WINDOW + 1);
  localparam int RANKS = 2 * WINDOW;
  localparam int RANK_W = $clog2(RANKS + 1);
  localparam int INDEX_W = $clog2(RANKS);

  // pointers with a lap bit
  typedef logic [TAG_W:0] pointer_t;

  function automatic pointer_t advance(pointer_t ptr);
    if (ptr[TAG_W-1:0] == TAG_W'(N_MOVES - 1))
      return {~ptr[TAG_W], {TAG_W{1'b0}}};
    return ptr + 1'b1;
  endfunction

  function automatic logic [N_MOVES-1:0] lowest(logic [N_MOVES-1:0] request);
    logic [N_MOVES-1:0] below;
    below = request << 1;
    for (int span = 1; span < N_MOVES; span = span * 2)
      below = below | (below << span);
    return request & ~below;
  endfunction

  // lowest request at or above start, else the lowest one
  function automatic logic [N_MOVES-1:0] rotate_pick(logic [N_MOVES-1:0] request, logic [TAG_W-1:0] start);
    logic [N_MOVES-1:0] upper;
    for (int i = 0; i < N_MOVES; i++)
      upper[i] = request[i] && (i >= int'(start));
    if (|upper)
      return lowest(upper);
    return lowest(request);
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(logic [N_MOVES-1:0] one_hot);
    logic [TAG_W-1:0] tag;
    tag = '0;
    for (int i = 0; i < N_MOVES; i++)
      tag = tag | (one_hot[i] ? TAG_W'(i) : '0);
    return tag;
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
  logic [N_MOVES-1:0] move_fabric;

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
  logic         fix_fabric;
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
      fix_fabric <= move_fabric[check_tag];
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
  logic             write_last;
  logic [TAG_W-1:0] write_tag;
  logic             write_fabric;
  logic [255:0]     write_data;

  always_ff @(posedge gclk_in) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      write_last <= 1'b0;
    end else begin
      write_enable <= {fix_valid && fix_beat, fix_valid && !fix_beat};
      write_last <= fix_valid && fix_last;
    end
  end

  always_ff @(posedge gclk_in) begin
    if (fix_valid) begin
      write_tag <= fix_tag;
      write_fabric <= fix_fabric;
      write_data <= fix_data;
    end
  end

  // write-out state
  logic [N_MOVES-1:0]  waiting [2];
  logic [N_MOVES-1:0]  write_onehot;
  logic [N_MOVES-1:0]  read_onehot;
  logic [N_MOVES-1:0]  fetch_onehot;
  logic [1:0]          macro_free;
  logic [1:0]          read_enable;
  logic [TAG_W-1:0]    read_tag;
  logic                read_beat;
  logic                issue;
  logic [RANKS-1:0]    rank_ready [2];
  logic [TAG_W-1:0]    rank_tag [RANKS];
  logic [RANK_W-1:0]   issue_rank [2];
  logic [INDEX_W-1:0]  issue_pick;
  logic                issue_beat;
  logic [TAG_W-1:0]    issue_tag;
  logic                issue_fabric;
  logic                bypass;
  logic                write_bypassed;
  logic                fetch_valid;
  logic                fetch_bypass;
  logic [TAG_W-1:0]    fetch_tag;
  logic                fetch_beat;
  logic                fetch_poison;
  logic                fetch_fabric;
  logic [9:0]          fetch_set;
  logic [3:0]          fetch_way;
  logic                drop_beat;
  logic                wb_credit_q;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_now;
  logic                credit_one;
  logic                credit_two;
  logic                credit_three;
  logic                oldest_reserve;
  logic                credit_bypass;
  logic                credit_oldest;
  logic                credit_other;

  for (genvar i = 0; i < N_MOVES; i++) begin : g_onehot
    assign write_onehot[i] = write_tag == TAG_W'(i);
    assign read_onehot[i] = read_tag == TAG_W'(i);
    assign fetch_onehot[i] = fetch_tag == TAG_W'(i);
  end

  assign write_bypassed = fetch_valid && fetch_bypass;

  // beats staged and not yet read, by macro
  // a beat is cleared in its macro read cycle, not at issue, to keep the issue choice off these flops
  always_ff @(posedge gclk_out) begin
    if (!rst_n) begin
      waiting[0] <= '0;
      waiting[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        waiting[b] <= (waiting[b]
                       | ((write_enable[b] && !write_bypassed) ? write_onehot : '0)
                       | ((drop_beat && fetch_beat == 1'(b)) ? fetch_onehot : '0))
                      & ~(read_enable[b] ? read_onehot : '0);
      end
    end
  end

  // fabric credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_credit_q <= 1'b0;
    else
      wb_credit_q <= wb_credit;
  end

  // a credit is taken when its beat is chosen, so a fabric beat never waits at the port
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_W'(WB_CREDITS);
    else
      credits <= credits_now - CREDIT_W'(issue && issue_fabric) - CREDIT_W'(bypass && fix_fabric);
  end

  assign credits_now = credits + CREDIT_W'(wb_credit_q);
  assign credit_one = credits_now != '0;
  assign credit_two = credits_now > CREDIT_W'(1);
  assign credit_three = credits_now > CREDIT_W'(2);

  // staged lines in age order, one list per port
  // a line joins its list the cycle after its last beat is written, once it is known whether the port took its direct beat
  // a line with no beat left joins no list, because its tag can come back before such an entry would leave
  logic              push_valid;
  logic [TAG_W-1:0]  push_tag;
  logic              push_fabric;
  logic [TAG_W-1:0]  line_next [N_MOVES];
  logic              line_open;
  logic [1:0]        list_valid;
  logic [TAG_W-1:0]  list_head [2];
  logic [TAG_W-1:0]  list_tail [2];
  logic [1:0]        list_push;
  logic [1:0]        list_pop;
  logic [WINDOW-1:0] slot_valid [2];
  logic [TAG_W-1:0]  slot_tag [2][WINDOW];
  logic [1:0]        slot_wait [2][WINDOW];
  logic [WINDOW-1:0] slot_done [2];
  logic [WINDOW-1:0] slot_remove [2];
  logic [SLOT_W-1:0] slot_count [2];
  logic [1:0]        slot_append;
  logic [TAG_W-1:0]  append_tag [2];

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      push_valid <= 1'b0;
    else
      push_valid <= write_last;
  end

  always_ff @(posedge gclk_out) begin
    if (write_last) begin
      push_tag <= write_tag;
      push_fabric <= write_fabric;
    end
  end

  assign line_open = waiting[0][push_tag] || waiting[1][push_tag];

  for (genvar d = 0; d < 2; d++) begin : g_list
    logic              line_here;
    logic [1:0]        append_wait;
    logic [WINDOW-1:0] next_valid;
    logic [TAG_W-1:0]  next_tag [WINDOW];
    logic [1:0]        next_wait [WINDOW];
    logic [1:0]        kept_wait [WINDOW];

    assign line_here = push_valid && line_open && (push_fabric == 1'(d));

    // window lines with nothing left to send
    for (genvar j = 0; j < WINDOW; j++) begin : g_done
      assign slot_done[d][j] = slot_valid[d][j] && !(|slot_wait[d][j])
                               && !((|read_enable) && read_tag == slot_tag[d][j])
                               && !(fetch_valid && fetch_tag == slot_tag[d][j]);
    end

    // one line leaves per cycle
    always_comb begin
      slot_remove[d] = '0;
      for (int j = WINDOW - 1; j >= 0; j--) begin
        if (slot_done[d][j])
          slot_remove[d] = WINDOW'(1) << j;
      end
    end

    assign slot_count[d] = SLOT_W'($countones(slot_valid[d])) - SLOT_W'(|slot_remove[d]);
    assign slot_append[d] = (slot_count[d] < SLOT_W'(WINDOW)) && (list_valid[d] || line_here);
    assign append_tag[d] = list_valid[d] ? list_head[d] : push_tag;
    assign list_pop[d] = slot_append[d] && list_valid[d];
    assign list_push[d] = line_here && !(slot_append[d] && !list_valid[d]);

    always_ff @(posedge gclk_out) begin
      if (!rst_n)
        list_valid[d] <= 1'b0;
      else if (list_push[d])
        list_valid[d] <= 1'b1;
      else if (list_pop[d] && list_head[d] == list_tail[d])
        list_valid[d] <= 1'b0;
    end

    always_ff @(posedge gclk_out) begin
      if (list_push[d])
        list_tail[d] <= push_tag;
      if (list_push[d] && (!list_valid[d] || (list_pop[d] && list_head[d] == list_tail[d])))
        list_head[d] <= push_tag;
      else if (list_pop[d])
        list_head[d] <= line_next[list_head[d]];
    end

    // window copy of the waiting bits, cleared at issue
    for (genvar b = 0; b < 2; b++) begin : g_append_wait
      assign append_wait[b] = (waiting[b][append_tag[d]]
                               || (write_enable[b] && !write_bypassed && write_tag == append_tag[d])
                               || (drop_beat && fetch_beat == 1'(b) && fetch_tag == append_tag[d]))
                              && !(read_enable[b] && read_tag == append_tag[d]);
    end

    // shift down and append
    always_comb begin
      for (int j = 0; j < WINDOW; j++) begin
        kept_wait[j] = slot_wait[d][j];
        for (int b = 0; b < 2; b++) begin
          if (issue && issue_beat == 1'(b) && issue_rank[b] == RANK_W'(2 * j + d))
            kept_wait[j][b] = 1'b0;
          if (drop_beat && fetch_beat == 1'(b) && fetch_tag == slot_tag[d][j])
            kept_wait[j][b] = 1'b1;
        end
      end
      for (int j = 0; j < WINDOW; j++) begin
        next_valid[j] = slot_valid[d][j];
        next_tag[j] = slot_tag[d][j];
        next_wait[j] = kept_wait[j];
        if (|(slot_remove[d] & WINDOW'((2 << j) - 1))) begin
          next_valid[j] = (j < WINDOW - 1) && slot_valid[d][(j + 1) % WINDOW];
          next_tag[j] = slot_tag[d][(j + 1) % WINDOW];
          next_wait[j] = kept_wait[(j + 1) % WINDOW];
        end
        if (slot_append[d] && slot_count[d] == SLOT_W'(j)) begin
          next_valid[j] = 1'b1;
          next_tag[j] = append_tag[d];
          next_wait[j] = append_wait;
        end
      end
    end

    always_ff @(posedge gclk_out) begin
      if (!rst_n)
        slot_valid[d] <= '0;
      else
        slot_valid[d] <= next_valid;
    end

    always_ff @(posedge gclk_out) begin
      for (int j = 0; j < WINDOW; j++) begin
        slot_tag[d][j] <= next_tag[j];
        slot_wait[d][j] <= next_wait[j];
      end
    end
  end

  // list links
  always_ff @(posedge gclk_out) begin
    if (list_push[0] && list_valid[0])
      line_next[list_tail[0]] <= push_tag;
    if (list_push[1] && list_valid[1])
      line_next[list_tail[1]] <= push_tag;
  end

  // credit kept for the oldest fabric line while it waits for a free macro
  assign oldest_reserve = slot_valid[1][0] && (|slot_wait[1][0]);
  assign credit_bypass = oldest_reserve ? credit_two : credit_one;
  assign credit_oldest = (bypass && fix_fabric) ? credit_two : credit_one;
  assign credit_other = !oldest_reserve ? credit_oldest : (bypass && fix_fabric) ? credit_three : credit_two;

  // direct path past the staging macro
  // the beat is still written, so it can be read again if the write port turns it away
  assign bypass = fix_valid && !(|read_enable) && (!fix_fabric || credit_bypass);

  // staging read issue
  // the beat now in the correction stage writes its macro in the cycle that this read would use
  assign macro_free = ~{fix_valid && fix_beat, fix_valid && !fix_beat};

  // issue order, oldest window slot first, write port before fabric
  for (genvar j = 0; j < WINDOW; j++) begin : g_rank
    assign rank_tag[2*j] = slot_tag[0][j];
    assign rank_tag[2*j+1] = slot_tag[1][j];

    for (genvar b = 0; b < 2; b++) begin : g_macro
      assign rank_ready[b][2*j] = macro_free[b] && slot_valid[0][j] && slot_wait[0][j][b];
      assign rank_ready[b][2*j+1] = macro_free[b] && slot_valid[1][j] && slot_wait[1][j][b]
                                    && (j == 0 ? credit_oldest : credit_other);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_first
    always_comb begin
      issue_rank[b] = RANK_W'(RANKS);
      for (int r = RANKS - 1; r >= 0; r--) begin
        if (rank_ready[b][r])
          issue_rank[b] = RANK_W'(r);
      end
    end
  end

  // dw_ready is not known this early, so a write-port beat is read on the chance that the port takes it
  assign issue = (issue_rank[0] != RANK_W'(RANKS)) || (issue_rank[1] != RANK_W'(RANKS));
  assign issue_beat = issue_rank[1] < issue_rank[0];
  assign issue_pick = INDEX_W'(issue_beat ? issue_rank[1] : issue_rank[0]);
  assign issue_tag = rank_tag[issue_pick];
  assign issue_fabric = issue_pick[0];

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      read_enable <= 2'b00;
    else
      read_enable <= {issue && issue_beat, issue && !issue_beat};
  end

  always_ff @(posedge gclk_out) begin
    if (issue) begin
      read_tag <= issue_tag;
      read_beat <= issue_beat;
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

  // move fields alongside the macro read or the direct beat
  logic [TAG_W-1:0] lookup_tag;

  assign lookup_tag = (|read_enable) ? read_tag : fix_tag;

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= (|read_enable) || bypass;
  end

  always_ff @(posedge gclk_out) begin
    if ((|read_enable) || bypass) begin
      fetch_bypass <= !(|read_enable);
      fetch_tag <= lookup_tag;
      fetch_beat <= (|read_enable) ? read_beat : fix_beat;
      fetch_poison <= (|read_enable) ? poison[read_tag][read_beat] : fix_uncorrectable;
      fetch_fabric <= move_fabric[lookup_tag];
      fetch_set <= move_set[lookup_tag];
      fetch_way <= move_out_way[lookup_tag];
    end
  end

  // re-encode
  logic [255:0] fetch_data;
  logic [71:0]  fresh_code [4];
  logic [287:0] encoded;

  always_comb begin
    if (fetch_bypass)
      fetch_data = write_data;
    else if (fetch_beat)
      fetch_data = stage_rdata[1];
    else
      fetch_data = stage_rdata[0];
  end

  for (genvar w = 0; w < 4; w++) begin : g_encode
    rpc_ecc72_enc u_enc (
      .data (fetch_data[64*w +: 64]),
      .code (fresh_code[w])
    );

    // poison inverts check bits 0 and 1
    assign encoded[72*w +: 72] = fresh_code[w] ^ {6'b0, {2{fetch_poison}}, 64'b0};
  end

  // data-array write port
  logic             dw_valid_q;
  logic             load_dw;
  logic [TAG_W-1:0] dw_tag_q;
  logic [9:0]       dw_set_q;
  logic [3:0]       dw_way_q;
  logic             dw_beat_q;
  logic [287:0]     dw_data_q;

  // dw_ready steers the write-port register directly, as valid/ready requires
  assign load_dw = fetch_valid && !fetch_fabric && (!dw_valid_q || dw_ready);
  assign drop_beat = fetch_valid && !fetch_fabric && dw_valid_q && !dw_ready;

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
      dw_tag_q <= fetch_tag;
      dw_set_q <= fetch_set;
      dw_way_q <= fetch_way;
      dw_beat_q <= fetch_beat;
      dw_data_q <= encoded;
    end
  end

  assign dw_valid = dw_valid_q && rst_n;
  assign dw_set = dw_set_q;
  assign dw_way = dw_way_q;
  assign dw_beat = dw_beat_q;
  assign dw_data = dw_data_q;

  // fabric writeback
  logic             wb_valid_q;
  logic             load_wb;
  logic [TAG_W-1:0] wb_tag_q;
  logic [9:0]       wb_set_q;
  logic [3:0]       wb_way_q;
  logic             wb_beat_q;
  logic [287:0]     wb_data_q;

  assign load_wb = fetch_valid && fetch_fabric;

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      wb_valid_q <= 1'b0;
    else
      wb_valid_q <= load_wb;
  end

  always_ff @(posedge gclk_out) begin
    if (load_wb) begin
      wb_tag_q <= fetch_tag;
      wb_set_q <= fetch_set;
      wb_way_q <= fetch_way;
      wb_beat_q <= fetch_beat;
      wb_data_q <= encoded;
    end
  end

  assign wb_valid = wb_valid_q && rst_n;
  assign wb_set = wb_set_q;
  assign wb_way = wb_way_q;
  assign wb_beat = wb_beat_q;
  assign wb_data = wb_data_q;

  // beats sent per move
  // a move's beats all use one port, so the two ports never update the same bit
  logic [N_MOVES-1:0] half_sent;
  logic               dw_accept;
  logic               dw_finish;
  logic               wb_finish;

  assign dw_accept = dw_valid_q && dw_ready;
  assign dw_finish = dw_accept && half_sent[dw_tag_q];
  assign wb_finish = wb_valid_q && half_sent[wb_tag_q];

  always_ff @(posedge gclk_out) begin
    if (!rst_n) begin
      half_sent <= '0;
    end else begin
      if (dw_accept)
        half_sent[dw_tag_q] <= !half_sent[dw_tag_q];
      if (wb_valid_q)
        half_sent[wb_tag_q] <= !half_sent[wb_tag_q];
    end
  end

  // commit, in any order between moves
  logic [N_MOVES-1:0] finished;
  logic [N_MOVES-1:0] commit_grant;
  logic [N_MOVES-1:0] dw_finish_onehot;
  logic [N_MOVES-1:0] wb_finish_onehot;
  logic               commit_free;
  logic               commit_backlog;
  logic               commit_load;
  logic               commit_valid_q;
  logic [TAG_W-1:0]   commit_tag_q;

  for (genvar i = 0; i < N_MOVES; i++) begin : g_finish
    assign dw_finish_onehot[i] = dw_finish && dw_tag_q == TAG_W'(i);
    assign wb_finish_onehot[i] = wb_finish && wb_tag_q == TAG_W'(i);
  end

  assign commit_free = !commit_valid_q || commit_ready;
  assign commit_backlog = |finished;
  assign commit_grant = rotate_pick(finished, commit_tag_q);
  assign commit_load = commit_free && (commit_backlog || dw_finish || wb_finish);

  always_ff @(posedge gclk_out) begin
    if (!rst_n)
      finished <= '0;
    else if (commit_free && commit_backlog)
      finished <= (finished & ~commit_grant) | dw_finish_onehot | wb_finish_onehot;
    else if (commit_free && dw_finish)
      finished <= finished | wb_finish_onehot;
    else if (!commit_free)
      finished <= finished | dw_finish_onehot | wb_finish_onehot;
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
    if (!rst_n)
      commit_tag_q <= '0;
    else if (commit_load && commit_backlog)
      commit_tag_q <= tag_of(commit_grant);
    else if (commit_load && dw_finish)
      commit_tag_q <= dw_tag_q;
    else if (commit_load)
      commit_tag_q <= wb_tag_q;
  end

  assign commit_valid = commit_valid_q && rst_n;
  assign commit_tag = commit_tag_q;

  // gate enables, open through reset so that the synchronous resets take effect
  assign gate_in_enable = !rst_n || command_fire_q || (|read_pending) || check_valid || fix_valid || (|write_enable);
  assign gate_out_enable = !rst_n || fix_valid || (|write_enable) || push_valid || (|list_valid)
                           || (|slot_valid[0]) || (|slot_valid[1]) || (|read_enable) || fetch_valid
                           || dw_valid_q || wb_valid_q || (|finished) || commit_valid_q;

endmodule
