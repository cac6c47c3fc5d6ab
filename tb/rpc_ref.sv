package rpc_ref_pkg;

typedef struct packed {
  int channel;
  int set;
  int way;
  int op;
} request_t;

class rpc_ref;

  localparam int SETS = 1024;
  localparam int LINES = 16384;
  localparam int MAX_HYP = 16;
  localparam int RING = 512;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // one ordering of a set's record against the scan visit
  typedef struct packed {
    logic [63:0] remap;
    logic [15:0] valid;
    logic [15:0] dirty;
    logic        uncorr;
    logic        visited;
    logic [15:0] sources;
    logic [15:0] pool;
    logic [4:0]  to_way;
    logic [4:0]  to_fabric;
  } hyp_t;

  typedef struct packed {
    logic [3:0] way;
    logic       valid;
    logic       dirty;
  } line_t;

  typedef struct packed {
    longint     k;
    int         set;
    int         way;
    logic [3:0] rsp_way;
    logic       hit;
    logic       dirty;
    logic       busy;
    logic       retained;
    logic       error;
  } lookup_t;

  longint now;
  int     trace_set;

  // code tables
  logic [63:0] check_mask [8];
  int          syndrome_bit [256];

  // set records
  hyp_t hyp [SETS][MAX_HYP];
  int   hyp_count [SETS];
  int   set_claims [SETS];
  bit   err_pending [SETS];
  longint err_alt_until [SETS];

  // lines
  logic [31:0] token [LINES];
  logic [1:0]  line_poison [LINES];
  bit          line_claimed [LINES];
  bit          line_pending [LINES];
  longint      line_pending_at [LINES];
  line_t       prev_state [LINES][4];
  longint      prev_until [LINES][4];
  line_t       alt_state [LINES];
  longint      alt_until [LINES];
  int          line_src_id [LINES];
  int          line_dst_id [LINES];
  lookup_t     deferred [$];

  // moves, by a running id kept in a ring
  int           tag_id [64];
  int           mv_id [RING];
  bit           mv_written [RING];
  bit           mv_bound [RING];
  bit           mv_fabric [RING];
  int           mv_set [RING];
  int           mv_src [RING];
  int           mv_dst [RING];
  int           mv_dst_phys [RING];
  logic [1:0]   mv_got [RING];
  logic [1:0]   mv_sent [RING];
  logic [1:0]   mv_poison [RING];
  logic [287:0] mv_raw [RING][2];
  longint       mv_issued [RING];
  longint       mv_visible_by [RING];
  line_t        mv_src_old [RING];
  line_t        mv_dst_old [RING];
  int           next_id;
  int           moves_open;

  // sequencer view
  logic [15:0] mask_copy;
  logic [15:0] view_state [$];
  longint      view_a [$];
  longint      view_b [$];
  bit          reloc_active;
  bit          scan_possible;
  bit          skipped_any;
  longint      reloc_end_at;

  // record error injection
  bit          inject_armed;
  int          inject_set;
  bit          inject_double;

  // requests posted by the test, taken by the tag-pipeline model in order
  request_t    posted [$];

  // expected counters
  int moved_way;
  int moved_fabric;
  int moved_way_unsure;
  int moved_fabric_unsure;
  int beats_corr;
  int beats_uncorr;
  int relocations;

  // how often the ordering windows were exercised
  int orderings_opened;
  int most_orderings;
  int lookups_deferred;
  int lookups_busy;
  int grants_in_relocation;
  int commits_out_of_order;
  int grants_on_moved_lines;

  function void trace(int s, string msg);
    if (s == trace_set)
      $display("cycle %0d set %0d: %s (orderings %0d, first %h)", now, s, msg, hyp_count[s], hyp[s][0]);
  endfunction

  // only the first failure is reported, since the model is inconsistent after it
  bit failed;

  function void fail(string msg);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", now, msg);
    failed = 1;
    $finish;
  endfunction

  // hsiao columns: weight 3, then 5, then 7, each in increasing order
  function new();
    logic [7:0] column [120];
    int seen;
    seen = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(8'(value)) == weight && seen < 120) begin
          column[seen] = 8'(value);
          seen++;
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 64; i++)
        check_mask[j][i] = column[i][j];
    end
    for (int v = 0; v < 256; v++)
      syndrome_bit[v] = -1;
    for (int i = 0; i < 64; i++)
      syndrome_bit[column[i]] = i;
    for (int j = 0; j < 8; j++)
      syndrome_bit[1 << j] = 64 + j;
    now = 0;
    next_id = 0;
    trace_set = -1;
    void'($value$plusargs("trace_set=%d", trace_set));
    core_reset();
  endfunction

  // data code

  function logic [7:0] check_of(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & check_mask[j]);
    return check;
  endfunction

  function logic [287:0] encode_beat(logic [255:0] data);
    logic [287:0] code;
    for (int w = 0; w < 4; w++) begin
      code[72*w +: 64] = data[64*w +: 64];
      code[72*w+64 +: 8] = check_of(data[64*w +: 64]);
    end
    return code;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function int decode_word(logic [71:0] code, output logic [63:0] data);
    logic [7:0] syndrome;
    int index;
    data = code[63:0];
    syndrome = code[71:64] ^ check_of(code[63:0]);
    if (syndrome == 8'h00)
      return 0;
    index = syndrome_bit[syndrome];
    if (index < 0)
      return 2;
    if (index < 64)
      data[index] = ~data[index];
    return 1;
  endfunction

  // worst word status of a beat
  function int beat_status(logic [287:0] raw);
    logic [63:0] data;
    int worst;
    int status;
    worst = 0;
    for (int w = 0; w < 4; w++) begin
      status = decode_word(raw[72*w +: 72], data);
      if (status > worst)
        worst = status;
    end
    return worst;
  endfunction

  function logic [255:0] pattern(logic [31:0] line_token, bit beat);
    logic [255:0] data;
    logic [63:0] x;
    for (int w = 0; w < 4; w++) begin
      x = {line_token, 32'(beat * 4 + w) ^ 32'h5bd1_e995};
      x = x * 64'h9e37_79b9_7f4a_7c15;
      x = x ^ (x >> 31);
      x = x * 64'hbf58_476d_1ce4_e5b9;
      x = x ^ (x >> 29);
      data[64*w +: 64] = x;
    end
    return data;
  endfunction

  function logic [287:0] line_beat(int line, bit beat);
    return encode_beat(pattern(token[line], beat));
  endfunction

  // a written-out beat against the beat the data array returned
  function bit beat_matches(logic [287:0] raw, logic [287:0] out);
    logic [63:0] fixed [4];
    int status [4];
    bit poison;
    logic [7:0] flip;
    poison = 0;
    for (int w = 0; w < 4; w++) begin
      status[w] = decode_word(raw[72*w +: 72], fixed[w]);
      if (status[w] == 2)
        poison = 1;
    end
    flip = poison ? 8'h03 : 8'h00;
    for (int w = 0; w < 4; w++) begin
      if (out[72*w+64 +: 8] != (check_of(out[72*w +: 64]) ^ flip))
        return 0;
      if (out[72*w +: 64] != (status[w] == 2 ? raw[72*w +: 64] : fixed[w]))
        return 0;
    end
    return 1;
  endfunction

  // the stored line must hold its own token, or be poisoned where a move marked it
  function string line_data_error(int line, logic [287:0] raw, bit beat);
    logic [255:0] expect_data;
    logic [63:0] data;
    int status;
    expect_data = pattern(token[line], beat);
    for (int w = 0; w < 4; w++) begin
      status = decode_word(raw[72*w +: 72], data);
      if (line_poison[line][beat]) begin
        if (status != 2)
          return $sformatf("set %0d way %0d beat %0d word %0d should read as uncorrectable", line / 16, line % 16, beat, w);
      end else if (status == 2 || data != expect_data[64*w +: 64]) begin
        return $sformatf("set %0d way %0d beat %0d word %0d reads %h, expected %h of token %h",
                         line / 16, line % 16, beat, w, raw[72*w +: 72], expect_data[64*w +: 64], token[line]);
      end
    end
    return "";
  endfunction

  // records

  function line_t line_of(hyp_t h, int way);
    line_t state;
    state.way = h.remap[4*way +: 4];
    state.valid = h.valid[way];
    state.dirty = h.dirty[way];
    return state;
  endfunction

  function int logical_of(hyp_t h, int phys);
    for (int l = 0; l < 16; l++) begin
      if (int'(h.remap[4*l +: 4]) == phys)
        return l;
    end
    return -1;
  endfunction

  function hyp_t identity_record();
    hyp_t h;
    h = '0;
    for (int l = 0; l < 16; l++)
      h.remap[4*l +: 4] = 4'(l);
    return h;
  endfunction

  function string describe(line_t state);
    return $sformatf("way %0d hit %0d dirty %0d", state.way, state.valid, state.dirty);
  endfunction

  function void core_reset();
    hyp_t fresh;
    fresh = identity_record();
    for (int s = 0; s < SETS; s++) begin
      hyp[s][0] = fresh;
      hyp_count[s] = 1;
      set_claims[s] = 0;
      err_pending[s] = 0;
      err_alt_until[s] = -1;
    end
    for (int i = 0; i < LINES; i++) begin
      token[i] = '0;
      line_poison[i] = '0;
      line_claimed[i] = 0;
      line_pending[i] = 0;
      for (int j = 0; j < 4; j++)
        prev_until[i][j] = -1;
      alt_until[i] = -1;
      line_src_id[i] = -1;
      line_dst_id[i] = -1;
    end
    for (int t = 0; t < 64; t++)
      tag_id[t] = -1;
    for (int i = 0; i < RING; i++)
      mv_id[i] = -1;
    deferred.delete();
    moves_open = 0;
    reloc_active = 0;
    scan_possible = 0;
    skipped_any = 0;
    reloc_end_at = -1;
    inject_armed = 0;
    mask_copy = 16'hffff;
    moved_way = 0;
    moved_fabric = 0;
    moved_way_unsure = 0;
    moved_fabric_unsure = 0;
    beats_corr = 0;
    beats_uncorr = 0;
    view_reset(16'h0000);
  endfunction

  function void add_hyp(int s, hyp_t h);
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i] == h)
        return;
    end
    if (hyp_count[s] == MAX_HYP)
      fail($sformatf("model: set %0d has more than %0d open orderings", s, MAX_HYP));
    hyp[s][hyp_count[s]] = h;
    hyp_count[s]++;
    if (hyp_count[s] > most_orderings)
      most_orderings = hyp_count[s];
  endfunction

  function void replace_hyps(int s, hyp_t kept [MAX_HYP], int count);
    hyp_count[s] = 0;
    for (int i = 0; i < count; i++)
      add_hyp(s, kept[i]);
  endfunction

  // sequencer view of retained ways

  function void view_reset(logic [15:0] base);
    view_state.delete();
    view_a.delete();
    view_b.delete();
    view_state.push_back(base);
  endfunction

  function void view_begin(logic [15:0] next, longint at);
    view_state.push_back(next);
    view_a.push_back(at);
    view_b.push_back(NEVER);
  endfunction

  function void view_settle(longint at);
    int n;
    n = view_b.size();
    if (n > 0 && view_b[n-1] == NEVER)
      view_b[n-1] = at;
  endfunction

  function int view_begin_index(logic [15:0] next, longint at);
    view_begin(next, at);
    return view_b.size() - 1;
  endfunction

  function void view_settle_at(int index, longint at);
    if (index >= 0 && index < view_b.size() && view_b[index] == NEVER)
      view_b[index] = at;
  endfunction

  function bit view_open();
    int n;
    n = view_b.size();
    return n > 0 && view_b[n-1] == NEVER;
  endfunction

  // can the view report phys as want at some time in [from, to]
  function bit view_may(int phys, longint from, longint to, bit want);
    int n;
    bit starts;
    bit lasts;
    n = view_a.size();
    for (int j = 0; j <= n; j++) begin
      starts = (j == 0) || (view_a[j-1] <= to);
      lasts = (j == n) || (view_b[j] >= from);
      if (starts && lasts && view_state[j][phys] == want)
        return 1;
    end
    return 0;
  endfunction

  // relocation

  function hyp_t visit(int s, hyp_t h);
    hyp_t after;
    after = visited_record(h);
    for (int l = 0; l < 16; l++) begin
      if (h.valid[l] && !after.valid[l]) begin
        alt_state[s*16+l] = line_of(h, l);
        alt_until[s*16+l] = NEVER;
      end
    end
    if (scan_writes(s, h, after) && inject_double)
      after.uncorr = 1'b1;
    return after;
  endfunction

  // the scan read writes its set back only when it invalidates a clean line, and that write takes an armed injection
  function bit scan_writes(int s, hyp_t read, hyp_t written);
    return inject_armed && inject_set == s && !read.uncorr && written.valid != read.valid;
  endfunction

  function hyp_t visited_record(hyp_t h);
    int dirty_count;
    int free_count;
    int phys;
    dirty_count = 0;
    free_count = 0;
    h.visited = 1;
    h.sources = '0;
    h.pool = '0;
    h.to_way = '0;
    h.to_fabric = '0;
    if (h.uncorr)
      return h;
    for (int l = 0; l < 16; l++) begin
      phys = int'(h.remap[4*l +: 4]);
      if (h.valid[l] && !mask_copy[phys]) begin
        if (h.dirty[l]) begin
          h.sources[l] = 1'b1;
          dirty_count++;
        end else begin
          h.valid[l] = 1'b0;
        end
      end else if (mask_copy[phys] && !h.valid[l]) begin
        h.pool[l] = 1'b1;
        free_count++;
      end
    end
    h.to_way = 5'(dirty_count < free_count ? dirty_count : free_count);
    h.to_fabric = 5'(dirty_count - int'(h.to_way));
    return h;
  endfunction

  // the visit is known to have happened by now
  function void force_visit(int s, string why);
    hyp_t kept [MAX_HYP];
    int count;
    bit injected;
    count = 0;
    injected = 0;
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i].visited) begin
        kept[count] = hyp[s][i];
        count++;
      end else if (set_claims[s] == 0) begin
        kept[count] = visit(s, hyp[s][i]);
        if (scan_writes(s, hyp[s][i], kept[count]))
          injected = 1;
        count++;
      end
    end
    if (count == 0)
      fail($sformatf("set %0d: %s, but the set cannot have been scanned while requests held it", s, why));
    replace_hyps(s, kept, count);
    if (injected) begin
      inject_armed = 0;
      err_alt_until[s] = now;
    end
  endfunction

  function void reloc_start(logic [15:0] mask, longint at);
    view_settle(at);
    mask_copy = mask;
    view_begin(mask, at);
    reloc_active = 1;
    scan_possible = 0;
    skipped_any = 0;
    reloc_end_at = -1;
    relocations++;
    for (int s = 0; s < SETS; s++) begin
      for (int i = 0; i < hyp_count[s]; i++) begin
        hyp[s][i].visited = 1'b0;
        hyp[s][i].sources = '0;
        hyp[s][i].pool = '0;
        hyp[s][i].to_way = '0;
        hyp[s][i].to_fabric = '0;
      end
    end
    for (int i = 0; i < LINES; i++) begin
      line_src_id[i] = -1;
      line_dst_id[i] = -1;
    end
  endfunction

  function void reloc_end(longint at);
    hyp_t kept [MAX_HYP];
    int count;
    hyp_t h;
    if (moves_open != 0)
      fail($sformatf("tp_off_req rose with %0d moves whose beats were not all written", moves_open));
    for (int s = 0; s < SETS; s++) begin
      force_visit(s, "relocation ended");
      count = 0;
      for (int i = 0; i < hyp_count[s]; i++) begin
        h = hyp[s][i];
        if (h.sources == 0 && h.to_way == 0 && h.to_fabric == 0) begin
          kept[count] = h;
          count++;
        end
      end
      if (count == 0) begin
        h = hyp[s][0];
        fail($sformatf("set %0d: relocation incomplete, dirty lines not moved %h, way moves unplaced %0d, writebacks missing %0d",
                       s, h.sources, h.to_way, h.to_fabric));
      end
      replace_hyps(s, kept, count);
      if (hyp[s][0].uncorr)
        skipped_any = 1;
    end
    for (int i = 0; i < LINES; i++) begin
      if (alt_until[i] == NEVER)
        alt_until[i] = at;
    end
    for (int i = 0; i < RING; i++) begin
      if (mv_id[i] >= 0 && mv_visible_by[i] > at)
        mv_visible_by[i] = at;
    end
    reloc_active = 0;
    scan_possible = 0;
    reloc_end_at = at;
  endfunction

  function logic [7:0] expected_bank_off();
    logic [7:0] off;
    if (skipped_any)
      return 8'h00;
    for (int b = 0; b < 8; b++)
      off[b] = !mask_copy[2*b] && !mask_copy[2*b+1];
    return off;
  endfunction

  // no valid line may sit in a bank that is turned off
  function string valid_in_bank(logic [7:0] off);
    hyp_t h;
    int phys;
    for (int s = 0; s < SETS; s++) begin
      for (int i = 0; i < hyp_count[s]; i++) begin
        h = hyp[s][i];
        for (int l = 0; l < 16; l++) begin
          phys = int'(h.remap[4*l +: 4]);
          if (h.valid[l] && off[phys / 2])
            return $sformatf("set %0d way %0d is valid in physical way %0d of bank %0d, which is being turned off", s, l, phys, phys / 2);
        end
      end
    end
    return "";
  endfunction

  // moves

  function int ring_of(int id);
    if (id < 0)
      return -1;
    if (mv_id[id % RING] != id)
      return -1;
    return id % RING;
  endfunction

  function void read_command(int s, int phys, int tag, longint at);
    hyp_t kept [MAX_HYP];
    int count;
    int way;
    int old;
    int slot;
    int line;
    if (!reloc_active)
      fail($sformatf("read command for set %0d way %0d outside relocation", s, phys));
    if (mask_copy[phys])
      fail($sformatf("read command for set %0d physical way %0d, which is retained", s, phys));
    old = ring_of(tag_id[tag]);
    if (old >= 0) begin
      if (!mv_written[old])
        fail($sformatf("read command reuses tag %0d while its move of set %0d way %0d is in flight", tag, mv_set[old], mv_src[old]));
      if (mv_visible_by[old] > at)
        mv_visible_by[old] = at;
    end
    force_visit(s, $sformatf("read command for physical way %0d", phys));
    way = logical_of(hyp[s][0], phys);
    line = s * 16 + way;
    if (ring_of(line_src_id[line]) >= 0)
      fail($sformatf("second read command for set %0d way %0d in one relocation", s, way));
    count = 0;
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i].sources[way]) begin
        kept[count] = hyp[s][i];
        kept[count].sources[way] = 1'b0;
        count++;
      end
    end
    if (count == 0)
      fail($sformatf("read command for set %0d physical way %0d: logical way %0d is not a dirty line awaiting a move (%s)",
                     s, phys, way, describe(line_of(hyp[s][0], way))));
    replace_hyps(s, kept, count);
    trace(s, $sformatf("read command way %0d phys %0d tag %0d", way, phys, tag));
    slot = next_id % RING;
    mv_id[slot] = next_id;
    mv_written[slot] = 0;
    mv_bound[slot] = 0;
    mv_fabric[slot] = 0;
    mv_set[slot] = s;
    mv_src[slot] = way;
    mv_dst[slot] = -1;
    mv_dst_phys[slot] = -1;
    mv_got[slot] = '0;
    mv_sent[slot] = '0;
    mv_poison[slot] = '0;
    mv_issued[slot] = at;
    mv_visible_by[slot] = NEVER;
    mv_src_old[slot] = line_of(hyp[s][0], way);
    tag_id[tag] = next_id;
    line_src_id[line] = next_id;
    next_id++;
    moves_open++;
  endfunction

  // a returned beat; 1 when the block must take it, 0 when it must drop it
  function bit read_beat(int tag, bit beat, logic [287:0] raw);
    int slot;
    int status;
    slot = ring_of(tag_id[tag]);
    if (slot < 0 || mv_written[slot] || mv_got[slot][beat] || mv_got[slot] == 2'b11)
      return 0;
    mv_got[slot][beat] = 1'b1;
    mv_raw[slot][beat] = raw;
    status = beat_status(raw);
    if (status == 1)
      beats_corr++;
    if (status == 2) begin
      beats_uncorr++;
      mv_poison[slot][beat] = 1'b1;
    end
    return 1;
  endfunction

  function bit tag_outstanding(int tag);
    int slot;
    slot = ring_of(tag_id[tag]);
    return slot >= 0 && !mv_written[slot] && mv_got[slot] != 2'b11;
  endfunction

  function void bind_target(int slot, int phys);
    hyp_t kept [MAX_HYP];
    int count;
    int s;
    int way;
    int line;
    s = mv_set[slot];
    if (!mask_copy[phys])
      fail($sformatf("move of set %0d way %0d written to physical way %0d, which is not retained", s, mv_src[slot], phys));
    way = logical_of(hyp[s][0], phys);
    line = s * 16 + way;
    if (ring_of(line_dst_id[line]) >= 0 || ring_of(line_src_id[line]) >= 0)
      fail($sformatf("set %0d way %0d (physical %0d) is the target of a second move", s, way, phys));
    count = 0;
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i].pool[way] && hyp[s][i].to_way != 0) begin
        kept[count] = hyp[s][i];
        kept[count].pool[way] = 1'b0;
        kept[count].to_way = kept[count].to_way - 1;
        count++;
      end
    end
    if (count == 0)
      fail($sformatf("move of set %0d way %0d targets way %0d (physical %0d), which was not a free retained way when the set was scanned (%s)",
                     s, mv_src[slot], way, phys, describe(line_of(hyp[s][0], way))));
    replace_hyps(s, kept, count);
    trace(s, $sformatf("move of way %0d bound to way %0d phys %0d", mv_src[slot], way, phys));
    mv_bound[slot] = 1;
    mv_dst[slot] = way;
    mv_dst_phys[slot] = phys;
    mv_dst_old[slot] = line_of(hyp[s][0], way);
    line_dst_id[line] = mv_id[slot];
  endfunction

  function void bind_fabric(int slot);
    hyp_t kept [MAX_HYP];
    int count;
    int s;
    s = mv_set[slot];
    count = 0;
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i].to_fabric != 0) begin
        kept[count] = hyp[s][i];
        kept[count].to_fabric = kept[count].to_fabric - 1;
        count++;
      end
    end
    if (count == 0)
      fail($sformatf("set %0d way %0d written back to the fabric although a free retained way was left when the set was scanned",
                     s, mv_src[slot]));
    replace_hyps(s, kept, count);
    trace(s, $sformatf("move of way %0d bound to the fabric", mv_src[slot]));
    mv_bound[slot] = 1;
    mv_fabric[slot] = 1;
  endfunction

  function void commit(int slot, longint at);
    int s;
    int other;
    logic [3:0] swap;
    bit uncorr;
    s = mv_set[slot];
    mv_written[slot] = 1;
    moves_open--;
    for (int t = 0; t < 64; t++) begin
      other = ring_of(tag_id[t]);
      if (other >= 0 && !mv_written[other] && mv_set[other] == s && mv_id[other] < mv_id[slot]) begin
        commits_out_of_order++;
        break;
      end
    end

    // a commit that reads an uncorrectable record leaves it as it is
    uncorr = 0;
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i].uncorr) begin
        uncorr = 1;
        continue;
      end
      if (mv_fabric[slot]) begin
        hyp[s][i].valid[mv_src[slot]] = 1'b0;
        hyp[s][i].dirty[mv_src[slot]] = 1'b0;
      end else begin
        swap = hyp[s][i].remap[4*mv_src[slot] +: 4];
        hyp[s][i].remap[4*mv_src[slot] +: 4] = hyp[s][i].remap[4*mv_dst[slot] +: 4];
        hyp[s][i].remap[4*mv_dst[slot] +: 4] = swap;
      end
    end
    trace(s, $sformatf("commit of way %0d", mv_src[slot]));

    // such a commit may or may not count as a moved line, so the counters accept both
    if (mv_fabric[slot]) begin
      moved_fabric++;
      moved_fabric_unsure += int'(uncorr);
      line_poison[s*16+mv_src[slot]] = '0;
    end else begin
      moved_way++;
      moved_way_unsure += int'(uncorr);
      line_poison[s*16+mv_src[slot]] = mv_poison[slot];
    end
  endfunction

  function void check_identity(int slot, bit beat, logic [287:0] out);
    logic [255:0] expect_data;
    logic [63:0] data;
    int line;
    line = mv_set[slot] * 16 + mv_src[slot];
    if (line_poison[line][beat])
      return;
    expect_data = pattern(token[line], beat);
    for (int w = 0; w < 4; w++) begin
      if (decode_word(mv_raw[slot][beat][72*w +: 72], data) != 2 && out[72*w +: 64] != expect_data[64*w +: 64])
        fail($sformatf("move of set %0d way %0d beat %0d word %0d carries data of another line", mv_set[slot], mv_src[slot], beat, w));
    end
  endfunction

  function void write_beat(int s, int phys, bit beat, logic [287:0] data, longint at);
    int slot;
    int found;
    found = -1;
    for (int t = 0; t < 64; t++) begin
      slot = ring_of(tag_id[t]);
      if (slot >= 0 && !mv_written[slot] && mv_set[slot] == s && mv_got[slot][beat] && !mv_sent[slot][beat]
          && !(mv_bound[slot] && (mv_fabric[slot] || mv_dst_phys[slot] != phys))) begin
        if (beat_matches(mv_raw[slot][beat], data))
          found = slot;
      end
    end
    if (found < 0) begin
      string moves;
      moves = "";
      for (int t = 0; t < 64; t++) begin
        slot = ring_of(tag_id[t]);
        if (slot >= 0 && !mv_written[slot] && mv_set[slot] == s) begin
          moves = {moves, $sformatf(" tag %0d way %0d returned %b written %b", t, mv_src[slot], mv_got[slot], mv_sent[slot])};
          for (int b = 0; b < 2; b++) begin
            if (mv_got[slot][b] && beat_matches(mv_raw[slot][b], data))
              moves = {moves, $sformatf(" (the data is its beat %0d)", b)};
          end
        end
      end
      fail($sformatf("data-array write to set %0d way %0d beat %0d matches no returned beat of a move in flight (word 0 %h; moves of the set:%s)",
                     s, phys, beat, data[71:0], moves));
    end
    if (!mv_bound[found])
      bind_target(found, phys);
    check_identity(found, beat, data);
    mv_sent[found][beat] = 1'b1;
    if (mv_sent[found] == 2'b11)
      commit(found, at);
  endfunction

  function void writeback_beat(int s, int way, bit beat, logic [287:0] data, longint at);
    int slot;
    slot = ring_of(line_src_id[s*16+way]);
    if (slot < 0 || mv_written[slot])
      fail($sformatf("writeback of set %0d way %0d beat %0d with no move of that line in flight", s, way, beat));
    if (mv_bound[slot] && !mv_fabric[slot])
      fail($sformatf("writeback of set %0d way %0d, whose move already went to physical way %0d", s, way, mv_dst_phys[slot]));
    if (!mv_got[slot][beat])
      fail($sformatf("writeback of set %0d way %0d beat %0d before that beat was returned", s, way, beat));
    if (mv_sent[slot][beat])
      fail($sformatf("writeback of set %0d way %0d beat %0d sent twice", s, way, beat));
    if (!beat_matches(mv_raw[slot][beat], data))
      fail($sformatf("writeback of set %0d way %0d beat %0d does not match the returned beat", s, way, beat));
    if (!mv_bound[slot])
      bind_fabric(slot);
    check_identity(slot, beat, data);
    mv_sent[slot][beat] = 1'b1;
    if (mv_sent[slot] == 2'b11)
      commit(slot, at);
  endfunction

  // requests

  function void grant(int s, int way, longint at);
    hyp_t kept [MAX_HYP];
    int count;
    int line;
    int slot;
    line = s * 16 + way;
    if (line_claimed[line])
      fail($sformatf("set %0d way %0d granted while an earlier request on the line has not had its done", s, way));
    slot = ring_of(line_src_id[line]);
    if (slot < 0)
      slot = ring_of(line_dst_id[line]);
    if (slot >= 0) begin
      if (!mv_written[slot])
        fail($sformatf("set %0d way %0d granted while its move (tag issued at cycle %0d) has not committed", s, way, mv_issued[slot]));
      if (mv_visible_by[slot] > at)
        mv_visible_by[slot] = at;
      grants_on_moved_lines++;
    end
    if (reloc_active)
      grants_in_relocation++;
    if (scan_possible && set_claims[s] == 0) begin
      for (int i = hyp_count[s] - 1; i >= 0; i--) begin
        if (!hyp[s][i].visited) begin
          add_hyp(s, visit(s, hyp[s][i]));
          orderings_opened++;
        end
      end
    end
    count = 0;
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i].visited && hyp[s][i].sources[way])
        continue;
      kept[count] = hyp[s][i];
      if (kept[count].visited && kept[count].pool[way]) begin
        kept[count].pool[way] = 1'b0;
        if ($countones(kept[count].pool) < int'(kept[count].to_way))
          continue;
      end
      count++;
    end
    if (count == 0)
      fail($sformatf("set %0d way %0d granted although the scan must have allocated a move on the line or its set was open", s, way));
    replace_hyps(s, kept, count);
    trace(s, $sformatf("grant way %0d", way));
    line_claimed[line] = 1;
    line_pending[line] = 1;
    line_pending_at[line] = at;
    set_claims[s]++;
    if (inject_armed && inject_set == s)
      err_pending[s] = 1;
  endfunction

  function void release_claim(int s, int way);
    trace(s, $sformatf("done way %0d", way));
    line_claimed[s*16+way] = 0;
    set_claims[s]--;
  endfunction

  // states a lookup may still see, each until its own cycle
  function void note_prev(int line, line_t state, longint last_cycle);
    int oldest;
    oldest = 0;
    for (int i = 0; i < 4; i++) begin
      if (prev_until[line][i] >= 0 && prev_state[line][i] == state) begin
        prev_until[line][i] = last_cycle;
        return;
      end
      if (prev_until[line][i] < prev_until[line][oldest])
        oldest = i;
    end
    prev_state[line][oldest] = state;
    prev_until[line][oldest] = last_cycle;
  endfunction

  function void response_done(int s, int way, longint at, bit changed);
    int line;
    line = s * 16 + way;
    line_pending[line] = 0;
    if (alt_until[line] > at)
      alt_until[line] = at;
    if (err_pending[s]) begin
      err_pending[s] = 0;
      if (inject_armed && inject_set == s && changed) begin
        inject_armed = 0;
        err_alt_until[s] = at;
        if (inject_double) begin
          for (int i = 0; i < hyp_count[s]; i++)
            hyp[s][i].uncorr = 1'b1;
        end
      end
    end else if (changed) begin
    end
    settle_deferred(line);
  endfunction

  function void snoop_response(int s, int way, int op, logic [3:0] rsp_way, bit hit, bit dirty, bit error, longint at);
    hyp_t kept [MAX_HYP];
    int count;
    int line;
    line_t state;
    bit changed;
    line = s * 16 + way;
    count = 0;
    changed = 0;
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i].uncorr) begin
        if (error) begin
          kept[count] = hyp[s][i];
          count++;
        end
        continue;
      end
      if (error)
        continue;
      state = line_of(hyp[s][i], way);
      if (rsp_way != state.way || hit != state.valid || dirty != state.dirty)
        continue;
      note_prev(line, state, at);
      kept[count] = hyp[s][i];
      if (op == 1 && state.dirty) begin
        kept[count].dirty[way] = 1'b0;
        changed = 1;
      end
      if (op == 2 && state.valid) begin
        kept[count].valid[way] = 1'b0;
        kept[count].dirty[way] = 1'b0;
        changed = 1;
      end
      count++;
    end
    if (count == 0) begin
      if (hyp[s][0].uncorr)
        fail($sformatf("snoop of set %0d way %0d: record is uncorrectable, expected sn_rsp_error", s, way));
      fail($sformatf("snoop of set %0d way %0d op %0d answered way %0d hit %0d dirty %0d error %0d, expected %s",
                     s, way, op, rsp_way, hit, dirty, error, describe(line_of(hyp[s][0], way))));
    end
    replace_hyps(s, kept, count);
    trace(s, $sformatf("snoop response way %0d op %0d: way %0d hit %0d dirty %0d error %0d", way, op, rsp_way, hit, dirty, error));
    response_done(s, way, at, changed);
  endfunction

  function void fill_response(int s, int way, int op, logic [3:0] rsp_way, bit retry, bit error,
                                        longint granted_at, longint at, logic [31:0] new_token);
    hyp_t kept [MAX_HYP];
    int count;
    int line;
    line_t state;
    bit allowed;
    string why;
    line = s * 16 + way;
    count = 0;
    why = "";
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i].uncorr) begin
        if (error) begin
          kept[count] = hyp[s][i];
          count++;
        end else begin
          why = "record is uncorrectable, expected fl_rsp_error";
        end
        continue;
      end
      if (error) begin
        why = "error reported on a correctable record";
        continue;
      end
      state = line_of(hyp[s][i], way);
      if (op == 0 || op == 1)
        allowed = retry ? view_may(state.way, granted_at, at, 0) : view_may(state.way, granted_at, at, 1);
      else
        allowed = retry == !state.valid;
      if (!allowed) begin
        why = $sformatf("retry %0d is wrong for %s", retry, describe(state));
        continue;
      end
      if (!retry && rsp_way != state.way) begin
        why = $sformatf("way %0d answered, line is in way %0d", rsp_way, state.way);
        continue;
      end
      note_prev(line, state, at);
      kept[count] = hyp[s][i];
      if (!retry) begin
        if (op == 0 || op == 1) begin
          kept[count].valid[way] = 1'b1;
          kept[count].dirty[way] = op == 1;
        end else begin
          kept[count].dirty[way] = 1'b1;
        end
      end
      count++;
    end
    if (count == 0)
      fail($sformatf("fill of set %0d way %0d op %0d granted at cycle %0d: %s", s, way, op, granted_at, why));
    replace_hyps(s, kept, count);
    trace(s, $sformatf("fill response way %0d op %0d: way %0d retry %0d error %0d", way, op, rsp_way, retry, error));
    if (!retry && !error) begin
      token[line] = new_token;
      line_poison[line] = '0;
    end
    response_done(s, way, at, !retry && !error);
  endfunction

  // lookups

  // bit 1: busy may be 1, bit 0: busy may be 0
  function logic [1:0] busy_allowed(int s, int way, longint k);
    int line;
    int slot;
    hyp_t h;
    line = s * 16 + way;
    slot = ring_of(line_src_id[line]);
    if (slot < 0)
      slot = ring_of(line_dst_id[line]);
    if (slot >= 0) begin
      if (!mv_written[slot])
        return k >= mv_issued[slot] ? 2'b10 : 2'b11;
      return k <= mv_visible_by[slot] ? 2'b11 : 2'b01;
    end
    if (reloc_active) begin
      for (int i = 0; i < hyp_count[s]; i++) begin
        h = hyp[s][i];
        if (!h.visited && scan_possible)
          h = visited_record(h);
        if (h.visited && (h.sources[way] || (h.pool[way] && h.to_way != 0)))
          return 2'b11;
      end
    end
    return 2'b01;
  endfunction

  function bit state_fits(lookup_t lk, line_t state, logic [1:0] busy_ok);
    if (lk.rsp_way != state.way || lk.hit != state.valid || lk.dirty != state.dirty)
      return 0;
    return lk.busy ? busy_ok[1] : busy_ok[0];
  endfunction

  function string eval_lookup(lookup_t lk);
    int line;
    int s;
    int slot;
    bit can_err;
    bit can_clean;
    logic [1:0] busy_ok;
    s = lk.set;
    line = s * 16 + lk.way;
    can_err = 0;
    can_clean = 0;
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (hyp[s][i].uncorr)
        can_err = 1;
      else
        can_clean = 1;
    end
    if (err_pending[s] || lk.k <= err_alt_until[s] || (scan_possible && inject_armed && inject_set == s)) begin
      can_err = 1;
      can_clean = 1;
    end
    if (lk.error) begin
      if (!can_err)
        return $sformatf("lookup of set %0d way %0d taken at cycle %0d reported an uncorrectable record", s, lk.way, lk.k);
      if (lk.rsp_way != 0 || lk.hit || lk.dirty)
        return $sformatf("lookup of set %0d way %0d taken at cycle %0d with error gave way %0d hit %0d dirty %0d, expected zeros",
                         s, lk.way, lk.k, lk.rsp_way, lk.hit, lk.dirty);
      return "";
    end
    if (!can_clean)
      return $sformatf("lookup of set %0d way %0d taken at cycle %0d missed the uncorrectable record", s, lk.way, lk.k);
    if (!view_may(lk.rsp_way, lk.k, lk.k + 6, lk.retained))
      return $sformatf("lookup of set %0d way %0d taken at cycle %0d reported retained %0d for physical way %0d (mask copy %h)",
                       s, lk.way, lk.k, lk.retained, lk.rsp_way, mask_copy);
    busy_ok = busy_allowed(s, lk.way, lk.k);
    for (int i = 0; i < hyp_count[s]; i++) begin
      if (!hyp[s][i].uncorr && state_fits(lk, line_of(hyp[s][i], lk.way), busy_ok))
        return "";
      if (!hyp[s][i].uncorr && !hyp[s][i].visited && scan_possible
          && state_fits(lk, line_of(visited_record(hyp[s][i]), lk.way), busy_ok))
        return "";
    end
    for (int i = 0; i < 4; i++) begin
      if (lk.k <= prev_until[line][i] && state_fits(lk, prev_state[line][i], busy_ok))
        return "";
    end
    if (lk.k <= alt_until[line] && state_fits(lk, alt_state[line], busy_ok))
      return "";
    slot = ring_of(line_src_id[line]);
    if (slot >= 0 && mv_written[slot] && lk.k <= mv_visible_by[slot] && state_fits(lk, mv_src_old[slot], 2'b10))
      return "";
    slot = ring_of(line_dst_id[line]);
    if (slot >= 0 && mv_written[slot] && lk.k <= mv_visible_by[slot] && state_fits(lk, mv_dst_old[slot], 2'b10))
      return "";
    return $sformatf("lookup of set %0d way %0d taken at cycle %0d answered way %0d hit %0d dirty %0d busy %0d, expected %s with busy in {%s%s}",
                     s, lk.way, lk.k, lk.rsp_way, lk.hit, lk.dirty, lk.busy, describe(line_of(hyp[s][0], lk.way)),
                     busy_ok[0] ? "0" : "", busy_ok[1] ? "1" : "");
  endfunction

  function void lookup_response(longint k, int s, int way, logic [3:0] rsp_way, logic hit, logic dirty,
                                          logic busy, logic retained, logic error);
    lookup_t lk;
    int line;
    string msg;
    lk.k = k;
    lk.set = s;
    lk.way = way;
    lk.rsp_way = rsp_way;
    lk.hit = hit;
    lk.dirty = dirty;
    lk.busy = busy;
    lk.retained = retained;
    lk.error = error;
    line = s * 16 + way;
    if (busy)
      lookups_busy++;
    if (line_pending[line] && line_pending_at[line] < lk.k + 6) begin
      deferred.push_back(lk);
      lookups_deferred++;
      return;
    end
    msg = eval_lookup(lk);
    if (msg != "")
      fail(msg);
  endfunction

  function void settle_deferred(int line);
    lookup_t keep [$];
    string msg;
    foreach (deferred[i]) begin
      if (deferred[i].set * 16 + deferred[i].way == line) begin
        msg = eval_lookup(deferred[i]);
        if (msg != "")
          fail(msg);
      end else begin
        keep.push_back(deferred[i]);
      end
    end
    deferred = keep;
  endfunction

  // dirty lines in ways that the mask leaves unpowered, a clean one in half the sets,
  // a retained dirty line in the other half, and every retained way filled now and then
  function void plan_lines(int first, int last, int dirty_per_set, int full_every, logic [15:0] mask);
    int unpowered [$];
    int kept [$];
    int phys;
    int used;
    int l;
    hyp_t h;
    for (int s = first; s <= last; s++) begin
      h = hyp[s][0];
      unpowered.delete();
      kept.delete();
      for (int n = 0; n < 16; n++) begin
        l = (n + s) % 16;
        phys = int'(h.remap[4*l +: 4]);
        if (!h.valid[l]) begin
          if (mask[phys])
            kept.push_back(l);
          else
            unpowered.push_back(l);
        end
      end
      used = 0;
      for (int d = 0; d < dirty_per_set && used < unpowered.size(); d++) begin
        posted.push_back('{channel: 1, set: s, way: unpowered[used], op: 1});
        used++;
      end
      if (s % 2 == 0 && used < unpowered.size())
        posted.push_back('{channel: 1, set: s, way: unpowered[used], op: 0});
      if (full_every > 0 && s % full_every == full_every / 2) begin
        foreach (kept[i])
          posted.push_back('{channel: 1, set: s, way: kept[i], op: i % 2});
      end else if (s % 2 == 1 && kept.size() > 0) begin
        posted.push_back('{channel: 1, set: s, way: kept[0], op: 1});
      end
    end
  endfunction

  // a probe of every valid line in a range of sets
  function void plan_probes(int first, int last);
    for (int s = first; s <= last; s++) begin
      for (int l = 0; l < 16; l++) begin
        if (hyp[s][0].valid[l])
          posted.push_back('{channel: 0, set: s, way: l, op: 0});
      end
    end
  endfunction

  // record error injection, armed when the INJECT write takes effect
  function void arm_injection(int s, bit double_error);
    inject_armed = 1;
    inject_set = s;
    inject_double = double_error;
  endfunction

endclass

endpackage
