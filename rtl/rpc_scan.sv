module rpc_scan #(
  parameter int N_MOVES = 48,
  localparam int TAG_W = $clog2(N_MOVES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                scan_start,
  output logic                scan_done,
  output logic                busy,
  input  logic [7:0]          bank_lookup,

  input  logic [7:0]          claim_valid,
  input  logic [7:0][9:0]     claim_set,
  input  logic                sn_pending,
  input  logic [9:0]          sn_pending_set,
  input  logic [3:0]          sn_pending_way,
  input  logic                fl_pending,
  input  logic [9:0]          fl_pending_set,
  input  logic [3:0]          fl_pending_way,

  output logic [3:0]          open_valid,
  output logic [3:0][9:0]     open_set,

  output logic [3:0]          read,
  output logic [3:0][9:0]     read_set,
  input  logic [3:0]          read_grant,
  input  logic                result_valid,
  input  logic [1:0]          result_slot,
  input  logic                result_error,
  input  logic [15:0][3:0]    result_remap,
  input  logic [15:0]         result_moves,
  input  logic [15:0]         result_targets,

  input  logic                free_valid,
  input  logic [TAG_W-1:0]    free_tag,
  output logic                alloc_valid,
  output logic [TAG_W-1:0]    alloc_tag,
  output logic [9:0]          alloc_set,
  output logic [3:0]          alloc_source,
  output logic [3:0]          alloc_target,
  output logic [3:0]          alloc_source_physical,
  output logic [3:0]          alloc_target_physical,
  output logic                alloc_fabric
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_READ = 2'd2;
  localparam logic [1:0] SLOT_ALLOC = 2'd3;

  logic gclk;
  logic gate_enable;
  logic running;
  logic finished;
  logic [10:0] next_set;
  logic [7:0]  lookup_last;

  logic [3:0][1:0]       slot_state;
  logic [3:0][9:0]       slot_set;
  logic [3:0][2:0]       slot_wait;
  logic [3:0][15:0]      slot_moves;
  logic [3:0][15:0]      slot_targets;
  logic [3:0][15:0][3:0] slot_remap;

  // deferred sets
  logic [3:0][9:0] deferred_set;
  logic [2:0]      deferred_head;
  logic [2:0]      deferred_tail;
  logic [2:0]      deferred_head_next;
  logic [2:0]      deferred_tail_next;
  logic            deferred_empty;
  logic            deferred_full;
  logic [9:0]      deferred_first;

  logic [3:0] slot_free;
  logic [3:0] take_slot;
  logic       take_deferred;
  logic       take_next;
  logic [9:0] take_set;
  logic       sn_deferred_match;
  logic       fl_deferred_match;
  logic       sn_next_match;
  logic       fl_next_match;
  logic [3:0] sn_slot_match;
  logic [3:0] fl_slot_match;
  logic       deferred_held;
  logic       next_held;
  logic [3:0] slot_held;
  logic [3:0] claim_hit;
  logic [3:0] claim_clear;
  logic [3:0] pending_hit;
  logic [3:0] sn_pending_match;
  logic [3:0] fl_pending_match;
  logic [3:0] waiting;
  logic [3:0] give_up;
  logic [3:0] give_slot;
  logic       push_deferred;
  logic [9:0] push_set;

  // next move of each slot, registered from its masks
  typedef struct packed {
    logic [3:0] source;
    logic [3:0] target;
    logic       fabric;
    logic [3:0] source_physical;
    logic [3:0] target_physical;
    logic       last;
  } move_t;

  logic [3:0]       slot_load;
  move_t            result_first;
  move_t [3:0]      slot_first;
  logic [3:0][3:0]  head_source;
  logic [3:0][3:0]  head_target;
  logic [3:0]       head_fabric;
  logic [3:0][3:0]  head_source_physical;
  logic [3:0][3:0]  head_target_physical;
  logic [3:0][15:0] head_source_bit;
  logic [3:0][15:0] head_target_bit;
  logic [3:0]       head_last;

  // allocation
  logic [3:0]  alloc_ready_next;
  logic [3:0]  alloc_slot;
  logic [3:0]  alloc_next_idle;
  logic [3:0]  alloc_next_taken;
  logic [1:0]  alloc_turn;
  logic [3:0]  slot_pending;
  logic        pending_conflict;

  assign gate_enable = ~rst_n | scan_start | running;

  rpc_icg u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign busy = running;

  always_ff @(posedge gclk) begin
    lookup_last <= bank_lookup;
  end

  // walk state
  always_comb begin
    finished = next_set[10] & deferred_empty;
    for (int k = 0; k < 4; k++) begin
      if (slot_state[k] != SLOT_FREE)
        finished = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running <= 1'b0;
      scan_done <= 1'b0;
      next_set <= '0;
    end else if (scan_start) begin
      running <= 1'b1;
      scan_done <= 1'b0;
      next_set <= '0;
    end else begin
      if (running && finished) begin
        running <= 1'b0;
        scan_done <= 1'b1;
      end
      if (take_next)
        next_set <= next_set + 11'd1;
    end
  end

  // deferred list, full registered since it gates every slot's read
  assign deferred_empty = deferred_head == deferred_tail;
  assign deferred_first = deferred_set[deferred_head[1:0]];
  assign deferred_head_next = deferred_head + 3'(take_deferred);
  assign deferred_tail_next = deferred_tail + 3'(push_deferred);

  always_ff @(posedge gclk) begin
    if (!rst_n || scan_start) begin
      deferred_head <= '0;
      deferred_tail <= '0;
      deferred_full <= 1'b0;
    end else begin
      deferred_head <= deferred_head_next;
      deferred_tail <= deferred_tail_next;
      deferred_full <= deferred_tail_next == {~deferred_head_next[2], deferred_head_next[1:0]};
    end
  end

  always_ff @(posedge gclk) begin
    if (push_deferred)
      deferred_set[deferred_tail[1:0]] <= push_set;
  end

  // one slot opens per cycle, a deferred set first when its bank saw no lookup
  always_comb begin
    for (int k = 0; k < 4; k++)
      slot_free[k] = slot_state[k] == SLOT_FREE;
  end

  assign take_slot = slot_free & ~(slot_free - 4'd1);
  assign take_deferred = running & (|slot_free) & ~deferred_empty
                       & (~lookup_last[deferred_first[2:0]] | next_set[10]);
  assign take_next = running & (|slot_free) & ~take_deferred & ~next_set[10];
  assign take_set = take_deferred ? deferred_first : next_set[9:0];

  // Claims and pending grants hold the record read back. Both are compared a
  // cycle ahead, with the set a free slot is taking, since a new claim comes
  // only from a grant pending the cycle before, and a request stays in the pin
  // register while its grant is pending. That lets the read be chosen in the
  // first open cycle, and it issues a cycle later. A free slot's two candidate
  // sets are both compared, and take_deferred picks.
  always_comb begin
    sn_deferred_match = sn_pending_set == deferred_first;
    fl_deferred_match = fl_pending_set == deferred_first;
    sn_next_match = sn_pending_set == next_set[9:0];
    fl_next_match = fl_pending_set == next_set[9:0];
    deferred_held = (sn_pending & sn_deferred_match) | (fl_pending & fl_deferred_match);
    next_held = (sn_pending & sn_next_match) | (fl_pending & fl_next_match);
    for (int c = 0; c < 8; c++) begin
      if (claim_valid[c] && claim_set[c] == deferred_first)
        deferred_held = 1'b1;
      if (claim_valid[c] && claim_set[c] == next_set[9:0])
        next_held = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sn_slot_match[k] = sn_pending_set == slot_set[k];
      fl_slot_match[k] = fl_pending_set == slot_set[k];
      slot_held[k] = (sn_pending & sn_slot_match[k]) | (fl_pending & fl_slot_match[k]);
      for (int c = 0; c < 8; c++) begin
        if (claim_valid[c] && claim_set[c] == slot_set[k])
          slot_held[k] = 1'b1;
      end
      if (!slot_free[k])
        claim_hit[k] = slot_held[k];
      else if (take_deferred)
        claim_hit[k] = deferred_held;
      else
        claim_hit[k] = next_held;
      pending_hit[k] = (sn_pending & sn_pending_match[k]) | (fl_pending & fl_pending_match[k]);
    end
  end

  always_ff @(posedge gclk) begin
    claim_clear <= ~claim_hit;
    for (int k = 0; k < 4; k++) begin
      if (!slot_free[k]) begin
        sn_pending_match[k] <= sn_slot_match[k];
        fl_pending_match[k] <= fl_slot_match[k];
      end else if (take_deferred) begin
        sn_pending_match[k] <= sn_deferred_match;
        fl_pending_match[k] <= fl_deferred_match;
      end else begin
        sn_pending_match[k] <= sn_next_match;
        fl_pending_match[k] <= fl_next_match;
      end
    end
  end

  // read_grant is the choice of the cycle before
  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign open_valid[k] = slot_state[k] != SLOT_FREE;
    assign open_set[k] = slot_set[k];
    assign waiting[k] = (slot_state[k] == SLOT_WAIT) & claim_clear[k] & ~pending_hit[k]
                      & ~read_grant[k];
    assign give_up[k] = waiting[k] & (slot_wait[k] == 3'd7) & ~deferred_full & ~next_set[10];
    assign read[k] = waiting[k] & ~give_up[k];
    assign read_set[k] = slot_set[k];
  end

  // a slot that lost its bank for eight cycles passes its set to the deferred list
  assign give_slot = give_up & ~(give_up - 4'd1);
  assign push_deferred = |give_slot;

  always_comb begin
    push_set = '0;
    for (int k = 0; k < 4; k++) begin
      if (give_slot[k])
        push_set = slot_set[k];
    end
  end

  // Each slot registers its next move from its masks, or from the record as
  // it arrives, so a slot that just allocated sits out one cycle while its
  // next move is worked out. The record's first move is worked out once for
  // all slots, in parallel with each slot's own, and slot_load picks.
  function automatic move_t first_of(logic [15:0] moves, logic [15:0] targets, logic [15:0][3:0] remap);
    logic [15:0] move_bit;
    logic [15:0] target_bit;
    first_of = '0;
    move_bit = moves & ~(moves - 16'd1);
    target_bit = targets & ~(targets - 16'd1);
    for (int l = 0; l < 16; l++) begin
      if (move_bit[l]) begin
        first_of.source = first_of.source | 4'(l);
        first_of.source_physical = first_of.source_physical | remap[l];
      end
      if (target_bit[l]) begin
        first_of.target = first_of.target | 4'(l);
        first_of.target_physical = first_of.target_physical | remap[l];
      end
    end
    first_of.fabric = targets == '0;
    first_of.last = (moves & ~move_bit) == '0;
  endfunction

  assign result_first = first_of(result_moves, result_targets, result_remap);

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign slot_load[k] = result_valid & (result_slot == 2'(k)) & (slot_state[k] == SLOT_READ);
    assign slot_first[k] = first_of(slot_moves[k], slot_targets[k], slot_remap[k]);

    always_ff @(posedge gclk) begin
      if (slot_load[k]) begin
        head_source[k] <= result_first.source;
        head_target[k] <= result_first.target;
        head_fabric[k] <= result_first.fabric;
        head_source_physical[k] <= result_first.source_physical;
        head_target_physical[k] <= result_first.target_physical;
        head_last[k] <= result_first.last;
      end else begin
        head_source[k] <= slot_first[k].source;
        head_target[k] <= slot_first[k].target;
        head_fabric[k] <= slot_first[k].fabric;
        head_source_physical[k] <= slot_first[k].source_physical;
        head_target_physical[k] <= slot_first[k].target_physical;
        head_last[k] <= slot_first[k].last;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_head_bit
    assign head_source_bit[k] = 16'(1) << head_source[k];
    assign head_target_bit[k] = 16'(1) << head_target[k];
  end

  // allocation, one lock entry per cycle over the open sets
  function automatic logic [3:0] first_from(logic [3:0] ready, logic [1:0] turn);
    first_from = '0;
    for (int j = 3; j >= 0; j--) begin
      if (ready[2'(turn + 2'(j))])
        first_from = 4'(1) << 2'(turn + 2'(j));
    end
  endfunction

  // The slot to allocate from is chosen a cycle ahead, which keeps the round
  // robin off the path from alloc_valid into the lock table. Both outcomes of
  // this cycle's allocation are prepared and alloc_valid picks one. A slot
  // that allocates sits out the next cycle while its next move is registered.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      alloc_ready_next[k] = slot_state[k] == SLOT_ALLOC;
      if (slot_state[k] == SLOT_READ && result_valid && result_slot == 2'(k) && !result_error && result_moves != '0)
        alloc_ready_next[k] = 1'b1;
    end
  end

  assign alloc_next_idle = first_from(alloc_ready_next, alloc_turn);
  assign alloc_next_taken = first_from(alloc_ready_next & ~alloc_slot, alloc_turn + 2'd1);

  always_ff @(posedge gclk) begin
    if (!rst_n)
      alloc_slot <= '0;
    else if (alloc_valid)
      alloc_slot <= alloc_next_taken;
    else
      alloc_slot <= alloc_next_idle;
  end

  always_comb begin
    alloc_set = '0;
    alloc_source = '0;
    alloc_target = '0;
    alloc_fabric = 1'b0;
    alloc_source_physical = '0;
    alloc_target_physical = '0;
    for (int k = 0; k < 4; k++) begin
      if (alloc_slot[k]) begin
        alloc_set = slot_set[k];
        alloc_source = head_source[k];
        alloc_target = head_target[k];
        alloc_fabric = head_fabric[k];
        alloc_source_physical = head_source_physical[k];
        alloc_target_physical = head_fabric[k] ? 4'd0 : head_target_physical[k];
      end
    end
  end

  // an allocation loses to a pending grant on either of its lines
  for (genvar k = 0; k < 4; k++) begin : g_pending
    logic sn_line;
    logic fl_line;

    assign sn_line = (sn_pending_way == head_source[k]) | (~head_fabric[k] & (sn_pending_way == head_target[k]));
    assign fl_line = (fl_pending_way == head_source[k]) | (~head_fabric[k] & (fl_pending_way == head_target[k]));
    assign slot_pending[k] = (sn_pending & sn_slot_match[k] & sn_line) | (fl_pending & fl_slot_match[k] & fl_line);
  end

  assign pending_conflict = |(alloc_slot & slot_pending);
  assign alloc_valid = (|alloc_slot) & free_valid & ~pending_conflict;
  assign alloc_tag = free_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      alloc_turn <= '0;
    else if (alloc_valid)
      alloc_turn <= alloc_turn + 2'd1;
  end

  // slots
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_state <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        case (slot_state[k])
          SLOT_FREE: begin
            if (take_slot[k] && (take_deferred || take_next))
              slot_state[k] <= SLOT_WAIT;
          end
          SLOT_WAIT: begin
            if (read_grant[k])
              slot_state[k] <= SLOT_READ;
            else if (give_slot[k])
              slot_state[k] <= SLOT_FREE;
          end
          SLOT_READ: begin
            if (result_valid && result_slot == 2'(k)) begin
              if (result_error || result_moves == '0)
                slot_state[k] <= SLOT_FREE;
              else
                slot_state[k] <= SLOT_ALLOC;
            end
          end
          SLOT_ALLOC: begin
            if (alloc_valid && alloc_slot[k] && head_last[k])
              slot_state[k] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (slot_free[k] && take_slot[k])
        slot_set[k] <= take_set;
      if (slot_state[k] != SLOT_WAIT || read_grant[k])
        slot_wait[k] <= '0;
      else if (waiting[k] && slot_wait[k] != 3'd7)
        slot_wait[k] <= slot_wait[k] + 3'd1;
      if (slot_load[k]) begin
        slot_moves[k] <= result_moves;
        slot_targets[k] <= result_targets;
        slot_remap[k] <= result_remap;
      end else if (alloc_valid && alloc_slot[k]) begin
        slot_moves[k] <= slot_moves[k] & ~head_source_bit[k];
        if (!head_fabric[k])
          slot_targets[k] <= slot_targets[k] & ~head_target_bit[k];
      end
    end
  end

endmodule
