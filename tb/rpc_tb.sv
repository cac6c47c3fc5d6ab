`timescale 1ns/1ps

module rpc_tb;

  import rpc_ref_pkg::*;

  localparam real AON_PERIOD = 52.083333;
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_RETAIN = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00c;
  localparam logic [11:0] A_IRQ_STATUS = 12'h010;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] A_INJECT = 12'h018;
  localparam logic [11:0] A_REC_CORR = 12'h020;
  localparam logic [11:0] A_REC_UNCORR = 12'h024;
  localparam logic [11:0] A_BEAT_CORR = 12'h028;
  localparam logic [11:0] A_BEAT_UNCORR = 12'h02c;
  localparam logic [11:0] A_DROPPED = 12'h030;
  localparam logic [11:0] A_MOVED_WAY = 12'h034;
  localparam logic [11:0] A_MOVED_FABRIC = 12'h038;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int S_RUN = 0;
  localparam int S_QUIESCE = 1;
  localparam int S_SCAN = 2;
  localparam int S_FLUSH = 3;
  localparam int S_OFF_REQ = 4;
  localparam int S_OFF = 5;
  localparam int S_ON_REQ = 6;

  logic         clk_core;
  logic         clk_cfg;
  logic         clk_aon;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         rst_aon_n;
  logic         lk_valid;
  logic         lk_ready;
  logic [9:0]   lk_set;
  logic [3:0]   lk_way;
  logic         lk_rsp_valid;
  logic [3:0]   lk_rsp_way;
  logic         lk_rsp_hit;
  logic         lk_rsp_dirty;
  logic         lk_rsp_busy;
  logic         lk_rsp_retained;
  logic         lk_rsp_error;
  logic         sn_valid;
  logic         sn_ready;
  logic [9:0]   sn_set;
  logic [3:0]   sn_way;
  logic [1:0]   sn_op;
  logic         sn_rsp_valid;
  logic [3:0]   sn_rsp_way;
  logic         sn_rsp_hit;
  logic         sn_rsp_dirty;
  logic         sn_rsp_error;
  logic         sn_done;
  logic         fl_valid;
  logic         fl_ready;
  logic [9:0]   fl_set;
  logic [3:0]   fl_way;
  logic [1:0]   fl_op;
  logic         fl_rsp_valid;
  logic [3:0]   fl_rsp_way;
  logic         fl_rsp_retry;
  logic         fl_rsp_error;
  logic         fl_done;
  logic         tp_drain_req;
  logic         tp_drain_ack;
  logic         tp_off_req;
  logic         tp_off_ack;
  logic         dr_cmd_valid;
  logic         dr_cmd_ready;
  logic [9:0]   dr_cmd_set;
  logic [3:0]   dr_cmd_way;
  logic [5:0]   dr_cmd_tag;
  logic         dr_rd_valid;
  logic [5:0]   dr_rd_tag;
  logic         dr_rd_beat;
  logic [287:0] dr_rd_data;
  logic         dw_valid;
  logic         dw_ready;
  logic [9:0]   dw_set;
  logic [3:0]   dw_way;
  logic         dw_beat;
  logic [287:0] dw_data;
  logic         wb_valid;
  logic [9:0]   wb_set;
  logic [3:0]   wb_way;
  logic         wb_beat;
  logic [287:0] wb_data;
  logic         wb_credit;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         cfg_irq;
  logic         pwr_req;
  logic         pwr_ack;
  logic [7:0]   pwr_bank_off;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  rpc dut (.*);

  rpc_ref u_ref;

  typedef struct packed {
    int set;
    int way;
    int op;
  } req_t;

  typedef struct packed {
    int          set;
    int          way;
    int          op;
    longint      granted;
    longint      due;
    logic [31:0] tok;
    int          access_way;
  } grant_t;

  typedef struct packed {
    longint k;
    int     set;
    int     way;
  } lk_req_t;

  typedef struct packed {
    int     tag;
    longint due;
  } rd_t;

  string  test_name;
  real    period;
  longint cyc;
  longint watchdog;
  int unsigned rng_state;

  // random numbers
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic void fail(string msg);
    if (!u_ref.failed)
      $display("BENCH FAIL cycle %0d: %s", cyc, msg);
    u_ref.failed = 1;
    $finish;
  endfunction

  bit verbose;

  function automatic void note(string msg);
    if (verbose)
      $display("cycle %0d: %s", cyc, msg);
  endfunction

  // clocks
  initial begin
    period = 1.066667;
    void'($value$plusargs("period_ns=%f", period));
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(period / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period / 2.0);
      clk_core = 1'b0;
    end
  end

  // clk_aon has no phase relation to the others
  initial begin
    clk_aon = 1'b0;
    #(7.3);
    forever begin
      #(AON_PERIOD / 2.0);
      clk_aon = ~clk_aon;
    end
  end

  // knobs for the neighbour models
  int  lat_min;
  int  lat_max;
  bit  reorder;
  int  cmd_ready_pct;
  int  dw_ready_pct;
  int  credit_delay_max;
  int  beat_error_pct;
  int  beat_error_kind;
  int  beat_error_next;
  int  bogus_pct;
  int  done_delay_min;
  int  done_delay_max;
  int  tp_ack_delay;
  bit  hold_drain_low;
  bit  hold_off_low;
  bit  hold_acks_high;
  int  pwr_delay_max;
  bit  pwr_hold_high;
  bit  pwr_hold_low;
  bit  pwr_drop;
  int  lk_mode;
  int  lookup_pct;
  int  hammer_bank;
  int  focus_set;
  int  focus_count;
  int  traffic;
  int  traffic_gap;
  int  front_set;
  bit  first_access;
  int  long_done_set;
  int  long_done_way;
  int  long_done_delay;
  int  long_done_span;
  int  long_done_step;
  bit  hold_credits;
  bit  hold_returns;
  int  focus_way;
  int  chase_count;
  int  pair_lead;
  int  pair_offset;
  bit  pair_armed;
  int  watch_set;
  int  watch_way;
  int  watch_retry;
  int  stream_lines [$];
  bit  stream_watch;

  // lookup side
  lk_req_t lk_inflight [$];
  int      lk_run [8];
  int      sweep_next;
  bit      sweep_done;
  longint  lk_taken;
  int      lk_bank_run;
  int      lk_run_bank;
  longint  lk_long_run_at;
  bit      lk_low_prev;
  int      lk_bubbles;
  logic    lk_valid_next;
  logic [9:0] lk_set_next;
  logic [3:0] lk_way_next;

  // request channels, 0 snoop and 1 fill
  req_t    ch_q [2][$];
  grant_t  ch_granted [2][$];
  grant_t  ch_wait_done [2][$];
  grant_t  ch_release [2][$];
  req_t    ch_current [2];
  logic    ch_valid [2];
  logic    ch_done [2];
  logic    ch_valid_next [2];
  logic    ch_done_next [2];
  req_t    ch_next [2];
  longint  ch_present_at [2];
  bit      ch_expect [2];
  int      ch_since_xfer [2];
  longint  ch_hold_until [2];
  longint  last_grant_at [2];
  longint  last_release_at [2];
  int      ch_claims [2];
  longint  ch_gap_until [2];
  bit      ch_pause [2];
  int      ch_responses [2];
  int      ch_grants [2];
  int      claim_position [16384];
  bit      done_held [16384];
  int      retries;
  int      latency_checks;
  logic [17:0] fill_generation;

  assign sn_valid = ch_valid[0];
  assign sn_set = 10'(ch_current[0].set);
  assign sn_way = 4'(ch_current[0].way);
  assign sn_op = 2'(ch_current[0].op);
  assign sn_done = ch_done[0];
  assign fl_valid = ch_valid[1];
  assign fl_set = 10'(ch_current[1].set);
  assign fl_way = 4'(ch_current[1].way);
  assign fl_op = 2'(ch_current[1].op);
  assign fl_done = ch_done[1];

  // data array
  logic [287:0] dmem [16384][2];
  logic [287:0] snap [64][2];
  rd_t     rd_q [$];
  bit      second_pending;
  int      second_tag;
  bit      second_beat;
  int      dropped_expected;
  longint  last_cmd_at;
  bit      cmd_stalled;
  logic [19:0] cmd_stalled_fields;
  logic    dr_cmd_ready_next;
  logic    dr_rd_valid_next;
  logic [5:0] dr_rd_tag_next;
  logic    dr_rd_beat_next;
  logic [287:0] dr_rd_data_next;
  logic    dw_ready_next;
  int      max_open;
  int      scan_moves_by_bank [8];
  int      guard_set;
  int      guard_phys;
  longint  guard_done_at;
  longint  guard_read_at;
  longint  guard_write_at;

  // fabric
  longint  credit_q [$];
  int      fabric_out;
  int      wb_beats;
  bit      wb_half_line;
  logic    wb_credit_next;

  // tag-pipeline handshakes
  logic    drain_ack_next;
  logic    off_ack_next;
  int      drain_count;
  int      off_count;
  bit      drain_req_prev;
  bit      off_req_prev;
  bit      run_view_begun;
  int      run_view_index;
  bit      reqs_were_high;

  // reset tracking
  bit      core_in_reset;
  longint  core_release_at;
  bit      exit_after_core_reset;
  longint  aon_busy_last;
  bit      init_seen;
  longint  first_scan_at;

  // power controller
  int      pwr_count;
  bit      pwr_req_prev;
  logic [7:0] bank_off_prev;
  bit      bank_holding;
  logic [7:0] bank_held;
  bit      ack_fell;
  int      aon_reset_edges;
  logic [7:0] last_bank_off;
  bit      stale_valid;
  logic [7:0] stale_bank_off;
  int      stale_starts;
  bit      pwr_req_at_core;

  // register side

  initial begin
    u_ref = new();
    rng_state = 32'h1234_5678;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        rng_state = rng_state ^ unsigned'(seed * 7919 + 1);
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    cyc = 0;
    verbose = $test$plusargs("verbose");
    watchdog = 400000;
    lat_min = 64;
    lat_max = 64;
    reorder = 0;
    cmd_ready_pct = 100;
    dw_ready_pct = 100;
    credit_delay_max = 4;
    beat_error_pct = 0;
    beat_error_kind = 1;
    beat_error_next = 0;
    bogus_pct = 0;
    done_delay_min = 1;
    done_delay_max = 3;
    tp_ack_delay = 4;
    hold_drain_low = 0;
    hold_off_low = 0;
    hold_acks_high = 0;
    pwr_delay_max = 3;
    pwr_hold_high = 0;
    pwr_hold_low = 0;
    pwr_drop = 0;
    lk_mode = 0;
    lookup_pct = 100;
    hammer_bank = 0;
    focus_set = 0;
    focus_count = 0;
    traffic = 0;
    traffic_gap = 64;
    front_set = 0;
    first_access = 0;
    long_done_set = -1;
    long_done_way = -1;
    long_done_delay = 300;
    long_done_span = 1;
    long_done_step = 0;
    hold_credits = 0;
    hold_returns = 0;
    focus_way = -1;
    chase_count = 0;
    pair_lead = 0;
    pair_offset = 0;
    pair_armed = 0;
    guard_set = -1;
    guard_phys = -1;
    watch_set = -1;
    watch_way = -1;
    watch_retry = -1;
    stream_watch = 0;
    sweep_next = 0;
    sweep_done = 0;
    lk_taken = 0;
    lk_bank_run = 0;
    lk_run_bank = -1;
    lk_long_run_at = -100;
    lk_low_prev = 0;
    lk_bubbles = 0;
    retries = 0;
    latency_checks = 0;
    fill_generation = '0;
    dropped_expected = 0;
    max_open = 0;
    core_in_reset = 1;
    core_release_at = -1;
    exit_after_core_reset = 0;
    aon_busy_last = -1;
    init_seen = 0;
    first_scan_at = -1;
    for (int b = 0; b < 8; b++) begin
      lk_run[b] = 0;
      scan_moves_by_bank[b] = 0;
    end
    for (int i = 0; i < 16384; i++) begin
      dmem[i][0] = '0;
      dmem[i][1] = '0;
      done_held[i] = 0;
    end
    for (int t = 0; t < 64; t++) begin
      snap[t][0] = '0;
      snap[t][1] = '0;
    end
    clear_core_side();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_aon_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    pwr_ack = 1'b0;
    pwr_count = 0;
    pwr_req_prev = 0;
    bank_off_prev = '0;
    bank_holding = 0;
    bank_held = '0;
    ack_fell = 0;
    aon_reset_edges = 0;
    last_bank_off = '0;
    stale_valid = 0;
    stale_bank_off = '0;
    stale_starts = 0;
    pwr_req_at_core = 0;
  end

  function automatic void clear_core_side();
    lk_inflight.delete();
    lk_valid = 1'b0;
    lk_set = '0;
    lk_way = '0;
    lk_valid_next = 1'b0;
    lk_set_next = '0;
    lk_way_next = '0;
    for (int c = 0; c < 2; c++) begin
      ch_q[c].delete();
      ch_granted[c].delete();
      ch_wait_done[c].delete();
      ch_release[c].delete();
      ch_current[c] = '0;
      ch_next[c] = '0;
      ch_valid[c] = 1'b0;
      ch_done[c] = 1'b0;
      ch_valid_next[c] = 1'b0;
      ch_done_next[c] = 1'b0;
      ch_present_at[c] = 0;
      ch_expect[c] = 0;
      ch_since_xfer[c] = 3;
      ch_hold_until[c] = 0;
      last_grant_at[c] = -1;
      last_release_at[c] = -1;
      ch_claims[c] = 0;
      ch_gap_until[c] = 0;
      ch_pause[c] = 0;
      ch_responses[c] = 0;
      ch_grants[c] = 0;
    end
    rd_q.delete();
    second_pending = 0;
    second_tag = 0;
    second_beat = 0;
    last_cmd_at = -10;
    cmd_stalled = 0;
    cmd_stalled_fields = '0;
    dr_cmd_ready = 1'b0;
    dr_rd_valid = 1'b0;
    dr_rd_tag = '0;
    dr_rd_beat = 1'b0;
    dr_rd_data = '0;
    dw_ready = 1'b0;
    dr_cmd_ready_next = 1'b0;
    dr_rd_valid_next = 1'b0;
    dr_rd_tag_next = '0;
    dr_rd_beat_next = 1'b0;
    dr_rd_data_next = '0;
    dw_ready_next = 1'b0;
    credit_q.delete();
    fabric_out = 0;
    wb_beats = 0;
    wb_half_line = 0;
    wb_credit = 1'b0;
    wb_credit_next = 1'b0;
    tp_drain_ack = 1'b0;
    tp_off_ack = 1'b0;
    drain_ack_next = 1'b0;
    off_ack_next = 1'b0;
    drain_count = 0;
    off_count = 0;
    drain_req_prev = 0;
    off_req_prev = 0;
    run_view_begun = 0;
    run_view_index = -1;
    reqs_were_high = 0;
    dropped_expected = 0;
    lk_bank_run = 0;
    lk_low_prev = 0;
  endfunction

  // core-side monitor and neighbour models

  always @(posedge clk_core) begin
    cyc = cyc + 1;
    u_ref.now = cyc;
    if (pwr_req === 1'b1 || pwr_ack === 1'b1)
      aon_busy_last = cyc;
    if (pwr_req === 1'b1 && !pwr_req_at_core && stale_valid && u_ref.reloc_end_at < 0) begin
      note("bank-off handshake started after rst_core_n");
      stale_starts++;
    end
    pwr_req_at_core = pwr_req === 1'b1;
    if (cyc > watchdog)
      fail($sformatf("watchdog: test %s still running (queued %0d/%0d, awaiting response %0d/%0d, claims %0d/%0d, ready %0d/%0d, drain %0d/%0d, off %0d/%0d, moves open %0d)",
                     test_name, ch_q[0].size(), ch_q[1].size(), ch_granted[0].size(), ch_granted[1].size(), ch_claims[0], ch_claims[1],
                     sn_ready, fl_ready, tp_drain_req, tp_drain_ack, tp_off_req, tp_off_ack, u_ref.moves_open));
    if (!rst_core_n) begin
      in_reset_checks();
      if (!core_in_reset) begin
        note("rst_core_n asserted");
        // the always-on side may still finish a handshake that the core began before the reset
        if (u_ref.reloc_end_at >= 0) begin
          stale_valid = 1;
          stale_bank_off = u_ref.expected_bank_off();
        end
        core_in_reset = 1;
        exit_after_core_reset = 1;
        clear_core_side();
        u_ref.core_reset();
      end
      init_seen = 0;
      core_release_at = -1;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        core_release_at = cyc;
      end
      core_step();

      // inputs for the next cycle
      lk_valid <= lk_valid_next;
      lk_set <= lk_set_next;
      lk_way <= lk_way_next;
      for (int c = 0; c < 2; c++) begin
        ch_valid[c] <= ch_valid_next[c];
        ch_current[c] <= ch_next[c];
        ch_done[c] <= ch_done_next[c];
      end
      dr_cmd_ready <= dr_cmd_ready_next;
      dr_rd_valid <= dr_rd_valid_next;
      dr_rd_tag <= dr_rd_tag_next;
      dr_rd_beat <= dr_rd_beat_next;
      dr_rd_data <= dr_rd_data_next;
      dw_ready <= dw_ready_next;
      wb_credit <= wb_credit_next;
      tp_drain_ack <= drain_ack_next;
      tp_off_ack <= off_ack_next;
    end
  end

  function automatic void in_reset_checks();
    if (lk_ready || sn_ready || fl_ready || lk_rsp_valid || sn_rsp_valid || fl_rsp_valid || dr_cmd_valid || dw_valid || wb_valid)
      fail($sformatf("core output high during rst_core_n: lk_ready %0d sn_ready %0d fl_ready %0d lk_rsp %0d sn_rsp %0d fl_rsp %0d dr_cmd %0d dw %0d wb %0d",
                     lk_ready, sn_ready, fl_ready, lk_rsp_valid, sn_rsp_valid, fl_rsp_valid, dr_cmd_valid, dw_valid, wb_valid));
  endfunction

  function automatic void core_step();
    // record initialization after reset
    if (!init_seen) begin
      if (lk_ready || sn_ready || fl_ready) begin
        if (cyc - core_release_at < 128)
          fail($sformatf("ready rose %0d cycles after rst_core_n, before the 128-cycle record initialization", cyc - core_release_at));
        init_seen = 1;
      end else if (cyc - core_release_at > 160) begin
        fail("lk_ready still low 160 cycles after rst_core_n rose");
      end
      if (cyc - core_release_at == 4 && !(tp_drain_req && tp_off_req))
        fail("after rst_core_n the sequencer must restart in ON_REQ with tp_drain_req and tp_off_req high");
    end else if (!lk_ready) begin
      // a record access that has lost its bank to lookups 16 times in a row gets one cycle
      if (lk_low_prev)
        fail("lk_ready low for a second cycle in a row outside reset");
      if (cyc - lk_long_run_at > 4)
        fail($sformatf("lk_ready fell without 16 lookups in a row to one bank (the last such run ended at cycle %0d)", lk_long_run_at));
      lk_bubbles++;
    end
    lk_low_prev = init_seen && !lk_ready;

    while (u_ref.posted.size() != 0) begin
      request_t r;
      r = u_ref.posted.pop_front();
      ch_q[r.channel].push_back('{set: r.set, way: r.way, op: r.op});
    end

    lookup_step();
    for (int c = 0; c < 2; c++)
      response_step(c);
    for (int c = 0; c < 2; c++)
      grant_step(c);
    for (int c = 0; c < 2; c++)
      release_step(c);
    read_return_step();
    read_command_step();
    write_step();
    fabric_step();
    handshake_step();
    request_drive(pair_lead);
    request_drive(1 - pair_lead);
    lookup_drive();
    data_drive();
  endfunction

  // lookups

  function automatic void lookup_step();
    lk_req_t lk;
    if (lk_rsp_valid) begin
      if (lk_inflight.size() == 0 || lk_inflight[0].k + 6 != cyc)
        fail("lk_rsp_valid without a lookup taken six cycles earlier");
      lk = lk_inflight.pop_front();
      u_ref.lookup_response(lk.k, lk.set, lk.way, lk_rsp_way, lk_rsp_hit, lk_rsp_dirty, lk_rsp_busy, lk_rsp_retained, lk_rsp_error);
    end else if (lk_inflight.size() > 0 && lk_inflight[0].k + 6 <= cyc) begin
      fail($sformatf("no response for the lookup of set %0d way %0d taken at cycle %0d", lk_inflight[0].set, lk_inflight[0].way, lk_inflight[0].k));
    end
    if (lk_valid && lk_ready) begin
      lk_inflight.push_back('{k: cyc, set: int'(lk_set), way: int'(lk_way)});
      lk_taken++;
      if (int'(lk_set[2:0]) == lk_run_bank) begin
        lk_bank_run++;
      end else begin
        lk_run_bank = int'(lk_set[2:0]);
        lk_bank_run = 1;
      end
      if (lk_bank_run >= 16)
        lk_long_run_at = cyc;
    end else begin
      lk_bank_run = 0;
    end
  endfunction

  function automatic int lookup_line();
    int s;
    int bank;
    case (lk_mode)
      1: s = pick(0, 1023);
      2: begin
        if (sweep_next >= 16384)
          return -1;
        s = sweep_next / 16;
        if (lk_run[s % 8] >= 15)
          return -1;
        sweep_next++;
        if (sweep_next == 16384)
          sweep_done = 1;
        return s * 16 + (sweep_next - 1) % 16;
      end
      3: begin
        s = pick(0, 127) * 8 + hammer_bank;
        if (lk_run[hammer_bank] >= 15)
          s = pick(0, 127) * 8 + (hammer_bank + pick(1, 7)) % 8;
      end
      4: begin
        if (focus_count == 0)
          return -1;
        focus_count--;
        s = focus_set;
        if (focus_way >= 0 && lk_run[s % 8] < 15)
          return s * 16 + focus_way;
      end
      5: s = (front_set + pick(-6, 12) + 1024) % 1024;

      // every lookup to one bank, so waiting record accesses need lk_ready to fall
      6: return (pick(0, 127) * 8 + hammer_bank) * 16 + pick(0, 15);

      7: begin
        if (focus_count == 0)
          return pick(0, 16383);
        focus_count--;
        s = focus_set;
        if (lk_run[s % 8] < 15)
          return s * 16 + focus_way;
      end
      8: begin
        if (!chance(lookup_pct))
          return -1;
        s = pick(0, 1023);
      end
      default: return -1;
    endcase
    bank = s % 8;
    if (lk_run[bank] >= 15)
      s = (s + pick(1, 7)) % 1024;
    return s * 16 + pick(0, 15);
  endfunction

  // one lookup a cycle, no bank 16 cycles in a row
  function automatic void lookup_drive();
    int line;
    int used;
    bit holding;
    holding = lk_valid && !lk_ready;
    if (!holding) begin
      line = -1;
      if (first_access)
        line = pick(0, 16383);
      else
        line = lookup_line();
      lk_valid_next = line >= 0;
      if (line >= 0) begin
        lk_set_next = 10'(line / 16);
        lk_way_next = 4'(line % 16);
      end
    end
    used = lk_valid_next ? int'(lk_set_next[2:0]) : -1;
    for (int b = 0; b < 8; b++)
      lk_run[b] = (b == used) ? lk_run[b] + 1 : 0;
  endfunction

  // snoop and fill channels

  function automatic void response_step(int c);
    grant_t g;
    logic valid;
    string msg;
    logic [287:0] raw;
    valid = c == 0 ? sn_rsp_valid : fl_rsp_valid;
    if (!valid)
      return;
    if (ch_granted[c].size() == 0)
      fail($sformatf("%s response with no request outstanding", c == 0 ? "snoop" : "fill"));
    g = ch_granted[c].pop_front();
    ch_responses[c]++;
    if (c == 0 && sn_rsp_hit && !sn_rsp_error)
      g.access_way = int'(sn_rsp_way);
    if (c == 1 && !fl_rsp_retry && !fl_rsp_error)
      g.access_way = int'(fl_rsp_way);

    // once tp_off_req is high the tag pipeline reads and writes retained ways only
    if (tp_off_req && g.access_way >= 0 && !u_ref.mask_copy[g.access_way])
      fail($sformatf("%s of set %0d way %0d, answered with tp_off_req high, sends the tag pipeline to physical way %0d, which is not retained",
                     c == 0 ? "snoop" : "fill", g.set, g.way, g.access_way));

    if (c == 0) begin
      u_ref.snoop_response(g.set, g.way, g.op, sn_rsp_way, sn_rsp_hit, sn_rsp_dirty, sn_rsp_error, cyc);
      // the tag pipeline reads a snooped line only after the response
      if (sn_rsp_hit && !sn_rsp_error) begin
        for (int b = 0; b < 2; b++) begin
          raw = dmem[g.set * 16 + int'(sn_rsp_way)][b];
          msg = u_ref.line_data_error(g.set * 16 + g.way, raw, b[0]);
          if (msg != "")
            fail({"snooped line: ", msg});
        end
      end
    end else begin
      fill_generation = fill_generation + 1;
      g.tok = {fill_generation, 10'(g.set), 4'(g.way)};
      u_ref.fill_response(g.set, g.way, g.op, fl_rsp_way, fl_rsp_retry, fl_rsp_error, g.granted, cyc, g.tok);
      if (fl_rsp_retry)
        retries++;
      if (g.set == watch_set && g.way == watch_way)
        watch_retry = fl_rsp_retry;
      if (!fl_rsp_retry && !fl_rsp_error) begin
        for (int b = 0; b < 2; b++)
          dmem[g.set * 16 + int'(fl_rsp_way)][b] = u_ref.line_beat(g.set * 16 + g.way, b[0]);
      end
    end
    g.due = cyc + pick(done_delay_min, done_delay_max);
    if (g.set >= long_done_set && g.set < long_done_set + long_done_span && long_done_set >= 0
        && (g.way == long_done_way || long_done_way < 0))
      g.due = cyc + long_done_delay + (g.set - long_done_set) * long_done_step;
    ch_wait_done[c].push_back(g);
  endfunction

  // a request driven at cycle p is on the pins in p+1, registered there, compared in p+2 and can be taken in p+3
  function automatic void grant_step(int c);
    logic ready;
    grant_t g;
    string name;
    name = c == 0 ? "snoop" : "fill";
    ready = c == 0 ? sn_ready : fl_ready;
    if (ch_since_xfer[c] < 1000)
      ch_since_xfer[c]++;
    if (ch_since_xfer[c] <= 2 && ready)
      fail($sformatf("%s ready high %0d cycles after a transfer", name, ch_since_xfer[c]));
    if (ch_claims[c] >= 4 && ready)
      fail($sformatf("%s ready high while the channel holds four claims", name));
    if (ch_valid[c] && ready) begin
      ch_since_xfer[c] = 0;
      g = '0;
      g.set = ch_current[c].set;
      g.way = ch_current[c].way;
      g.op = ch_current[c].op;
      g.granted = cyc;
      g.access_way = -1;
      if (cyc < ch_present_at[c] + 3)
        fail($sformatf("%s request for set %0d way %0d presented at cycle %0d was taken before its compare", name, g.set, g.way,
                       ch_present_at[c] + 1));
      if (ch_expect[c] && cyc == ch_present_at[c] + 3)
        latency_checks++;
      if (c == 1 && ch_valid[0] && ch_current[0].set == g.set && ch_current[0].way == g.way && ch_present_at[0] <= ch_present_at[1]
          && ch_claims[0] < 4 && !sn_ready)
        fail($sformatf("fill of set %0d way %0d granted ahead of a snoop of the same line presented no later", g.set, g.way));
      u_ref.grant(g.set, g.way, cyc);
      ch_granted[c].push_back(g);
      ch_claims[c]++;
      last_grant_at[c] = cyc;

      // each channel fills its four claim positions in turn, snoops 0 to 3 and fills 4 to 7
      claim_position[g.set * 16 + g.way] = 4 * c + ch_grants[c] % 4;
      ch_grants[c]++;
    end else if (ch_valid[c] && ch_expect[c] && cyc == ch_present_at[c] + 3) begin
      latency_checks++;
      fail($sformatf("%s request for set %0d way %0d presented at cycle %0d met no lock, claim or open set but was not granted two cycles later",
                     name, ch_current[c].set, ch_current[c].way, ch_present_at[c] + 1));
    end
  endfunction

  function automatic void release_step(int c);
    grant_t g;
    if (!ch_done[c] || ch_release[c].size() == 0)
      return;
    g = ch_release[c].pop_front();
    u_ref.release_claim(g.set, g.way);
    ch_claims[c]--;
    last_release_at[c] = cyc;
    if (g.set == guard_set)
      guard_done_at = cyc;
  endfunction

  // a request with nothing in its way must be taken two cycles after it reaches the pins
  function automatic bit grant_expected(int c, req_t r);
    int line;
    int slot;
    int other;
    other = 1 - c;
    line = r.set * 16 + r.way;
    if (!init_seen || u_ref.reloc_active || u_ref.scan_possible)
      return 0;
    if (ch_claims[c] >= 4 || u_ref.line_claimed[line])
      return 0;
    if ((ch_valid[other] && ch_current[other].set == r.set) || (ch_valid_next[other] && ch_next[other].set == r.set))
      return 0;
    slot = u_ref.ring_of(u_ref.line_src_id[line]);
    if (slot >= 0 && u_ref.mv_visible_by[slot] >= cyc)
      return 0;
    slot = u_ref.ring_of(u_ref.line_dst_id[line]);
    if (slot >= 0 && u_ref.mv_visible_by[slot] >= cyc)
      return 0;
    return 1;
  endfunction

  function automatic req_t traffic_request(int c);
    req_t r;
    r.set = (front_set + pick(-4, 12) + 1024) % 1024;
    r.way = pick(0, 15);
    r.op = pick(0, 2);
    if (traffic == 1) begin
      r.set = pick(0, 1023);
      r.op = c == 0 ? 0 : 1;
      if (c == 1)
        r.way = pick(0, 7);
    end

    // once drained, the tag pipeline starts no write to a way that is not retained
    if (c == 1 && r.op >= 2 && (tp_drain_req || tp_drain_ack)
        && !u_ref.mask_copy[u_ref.hyp[r.set][0].remap[4*r.way +: 4]])
      r.op = 1;
    return r;
  endfunction

  // a probe of a line from the stream, passing over lines that still hold a claim
  function automatic req_t stream_request();
    int line;
    line = stream_lines[pick(0, stream_lines.size() - 1)];
    for (int tries = 0; tries < 8 && u_ref.line_claimed[line]; tries++)
      line = stream_lines[pick(0, stream_lines.size() - 1)];
    return '{set: line / 16, way: line % 16, op: 0};
  endfunction

  function automatic void request_drive(int c);
    logic ready;
    bit xfer;
    ready = c == 0 ? sn_ready : fl_ready;
    xfer = ch_valid[c] && ready;

    // done pulses in response order
    ch_done_next[c] = 1'b0;
    if (ch_wait_done[c].size() > 0 && ch_wait_done[c][0].due <= cyc
        && !done_held[ch_wait_done[c][0].set * 16 + ch_wait_done[c][0].way]) begin
      ch_done_next[c] = 1'b1;
      ch_release[c].push_back(ch_wait_done[c].pop_front());
    end

    // background traffic
    if (traffic != 0 && ch_q[c].size() == 0 && !ch_pause[c] && cyc >= ch_gap_until[c]) begin
      ch_q[c].push_back(traffic_request(c));
      ch_gap_until[c] = cyc + pick(0, traffic_gap);
    end

    // snoop stream, each line picked as the one before it is taken and presented in the next cycle
    if (c == 0 && stream_lines.size() != 0 && ch_q[0].size() == 0 && !ch_pause[0] && (!ch_valid[0] || xfer))
      ch_q[0].push_back(stream_request());

    if (ch_valid[c] && !xfer) begin
      ch_valid_next[c] = 1'b1;
      ch_next[c] = ch_current[c];
      return;
    end
    ch_valid_next[c] = 1'b0;
    if (ch_q[c].size() > 0 && (!ch_pause[c] || first_access) && cyc >= ch_hold_until[c]) begin
      ch_next[c] = ch_q[c].pop_front();
      ch_valid_next[c] = 1'b1;
      ch_present_at[c] = cyc;
      ch_expect[c] = grant_expected(c, ch_next[c]);

      // a paired request on the other channel follows this one by a set number of cycles
      if (pair_armed && c == pair_lead) begin
        ch_hold_until[1 - c] = cyc + pair_offset;
        pair_armed = 0;
      end
    end
  endfunction

  // data array: read commands

  function automatic void read_command_step();
    int latency;
    int line;
    if (cmd_stalled && !(dr_cmd_valid && {dr_cmd_set, dr_cmd_way, dr_cmd_tag} == cmd_stalled_fields))
      fail("dr_cmd changed or dropped before dr_cmd_ready");
    cmd_stalled = dr_cmd_valid && !dr_cmd_ready;
    cmd_stalled_fields = {dr_cmd_set, dr_cmd_way, dr_cmd_tag};
    if (!(dr_cmd_valid && dr_cmd_ready))
      return;
    if (cyc - last_cmd_at < 2)
      fail("two read commands accepted in consecutive cycles");
    last_cmd_at = cyc;
    if (first_scan_at < 0)
      first_scan_at = cyc;
    front_set = int'(dr_cmd_set);
    scan_moves_by_bank[int'(dr_cmd_set[2:0])]++;
    u_ref.read_command(int'(dr_cmd_set), int'(dr_cmd_way), int'(dr_cmd_tag), cyc);
    if (u_ref.moves_open > max_open)
      max_open = u_ref.moves_open;
    if (int'(dr_cmd_set) == guard_set && guard_read_at < 0)
      guard_read_at = cyc;
    if (chase_count > 0)
      chase_source(int'(dr_cmd_set), int'(dr_cmd_way));
    line = int'(dr_cmd_set) * 16 + int'(dr_cmd_way);
    snap[dr_cmd_tag][0] = dmem[line][0];
    snap[dr_cmd_tag][1] = dmem[line][1];
    latency = reorder ? pick(lat_min, lat_max) : lat_min;
    rd_q.push_back('{tag: int'(dr_cmd_tag), due: cyc + latency});
  endfunction

  function automatic void read_return_step();
    if (!dr_rd_valid)
      return;
    if (!u_ref.read_beat(int'(dr_rd_tag), dr_rd_beat, dr_rd_data)) begin
      dropped_expected++;
      note($sformatf("beat %0d of tag %0d must be dropped", dr_rd_beat, dr_rd_tag));
    end
  endfunction

  function automatic void write_step();
    int target;
    if (!(dw_valid && dw_ready))
      return;
    target = u_ref.logical_of(u_ref.hyp[int'(dw_set)][0], int'(dw_way));
    u_ref.write_beat(int'(dw_set), int'(dw_way), dw_beat, dw_data, cyc);
    dmem[int'(dw_set) * 16 + int'(dw_way)][dw_beat] = dw_data;
    if (int'(dw_set) == guard_set && int'(dw_way) == guard_phys && guard_write_at < 0)
      guard_write_at = cyc;
    if (chase_count > 0)
      chase_target(int'(dw_set), target);
  endfunction

  // requests and lookups aimed at the lines of a move as it starts
  function automatic void chase_source(int s, int phys);
    int way;
    int free;
    way = u_ref.logical_of(u_ref.hyp[s][0], phys);
    free = -1;
    for (int l = 0; l < 16; l++) begin
      if (!u_ref.hyp[s][0].valid[l] && u_ref.mask_copy[u_ref.hyp[s][0].remap[4*l +: 4]])
        free = l;
    end
    if (ch_q[0].size() < 2) begin
      request(0, s, way, 0);
      chase_count--;
    end
    if (free >= 0 && ch_q[1].size() < 2)
      request(1, s, free, 0);
  endfunction

  // and at its write-out, lookups of the source line across the commit
  function automatic void chase_target(int s, int way);
    int slot;
    slot = u_ref.ring_of(u_ref.line_dst_id[s * 16 + way]);
    if (ch_q[0].size() < 2)
      request(0, s, way, 0);
    if (slot >= 0 && focus_count == 0) begin
      focus_set = s;
      focus_way = u_ref.mv_src[slot];
      focus_count = 12;
    end
  endfunction

  function automatic logic [287:0] corrupt(logic [287:0] beat);
    int word;
    int first;
    int second;
    int kind;
    if (!chance(beat_error_pct))
      return beat;
    kind = beat_error_kind == 3 ? pick(1, 2) : beat_error_kind;
    word = pick(0, 3);
    first = pick(0, 71);

    // kind 4 walks a single error over every bit of the beat, then a double error starting at every bit
    if (beat_error_kind == 4) begin
      word = (beat_error_next % 288) / 72;
      first = beat_error_next % 72;
      kind = beat_error_next < 288 ? 1 : 2;
      beat_error_next = (beat_error_next + 1) % 576;
    end
    beat[72 * word + first] = ~beat[72 * word + first];
    if (kind == 2) begin
      second = (first + pick(1, 71)) % 72;
      beat[72 * word + second] = ~beat[72 * word + second];
    end
    return beat;
  endfunction

  function automatic void data_drive();
    int ready_count;
    int chosen;
    int seen;
    int tag;
    dr_cmd_ready_next = chance(cmd_ready_pct);
    dw_ready_next = chance(dw_ready_pct);
    dr_rd_valid_next = 1'b0;
    if (second_pending) begin
      dr_rd_valid_next = 1'b1;
      dr_rd_tag_next = 6'(second_tag);
      dr_rd_beat_next = second_beat;
      dr_rd_data_next = corrupt(snap[second_tag][second_beat]);
      second_pending = 0;
      return;
    end
    ready_count = 0;
    foreach (rd_q[i]) begin
      if (rd_q[i].due <= cyc + 1 && !hold_returns)
        ready_count++;
    end
    if (ready_count > 0) begin
      chosen = reorder ? pick(0, ready_count - 1) : 0;
      seen = 0;
      foreach (rd_q[i]) begin
        if (rd_q[i].due <= cyc + 1) begin
          if (seen == chosen) begin
            tag = rd_q[i].tag;
            rd_q.delete(i);
            break;
          end
          seen++;
        end
      end
      second_beat = reorder ? rnd() % 2 == 1 : 1'b0;
      dr_rd_valid_next = 1'b1;
      dr_rd_tag_next = 6'(tag);
      dr_rd_beat_next = ~second_beat;
      dr_rd_data_next = corrupt(snap[tag][~second_beat]);
      second_tag = tag;
      second_pending = 1;
      return;
    end
    if (bogus_pct > 0 && chance(bogus_pct)) begin
      tag = pick(0, 63);
      if (!u_ref.tag_outstanding(tag)) begin
        note($sformatf("stray beat with tag %0d", tag));
        dr_rd_valid_next = 1'b1;
        dr_rd_tag_next = 6'(tag);
        dr_rd_beat_next = rnd() % 2 == 1;
        dr_rd_data_next = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
      end
    end
  endfunction

  // fabric credits

  function automatic void fabric_step();
    int slot;
    wb_half_line = 0;
    if (wb_valid) begin
      if (fabric_out >= 8)
        fail("wb_valid with no writeback credit left");
      u_ref.writeback_beat(int'(wb_set), int'(wb_way), wb_beat, wb_data, cyc);
      credit_q.push_back(cyc + pick(1, credit_delay_max));
      wb_beats++;
      slot = u_ref.ring_of(u_ref.line_src_id[int'(wb_set) * 16 + int'(wb_way)]);
      wb_half_line = slot >= 0 && !u_ref.mv_written[slot];
    end
    fabric_out = fabric_out + int'(wb_valid) - int'(wb_credit);
    wb_credit_next = 1'b0;
    foreach (credit_q[i]) begin
      if (credit_q[i] <= cyc + 1 && !hold_credits) begin
        credit_q.delete(i);
        wb_credit_next = 1'b1;
        break;
      end
    end
  endfunction

  // A claim may outlive FLUSH only on a retained line or on a line that relocation emptied, so a data access still
  // in flight at tp_off_req goes to a retained way. Claims still awaiting their response are checked at the response.
  function automatic void off_claim_check();
    grant_t g;
    for (int c = 0; c < 2; c++) begin
      foreach (ch_wait_done[c][i]) begin
        g = ch_wait_done[c][i];
        if (g.access_way >= 0 && !u_ref.mask_copy[g.access_way])
          fail($sformatf("tp_off_req rose while set %0d way %0d, granted at cycle %0d, holds its claim for a data access to physical way %0d, which is not retained",
                         g.set, g.way, g.granted, g.access_way));
      end
    end
  endfunction

  // drain and off handshakes of the tag pipeline

  function automatic void handshake_step();
    if (tp_drain_req != drain_req_prev)
      note($sformatf("tp_drain_req %0d", tp_drain_req));
    if (tp_off_req != off_req_prev)
      note($sformatf("tp_off_req %0d", tp_off_req));
    if ((drain_req_prev && !tp_drain_req) != (off_req_prev && !tp_off_req))
      fail($sformatf("tp_drain_req and tp_off_req must fall together (now %0d and %0d)", tp_drain_req, tp_off_req));

    // leaving ON_REQ needs an idle always-on side, for 256 cycles after a core reset
    if (drain_req_prev && !tp_drain_req) begin
      if (pwr_req || pwr_ack)
        fail($sformatf("tp_drain_req fell with pwr_req %0d and pwr_ack %0d", pwr_req, pwr_ack));
      if (exit_after_core_reset && cyc - aon_busy_last < 256)
        fail($sformatf("tp_drain_req fell %0d cycles after the always-on handshake was last busy, following a core reset",
                       cyc - aon_busy_last));
      if (exit_after_core_reset && cyc - core_release_at < 256)
        fail($sformatf("tp_drain_req fell %0d cycles after rst_core_n rose", cyc - core_release_at));
      exit_after_core_reset = 0;
    end
    if (tp_drain_req && !drain_req_prev) begin
      if (u_ref.reloc_active && u_ref.view_open())
        u_ref.view_settle(cyc);
      ch_pause[1] = 1;
      run_view_begun = 0;
    end
    if (tp_off_req && !off_req_prev) begin
      if (u_ref.reloc_active) begin
        off_claim_check();
        u_ref.reloc_end(cyc);
      end
      if (stream_watch) begin
        if (!sn_valid || ch_claims[0] == 0)
          fail($sformatf("snoops stopped before tp_off_req rose: sn_valid %0d, %0d snoop claims, last snoop granted at cycle %0d",
                         sn_valid, ch_claims[0], last_grant_at[0]));
        stream_watch = 0;
      end
      ch_pause[0] = 1;
      ch_pause[1] = 1;
    end
    drain_req_prev = tp_drain_req;
    off_req_prev = tp_off_req;

    if (tp_drain_req && !tp_drain_ack && !hold_drain_low && ch_claims[1] == 0 && ch_granted[1].size() == 0) begin
      drain_count++;
      if (drain_count >= tp_ack_delay) begin
        drain_ack_next = 1'b1;
        drain_count = 0;
        ch_pause[1] = 0;
        if (u_ref.reloc_active)
          u_ref.scan_possible = 1;
      end
    end else if (!tp_drain_req && tp_drain_ack && !hold_acks_high) begin
      drain_count++;
      if (drain_count >= tp_ack_delay) begin
        drain_ack_next = 1'b0;
        drain_count = 0;
      end
    end else begin
      drain_count = 0;
    end

    if (tp_off_req && !tp_off_ack && !hold_off_low && ch_claims[0] == 0 && ch_claims[1] == 0
        && ch_granted[0].size() == 0 && ch_granted[1].size() == 0) begin
      off_count++;
      if (off_count >= tp_ack_delay) begin
        off_ack_next = 1'b1;
        off_count = 0;
        ch_pause[0] = 0;
        ch_pause[1] = 0;
      end
    end else if (!tp_off_req && tp_off_ack && !hold_acks_high) begin
      off_count++;
      if (off_count >= tp_ack_delay + 2) begin
        off_ack_next = 1'b0;
        off_count = 0;
      end
    end else begin
      off_count = 0;
    end

    // ON_REQ to RUN becomes possible once both requests and acknowledges are low
    if (tp_drain_req || tp_off_req)
      reqs_were_high = 1;
    if (!tp_drain_req && !tp_off_req && !drain_ack_next && !off_ack_next && reqs_were_high) begin
      run_view_index = u_ref.view_begin_index(16'hffff, cyc);
      run_view_begun = 1;
      reqs_were_high = 0;
    end
  endfunction

  // power controller on clk_aon

  always @(posedge clk_aon) begin
    string msg;
    if (!rst_aon_n) begin
      aon_reset_edges++;
      if (aon_reset_edges > 1 && (pwr_req || pwr_bank_off != 8'h00))
        fail($sformatf("pwr_req %0d pwr_bank_off %h during rst_aon_n", pwr_req, pwr_bank_off));
      bank_holding = 0;
      pwr_req_prev = 0;
      bank_off_prev = '0;
    end else begin
      aon_reset_edges = 0;
      if (pwr_req != pwr_req_prev)
        note($sformatf("pwr_req %0d, pwr_bank_off %h", pwr_req, pwr_bank_off));
      if (pwr_req && !pwr_req_prev) begin
        if (pwr_ack)
          fail("pwr_req rose while pwr_ack was still high");
        if (!tp_off_ack && !stale_valid)
          fail("pwr_req rose before tp_off_ack");
        if (pwr_bank_off != bank_off_prev)
          fail($sformatf("pwr_bank_off changed from %h to %h as pwr_req rose", bank_off_prev, pwr_bank_off));
        if (stale_valid && pwr_bank_off == stale_bank_off && u_ref.reloc_end_at < 0) begin
          note("handshake begun before rst_core_n finished by the always-on side");
        end else begin
          if (pwr_bank_off != u_ref.expected_bank_off())
            fail($sformatf("pwr_bank_off %h, expected %h from the mask copy %h (skipped %0d)", pwr_bank_off, u_ref.expected_bank_off(),
                           u_ref.mask_copy, u_ref.skipped_any));
          for (int b = 0; b < 8; b++) begin
            if (pwr_bank_off[b] && (u_ref.mask_copy[2*b] || u_ref.mask_copy[2*b+1]))
              fail($sformatf("bank %0d turned off although it holds a retained way", b));
          end
        end
        msg = u_ref.valid_in_bank(pwr_bank_off);
        if (msg != "")
          fail(msg);
        bank_holding = 1;
        bank_held = pwr_bank_off;
        last_bank_off = pwr_bank_off;
        ack_fell = 0;
      end
      if (!pwr_req && pwr_req_prev && !pwr_ack)
        fail("pwr_req fell before pwr_ack rose");
      if (bank_holding && pwr_bank_off != bank_held)
        fail($sformatf("pwr_bank_off changed to %h while the handshake held %h", pwr_bank_off, bank_held));
      if (bank_holding && ack_fell && !pwr_ack) begin
        bank_holding = 0;
        stale_valid = 0;
      end
      pwr_req_prev = pwr_req;
      bank_off_prev = pwr_bank_off;
    end

    // four-phase answers
    if (pwr_drop) begin
      pwr_ack <= 1'b0;
      pwr_drop = 0;
      ack_fell = 1;
    end else if (pwr_req && !pwr_ack && !pwr_hold_low) begin
      pwr_count++;
      if (pwr_count >= pwr_delay_max) begin
        pwr_ack <= 1'b1;
        pwr_count = 0;
      end
    end else if (!pwr_req && pwr_ack && !pwr_hold_high) begin
      pwr_count++;
      if (pwr_count >= pwr_delay_max) begin
        pwr_ack <= 1'b0;
        pwr_count = 0;
        ack_fell = 1;
      end
    end else begin
      pwr_count = 0;
    end
  end

  // AXI4-Lite master

  // inputs change on the falling edge of clk_core, halfway through the clk_cfg high phase, because
  // the simulator runs a nonblocking assignment in a task called from initial as a blocking one
  task automatic serve_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp, input int order, input bit enter, input logic [15:0] mask);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int way_order;
    way_order = order < 0 ? pick(0, 2) : order;
    resp = 2'bxx;
    @(negedge clk_core);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = way_order != 2;
    s_axi_wvalid = way_order != 1;
    aw_done = 0;
    w_done = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        @(negedge clk_core);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      aw_done = aw_done || aw_now;
      w_done = w_done || w_now;
      @(negedge clk_core);
      if (aw_now)
        s_axi_awvalid = 1'b0;
      if (w_now)
        s_axi_wvalid = 1'b0;
      if (aw_done && !w_done)
        s_axi_wvalid = 1'b1;
      if (w_done && !aw_done)
        s_axi_awvalid = 1'b1;
    end
    if (enter) begin
      note($sformatf("ENTER with mask %h", mask));
      u_ref.reloc_start(mask, cyc - 2);
    end
    repeat (pick(0, 2))
      @(posedge clk_cfg);
    @(negedge clk_core);
    s_axi_bready = 1'b1;
    do begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        @(negedge clk_core);
        s_axi_bready = 1'b0;
        return;
      end
    end while (!(s_axi_bvalid && s_axi_bready));
    resp = s_axi_bresp;
    @(negedge clk_core);
    s_axi_bready = 1'b0;
    note($sformatf("write %h to %h: %b", data, addr, resp));
  endtask

  task automatic serve_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    data = 'x;
    resp = 2'bxx;
    @(negedge clk_core);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        @(negedge clk_core);
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (!(s_axi_arvalid && s_axi_arready));
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    repeat (pick(0, 2))
      @(posedge clk_cfg);
    @(negedge clk_core);
    s_axi_rready = 1'b1;
    do begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        @(negedge clk_core);
        s_axi_rready = 1'b0;
        return;
      end
    end while (!(s_axi_rvalid && s_axi_rready));
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge clk_core);
    s_axi_rready = 1'b0;
    note($sformatf("read %h: %h %b", addr, data, resp));
  endtask

  // the test thread posts one access at a time to a single master process, so its code is built once
  bit          axi_request;
  bit          axi_is_write;
  logic [11:0] axi_addr;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_strb;
  int          axi_order;
  bit          axi_enter;
  logic [15:0] axi_mask;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_resp;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int order = -1, input bit enter = 0, input logic [15:0] mask = 16'h0);
    axi_is_write = 1;
    axi_addr = addr;
    axi_wdata = data;
    axi_strb = strb;
    axi_order = order;
    axi_enter = enter;
    axi_mask = mask;
    axi_request = 1;
    while (axi_request)
      @(posedge clk_core);
    resp = axi_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_is_write = 0;
    axi_addr = addr;
    axi_request = 1;
    while (axi_request)
      @(posedge clk_core);
    data = axi_rdata;
    resp = axi_resp;
  endtask

  initial begin
    axi_request = 0;
    forever begin
      @(posedge clk_core);
      if (axi_request) begin
        if (axi_is_write)
          serve_write(axi_addr, axi_wdata, axi_strb, axi_resp, axi_order, axi_enter, axi_mask);
        else
          serve_read(axi_addr, axi_rdata, axi_resp);
        axi_request = 0;
      end
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expect_resp = OKAY,
                           input logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expect_resp)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, addr, resp, expect_resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expect_resp)
      fail($sformatf("read of %h answered %b, expected %b", addr, resp, expect_resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] care = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & care) !== (value & care))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, value, care));
  endtask

  task automatic read_state(output int state);
    logic [31:0] data;
    reg_read(A_STATUS, data);
    state = int'(data[2:0]);
    if (state == S_RUN && run_view_begun) begin
      u_ref.view_settle_at(run_view_index, cyc);
      run_view_begun = 0;
    end
  endtask

  task automatic wait_state(input int state, input int limit = 100000);
    int now_state;
    longint start;
    start = cyc;
    do begin
      read_state(now_state);
      if (cyc - start > limit)
        fail($sformatf("state %0d not reached in %0d cycles, STATUS shows %0d", state, limit, now_state));
    end while (now_state != state);
  endtask

  task automatic enter(input logic [15:0] mask);
    logic [1:0] resp;
    reg_write(A_RETAIN, {16'h0, mask});
    axi_write(A_CTRL, 32'h1, 4'hf, resp, -1, 1, mask);
    if (resp !== OKAY)
      fail($sformatf("ENTER answered %b", resp));
  endtask

  task automatic drain(input logic [15:0] mask);
    int state;
    int previous;
    enter(mask);
    previous = S_RUN;
    do begin
      read_state(state);
      if (state < previous || state == S_ON_REQ)
        fail($sformatf("sequencer went from state %0d to %0d during power-off", previous, state));
      previous = state;
    end while (state != S_OFF);
    if (!pwr_req || !pwr_ack || !bank_holding || bank_held != u_ref.expected_bank_off())
      fail($sformatf("OFF reported with pwr_req %0d, pwr_ack %0d and bank mask %h held %0d, expected %h", pwr_req, pwr_ack, bank_held,
                     bank_holding, u_ref.expected_bank_off()));
    core_cycles(20);
    check_counters();
    reg_expect(A_STATUS, {16'h0, u_ref.expected_bank_off(), 3'b0, u_ref.skipped_any, 1'b0, 3'(S_OFF)}, 32'h0000_ff17);
  endtask

  task automatic wake();
    reg_write(A_CTRL, 32'h2);
    wait_state(S_RUN);
  endtask

  task automatic check_counters();
    int stray;
    stray = bogus_pct;
    bogus_pct = 0;
    core_cycles(30);
    moved_expect(A_MOVED_WAY, u_ref.moved_way, u_ref.moved_way_unsure);
    moved_expect(A_MOVED_FABRIC, u_ref.moved_fabric, u_ref.moved_fabric_unsure);
    reg_expect(A_BEAT_CORR, u_ref.beats_corr);
    reg_expect(A_BEAT_UNCORR, u_ref.beats_uncorr);
    reg_expect(A_DROPPED, dropped_expected > 16'hffff ? 16'hffff : dropped_expected);
    bogus_pct = stray;
  endtask

  task automatic moved_expect(input logic [11:0] addr, input int count, input int unsure);
    logic [31:0] data;
    reg_read(addr, data);
    if (int'(data) > count || int'(data) < count - unsure)
      fail($sformatf("register %h reads %0d, expected %0d (%0d of them commits that met an uncorrectable record)", addr, data, count,
                     unsure));
  endtask

  task automatic core_cycles(input int n);
    repeat (n)
      @(posedge clk_core);
  endtask

  // requests issued by the test itself
  function automatic void request(int c, int s, int way, int op);
    u_ref.posted.push_back('{channel: c, set: s, way: way, op: op});
  endfunction

  task automatic wait_requests(input int limit = 200000);
    longint start;
    start = cyc;
    while (u_ref.posted.size() != 0 || ch_q[0].size() != 0 || ch_q[1].size() != 0 || ch_valid[0] || ch_valid[1] || ch_granted[0].size() != 0
           || ch_granted[1].size() != 0 || ch_wait_done[0].size() != 0 || ch_wait_done[1].size() != 0
           || ch_release[0].size() != 0 || ch_release[1].size() != 0) begin
      @(posedge clk_core);
      if (cyc - start > limit)
        fail($sformatf("requests did not complete in %0d cycles", limit));
    end
  endtask

  task automatic wait_lookups();
    while (lk_valid || lk_inflight.size() != 0)
      @(posedge clk_core);
    core_cycles(2);
  endtask

  task automatic sweep();
    int mode;
    mode = lk_mode;
    sweep_next = 0;
    sweep_done = 0;
    lk_mode = 2;
    while (!sweep_done)
      @(posedge clk_core);
    lk_mode = 0;
    wait_lookups();
    lk_mode = mode;
  endtask

  task automatic wait_init();
    while (!init_seen)
      @(posedge clk_core);
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_aon_n = 1'b0;
    repeat (3)
      @(posedge clk_aon);
    @(negedge clk_aon);
    rst_aon_n = 1'b1;
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    wait_init();
    note("records initialized");
    wait_state(S_RUN);
    reg_write(A_IRQ_ENABLE, 32'h7);
    reg_write(A_IRQ_STATUS, 32'h7);
  endtask

  // a core reset alone, to start a round from empty records
  task automatic fresh_records();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(3);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_init();
    wait_state(S_RUN);
  endtask

  task automatic load_lines(input int first, input int last, input int dirty_per_set, input int full_every, input logic [15:0] mask);
    u_ref.plan_lines(first, last, dirty_per_set, full_every, mask);
    wait_requests();
  endtask

  function automatic int moves_done();
    return u_ref.moved_way + u_ref.moved_fabric;
  endfunction

  task automatic wait_moves(input int count);
    while (moves_done() < count)
      @(posedge clk_core);
  endtask

  task automatic pass();
    lk_mode = 0;
    traffic = 0;
    wait_lookups();
    wait_requests();
    $display("lookups %0d (busy %0d, checked after a pending update %0d), grants in relocation %0d, grants checked for latency %0d",
             lk_taken, u_ref.lookups_busy, u_ref.lookups_deferred, u_ref.grants_in_relocation, latency_checks);
    $display("scan orderings opened %0d (most per set %0d), fill retries %0d, moves %0d to ways and %0d to the fabric, stray beats %0d",
             u_ref.orderings_opened, u_ref.most_orderings, retries, u_ref.moved_way, u_ref.moved_fabric, dropped_expected);
    $display("lk_ready bubbles %0d, commits out of order in a set %0d, grants on lines with a move %0d, stale bank-off handshakes %0d",
             lk_bubbles, u_ref.commits_out_of_order, u_ref.grants_on_moved_lines, stale_starts);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs
  // their loops are kept rolled, since each copy of a waiting task adds much to the build

  task automatic run_workload();
    longint window_start;
    longint window_end;
    longint lookups_start;
    longint lookups_end;
    int moves_start;
    int moves_end;
    int total;
    power_on();
    load_lines(0, 1023, 2, 0, 16'h00ff);
    total = 2 * 1024;
    lk_mode = 1;
    traffic = 1;
    traffic_gap = 96;
    core_cycles(50);
    fork
      drain(16'h00ff);
      begin
        wait_moves(total / 4);
        window_start = cyc;
        lookups_start = lk_taken;
        moves_start = moves_done();
        wait_moves(3 * total / 4);
        window_end = cyc;
        lookups_end = lk_taken;
        moves_end = moves_done();
      end
    join
    traffic = 0;
    wait_requests();
    sweep();
    lk_mode = 1;
    wake();
    core_cycles(200);
    $display("FIGURE lookups_per_kcycle %0d", (lookups_end - lookups_start) * 1000 / (window_end - window_start));
    $display("FIGURE move_lines_per_kcycle %0d", longint'(moves_end - moves_start) * 1000 / (window_end - window_start));
    $display("FIGURE cycles %0d", cyc);
    pass();
  endtask

  task automatic run_idle();
    power_on();
    load_lines(0, 63, 2, 0, 16'h00ff);
    core_cycles(100);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    core_cycles(2200);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    pass();
  endtask

  task automatic run_latency();
    longint start;
    int first;
    int rate [2];
    int open [2];
    power_on();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      lat_min = round == 0 ? 64 : 128;
      lat_max = lat_min;
      if (round > 0)
        fresh_records();
      load_lines(0, 1023, 2, 0, 16'h00ff);
      lk_mode = 1;
      first = moves_done();
      fork
        drain(16'h00ff);
        begin
          wait_moves(first + 400);
          max_open = 0;
          start = cyc;
          wait_moves(first + 1600);
          rate[round] = int'(longint'(1200) * 1000 / (cyc - start));
          open[round] = max_open;
        end
      join
      sweep();
      wake();
    end
    $display("FIGURE move_lines_per_kcycle_latency64 %0d", rate[0]);
    $display("FIGURE move_lines_per_kcycle_latency128 %0d", rate[1]);
    $display("FIGURE moves_in_flight_latency128 %0d", open[1]);
    if (rate[1] >= rate[0])
      fail($sformatf("move rate did not fall with the longer read latency: %0d at 64, %0d at 128", rate[0], rate[1]));
    if (rate[1] * 100 < 85 * 1000 * open[1] / (128 + 16) || rate[1] * 100 > 115 * 1000 * open[1] / (128 + 16))
      fail($sformatf("move rate %0d per kcycle at 128 cycles is not in proportion to %0d moves in flight over the round trip",
                     rate[1], open[1]));
    pass();
  endtask

  task automatic run_hammer();
    int others;
    int bubbles;
    int way;
    longint start;
    longint taken;
    power_on();
    load_lines(0, 1023, 2, 0, 16'h00ff);
    hammer_bank = 0;
    lk_mode = 3;
    first_scan_at = -1;
    for (int b = 0; b < 8; b++)
      scan_moves_by_bank[b] = 0;
    fork
      drain(16'h00ff);
      begin
        while (first_scan_at < 0 || cyc - first_scan_at < 1500)
          @(posedge clk_core);
        others = 0;
        for (int b = 1; b < 8; b++) begin
          if (scan_moves_by_bank[b] == 0)
            fail($sformatf("no move from bank %0d sets in 1500 cycles of lookups hammering bank 0", b));
          others += scan_moves_by_bank[b];
        end
        $display("FIGURE hammer_other_bank_moves %0d", others);
      end
    join
    if (scan_moves_by_bank[0] == 0)
      fail("bank 0 sets never progressed under the hammer");
    lk_mode = 1;
    sweep();
    wake();

    // every lookup to one bank, bank by bank, first with no record access waiting
    fresh_records();
    load_lines(0, 63, 2, 0, 16'h00ff);
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++) begin
      lk_mode = 0;
      wait_lookups();
      core_cycles(40);
      hammer_bank = b;
      lk_mode = 6;
      bubbles = lk_bubbles;
      core_cycles(b == 0 ? 300 : 60);
      if (lk_bubbles != bubbles)
        fail($sformatf("lk_ready fell %0d times while no record access waited", lk_bubbles - bubbles));

      // a probe only reads its record, and a clean of a dirty line writes it too
      request(0, 8 + b, 0, 0);
      wait_requests(2000);
      core_cycles(60);
      if (lk_bubbles - bubbles != 1)
        fail($sformatf("a probe under lookups to bank %0d in every cycle took %0d lk_ready bubbles, expected 1", b,
                       lk_bubbles - bubbles));
      way = -1;
      for (int l = 0; l < 16; l++) begin
        if (way < 0 && u_ref.hyp[8 + b][0].dirty[l])
          way = l;
      end
      request(0, 8 + b, way, 1);
      wait_requests(2000);
      core_cycles(60);
      if (lk_bubbles - bubbles != 3)
        fail($sformatf("a probe and a clean under lookups to bank %0d in every cycle took %0d lk_ready bubbles, expected 3", b,
                       lk_bubbles - bubbles));
    end
    lk_mode = 0;
    wait_lookups();
    hammer_bank = 3;
    lk_mode = 6;

    // the scan and snoops wait on that bank together
    bubbles = lk_bubbles;
    start = cyc;
    taken = lk_taken;
    fork
      drain(16'h00ff);
      begin
        while (!(tp_drain_ack && u_ref.reloc_active))
          @(posedge clk_core);
        request(0, 19, 0, 0);
        request(0, 43, 1, 1);
        wait_requests(20000);
      end
    join
    if (lk_bubbles - bubbles < 128)
      fail($sformatf("lk_ready fell only %0d times while the scan read the 128 sets of the hammered bank", lk_bubbles - bubbles));
    $display("FIGURE one_bank_lookups_per_kcycle %0d", (lk_taken - taken) * 1000 / (cyc - start));
    lk_mode = 1;
    sweep();
    wake();

    // requests on moving lines in sets that the scan passed over, claimed until the scan takes them up again
    fresh_records();
    load_lines(0, 511, 2, 0, 16'h00ff);
    lk_mode = 0;
    wait_lookups();
    hammer_bank = 3;
    lk_mode = 6;
    long_done_set = 0;
    long_done_span = 1024;
    long_done_way = -1;
    long_done_delay = 300;
    passed_claims = 0;
    fork
      drain(16'h00ff);
      claim_passed_sets(3, 511);
    join
    long_done_set = -1;
    long_done_span = 1;
    $display("claims on sets that the scan passed over %0d", passed_claims);
    if (passed_claims < 8)
      fail($sformatf("only %0d requests were granted on a set that the scan had passed over", passed_claims));
    lk_mode = 1;
    sweep();
    wake();

    // passed-over sets claimed in every claim position as slots take them up
    fresh_records();
    load_lines(0, 255, 2, 0, 16'h00ff);
    lk_mode = 0;
    wait_lookups();
    front_set = 0;
    fork
      drain(16'h00ff);
      claim_at_take_up(3, 255);
    join
    $display("passed-over sets claimed at take-up, by claim position: %0d %0d %0d %0d %0d %0d %0d %0d", passed_at_position[0],
             passed_at_position[1], passed_at_position[2], passed_at_position[3], passed_at_position[4], passed_at_position[5],
             passed_at_position[6], passed_at_position[7]);
    for (int p = 0; p < 8; p++) begin
      if (passed_at_position[p] == 0)
        fail($sformatf("no claim in position %0d held a set that the scan had passed over", p));
    end
    lk_mode = 1;
    sweep();
    wake();
    pass();
  endtask

  // A set whose bank stays busy with lookups for eight cycles is passed over and taken up later. A request granted on
  // it meanwhile must hold the scan back until its done. A probe, or a fill that is retried because the way is not
  // retained, goes to a moving line in each of the four sets last passed, one request a set and the channels taken in
  // turn, so that a move allocated under any one claim is seen by the model. Lookups then leave the bank, because a
  // passed set is otherwise taken up only after an lk_ready bubble, when its read cannot follow at once.
  int passed_claims;

  task automatic claim_passed_sets(input int bank, input int last);
    int chosen [$];
    int way [$];
    int round;
    int channel;
    longint start;
    round = 0;
    while (!(tp_drain_ack && u_ref.reloc_active))
      @(posedge clk_core);
    while (!tp_off_req) begin
      hammer_bank = bank;
      lk_mode = 6;
      core_cycles(pick(100, 300));

      // the sets just behind the front that have had no read command
      chosen.delete();
      way.delete();
      for (int s = (front_set - 1) / 8 * 8 + bank; s >= 0 && chosen.size() < 4; s -= 8) begin
        if (s < front_set && s <= last && u_ref.hyp_count[s] == 1 && !u_ref.hyp[s][0].visited) begin
          for (int l = 0; l < 16; l++) begin
            if (u_ref.hyp[s][0].valid[l] && u_ref.hyp[s][0].dirty[l] && !u_ref.mask_copy[u_ref.hyp[s][0].remap[4*l +: 4]]
                && (chosen.size() == 0 || chosen[$] != s)) begin
              chosen.push_back(s);
              way.push_back(l);
            end
          end
        end
      end
      foreach (chosen[i]) begin
        channel = (i + round) % 2;
        request(channel, chosen[i], way[i], channel);
      end
      start = cyc;
      while ((u_ref.posted.size() != 0 || ch_q[0].size() != 0 || ch_q[1].size() != 0 || ch_valid[0] || ch_valid[1])
             && cyc - start < 40)
        @(posedge clk_core);
      lk_mode = 0;
      foreach (chosen[i]) begin
        if (u_ref.line_claimed[chosen[i] * 16 + way[i]] && u_ref.ring_of(u_ref.line_src_id[chosen[i] * 16 + way[i]]) < 0)
          passed_claims++;
      end
      round++;
      core_cycles(350);
    end
  endtask

  // A set that the scan passed over and that is claimed when a slot takes it up must wait for its done, whichever claim
  // position holds it. Held claims on four sets ahead of the front stop every slot, and the passed-over sets of the
  // hammered bank are claimed behind them. Once lookups leave, the claims ahead end one at a time, and each freed slot
  // takes up a claimed passed-over set while nothing else waits for a record bank, so a read issued at once would go.
  // The second round starts two positions on in each channel, so that its passed-over sets hold the other four.
  int held_lines [$];
  int passed_at_position [8];

  task automatic hold_claims(input int sets [$]);
    int way;
    int channel;
    longint start;
    channel = 0;
    foreach (sets[i]) begin
      way = -1;
      for (int l = 15; l >= 0; l--) begin
        if (u_ref.hyp[sets[i]][0].valid[l] && u_ref.hyp[sets[i]][0].dirty[l]
            && !u_ref.mask_copy[u_ref.hyp[sets[i]][0].remap[4*l +: 4]])
          way = l;
      end
      if (way >= 0) begin
        done_held[sets[i] * 16 + way] = 1;
        held_lines.push_back(sets[i] * 16 + way);
        request(channel, sets[i], way, channel);
        channel = 1 - channel;
      end
    end
    start = cyc;
    while ((u_ref.posted.size() != 0 || ch_q[0].size() != 0 || ch_q[1].size() != 0 || ch_valid[0] || ch_valid[1])
           && cyc - start < 40)
      @(posedge clk_core);
  endtask

  task automatic claim_at_take_up(input int bank, input int last);
    int ahead [$];
    int behind [$];
    int base [2];
    int line;
    int bubbles;
    longint command_at;
    longint start;
    foreach (passed_at_position[p])
      passed_at_position[p] = 0;
    while (!(tp_drain_ack && u_ref.reloc_active))
      @(posedge clk_core);
    base = ch_grants;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      hammer_bank = bank;
      lk_mode = 6;

      // two positions on from the last round
      for (int c = 0; c < 2; c++) begin
        while (ch_grants[c] % 4 != (base[c] + 2 * round) % 4) begin
          request(c, ahead[0], 0, c);
          wait_requests(2000);
        end
      end
      core_cycles(150);

      // four sets in a row outside the bank
      ahead.delete();
      for (int s = (front_set + 24) / 8 * 8 + bank + 1; ahead.size() < 4; s++)
        ahead.push_back(s);
      if (ahead[3] > last)
        fail($sformatf("round %0d of claims at take-up would reach set %0d, past the loaded sets", round, ahead[3]));
      held_lines.delete();
      hold_claims(ahead);
      if (held_lines.size() != 4)
        fail($sformatf("only %0d of the sets ahead of the front hold a line to move", held_lines.size()));

      // until the scan stops on them
      start = cyc;
      do begin
        bubbles = lk_bubbles;
        command_at = last_cmd_at;
        core_cycles(100);
        if (cyc - start > 5000)
          fail("the scan did not stop on the four held claims ahead of it");
      end while (lk_bubbles != bubbles || last_cmd_at != command_at);

      // the sets of the bank passed over on the way
      behind.delete();
      for (int s = ahead[0] - 1; s >= 0 && behind.size() < 4; s -= 8) begin
        if (u_ref.hyp_count[s] == 1 && !u_ref.hyp[s][0].visited)
          behind.push_back(s);
      end
      hold_claims(behind);
      foreach (held_lines[i]) begin
        line = held_lines[i];
        if (i >= 4 && u_ref.line_claimed[line] && !u_ref.hyp[line / 16][0].visited)
          passed_at_position[claim_position[line]]++;
      end
      lk_mode = 0;
      core_cycles(20);

      // each freed slot takes up a claimed passed-over set
      foreach (held_lines[i]) begin
        done_held[held_lines[i]] = 0;
        if (i < 4)
          core_cycles(80);
      end
      wait_requests(5000);
      core_cycles(50);
    end
  endtask

  task automatic run_stalls();
    int state;
    int moves_before;
    int out_of_order;
    longint start;
    power_on();
    lat_min = 20;
    lat_max = 260;
    reorder = 1;
    cmd_ready_pct = 55;
    dw_ready_pct = 45;
    credit_delay_max = 70;
    bogus_pct = 4;
    done_delay_max = 12;
    load_lines(0, 1023, 1, 8, 16'h0f0f);
    lk_mode = 1;
    traffic = 1;
    traffic_gap = 40;
    drain(16'h0f0f);
    traffic = 0;
    wait_requests();
    sweep();
    wake();

    // nothing moves while the ports hold still
    fresh_records();
    load_lines(0, 255, 2, 4, 16'h00ff);
    cmd_ready_pct = 0;
    dw_ready_pct = 0;
    credit_delay_max = 400;
    moves_before = moves_done();
    enter(16'h00ff);
    core_cycles(3000);
    read_state(state);
    if (state == S_OFF || state == S_OFF_REQ || moves_done() != moves_before)
      fail("relocation went ahead with dr_cmd_ready held low");
    cmd_ready_pct = 100;
    core_cycles(3000);
    read_state(state);
    if (state == S_OFF || state == S_OFF_REQ)
      fail("power-off went ahead with dw_ready held low and credits withheld");
    dw_ready_pct = 70;
    credit_delay_max = 30;
    wait_state(S_OFF);
    check_counters();
    sweep();
    wake();

    // read returns held back, then sent back to back in any order, with five moves in each set
    fresh_records();
    load_lines(0, 127, 5, 0, 16'h00ff);
    cmd_ready_pct = 100;
    dw_ready_pct = 100;
    credit_delay_max = 4;
    bogus_pct = 0;
    lat_min = 64;
    lat_max = 64;
    out_of_order = u_ref.commits_out_of_order;
    fork
      drain(16'h00ff);
      begin
        while (!u_ref.reloc_active)
          @(posedge clk_core);
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
          hold_returns = 1;
          start = cyc;
          while (rd_q.size() < 40 && cyc - start < 400)
            @(posedge clk_core);
          hold_returns = 0;
          core_cycles(90);
        end
      end
    join
    if (u_ref.commits_out_of_order == out_of_order)
      fail("no two moves of one set committed out of the order of their read commands");
    sweep();
    wake();
    pass();
  endtask

  task automatic run_collide();
    int s;
    int grants_before;
    power_on();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      if (round > 0)
        fresh_records();
      load_lines(0, 1023, 2, 6, round == 0 ? 16'h00ff : 16'h3c3c);
      lk_mode = 5;
      traffic = 2;
      traffic_gap = round == 0 ? 0 : 3;
      done_delay_max = round == 0 ? 2 : 9;
      lat_min = round == 0 ? 40 : 30;
      lat_max = 90;
      reorder = round == 1;
      drain(round == 0 ? 16'h00ff : 16'h3c3c);
      traffic = 0;
      wait_requests();
      lk_mode = 1;
      sweep();
      wake();
    end

    // one line on both channels in one cycle: the snoop goes first
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      request(0, 300 + i, 3, i % 3);
      request(1, 300 + i, 3, 1);
      wait_requests();
      request(1, 310 + i, 5, 1);
      request(1, 310 + i, 5, 2);
      request(0, 310 + i, 5, 0);
      wait_requests();
    end

    // a fill that follows a snoop of its line by up to four cycles waits for the snoop's done
    long_done_way = 3;
    long_done_delay = 24;
    /* verilator unroll_disable */
    for (int offset = 0; offset < 5; offset++) begin
      long_done_set = 320 + offset;
      ch_hold_until[1] = rpc_ref::NEVER;
      pair_lead = 0;
      pair_offset = offset;
      pair_armed = 1;
      request(0, 320 + offset, 3, 0);
      request(1, 320 + offset, 3, 1);
      wait_requests();
      if (last_grant_at[1] <= last_release_at[0])
        fail($sformatf("fill of set %0d way 3, presented %0d cycles after a snoop of the line, taken at cycle %0d before the snoop's done at cycle %0d",
                       320 + offset, offset, last_grant_at[1], last_release_at[0]));
    end
    long_done_set = -1;

    // a fill and a clean of two lines of one set close together, with lookups on the set's bank
    hammer_bank = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      s = 400 + 8 * i;
      request(0, s, 0, 2);
      request(1, s, 1, 1);
      wait_requests();
      lk_mode = 3;
      pair_lead = i % 2;
      pair_offset = i / 2;
      ch_hold_until[1 - pair_lead] = rpc_ref::NEVER;
      pair_armed = 1;
      request(1, s, 0, 0);
      request(0, s, 1, 1);
      wait_requests();
      lk_mode = 0;
      wait_lookups();

      // both updates must be in the record
      focus_set = s;
      focus_way = -1;
      focus_count = 16;
      lk_mode = 4;
      while (focus_count != 0)
        @(posedge clk_core);
      lk_mode = 0;
      request(0, s, 0, 0);
      request(0, s, 1, 0);
      wait_requests();
      wait_lookups();
    end
    pair_lead = 0;

    // a snoop still reading a retained way holds back the scan of its set, whose only free way it empties
    fresh_records();
    s = 9;
    /* verilator unroll_disable */
    for (int l = 0; l < 8; l++)
      request(1, s, l, l == 7 ? 1 : 0);
    request(1, s, 12, 1);
    wait_requests();
    long_done_set = s;
    long_done_way = 7;
    long_done_delay = 1500;
    request(0, s, 7, 2);
    while (ch_wait_done[0].size() == 0)
      @(posedge clk_core);
    guard_set = s;
    guard_phys = int'(u_ref.hyp[s][0].remap[4*7 +: 4]);
    guard_done_at = -1;
    guard_read_at = -1;
    guard_write_at = -1;
    lk_mode = 1;
    drain(16'h00ff);
    if (guard_read_at < 0 || guard_read_at <= guard_done_at)
      fail($sformatf("set %0d: move read at cycle %0d, with the snoop's done at cycle %0d", s, guard_read_at, guard_done_at));
    if (guard_write_at < 0 || guard_write_at <= guard_done_at)
      fail($sformatf("set %0d: physical way %0d written at cycle %0d, with the snoop's done at cycle %0d", s, guard_phys,
                     guard_write_at, guard_done_at));
    guard_set = -1;
    long_done_set = -1;
    sweep();
    wake();

    // snoops that hold their claims through ENTER, with their dones spread out, hold back the scan of each set in turn
    fresh_records();
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      request(1, 20 + i, 9, 1);
      request(1, 20 + i, 10, 0);
    end
    wait_requests();
    long_done_set = 20;
    long_done_span = 4;
    long_done_way = -1;
    long_done_delay = 2500;
    long_done_step = 400;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      request(0, 20 + i, i, 0);
    while (ch_wait_done[0].size() < 4)
      @(posedge clk_core);
    lk_mode = 1;
    drain(16'h00ff);
    long_done_set = -1;
    long_done_span = 1;
    long_done_step = 0;
    sweep();
    wake();

    // snoops on each move's source and target, fills on a free way of its set, lookups of the source across the commit
    fresh_records();
    load_lines(0, 255, 3, 0, 16'h00ff);
    grants_before = u_ref.grants_on_moved_lines;
    chase_count = 40;
    lk_mode = 7;
    drain(16'h00ff);
    chase_count = 0;
    lk_mode = 1;
    wait_requests();
    if (u_ref.grants_on_moved_lines - grants_before < 16)
      fail($sformatf("only %0d requests met a line with a move in flight", u_ref.grants_on_moved_lines - grants_before));
    sweep();
    wake();
    pass();
  endtask

  // arms a record error at one bit, or at two adjacent bits, of the next write of a set
  task automatic inject(input int s, input int position, input bit double_error);
    logic [1:0] resp;
    axi_write(A_INJECT, {1'b0, 7'(position), 7'h0, double_error, 6'h0, 10'(s)}, 4'hf, resp);
    if (resp !== OKAY)
      fail($sformatf("INJECT write for set %0d bit %0d refused", s, position));
    u_ref.arm_injection(s, double_error);
  endtask

  // the way whose remap, valid or dirty field holds a record bit
  function automatic int field_way(int position);
    if (position < 64)
      return position / 4;
    return position % 16;
  endfunction

  task automatic focus_lookups(input int s, input int way, input int count);
    focus_set = s;
    focus_way = way;
    focus_count = count;
    lk_mode = 4;
    while (focus_count != 0)
      @(posedge clk_core);
    lk_mode = 0;
    wait_lookups();
    focus_way = -1;
  endtask

  // a record error read by lookups, snoops and a fill, then written away by the fill
  task automatic record_error_case(input int s, input int position, input bit double_error);
    int way;
    int other;
    logic [31:0] corr_start;
    logic [31:0] uncorr_start;
    logic [31:0] corr_end;
    logic [31:0] uncorr_end;
    int reads;
    way = field_way(position);
    other = (way + 5) % 16;
    request(1, s, way, 1);
    request(1, s, other, 0);
    wait_requests();
    inject(s, position, double_error);
    request(1, s + 128, way, 1);
    wait_requests();
    request(1, s, (way + 9) % 16, pick(0, 1));
    wait_requests();
    core_cycles(10);
    reg_read(A_REC_CORR, corr_start);
    reg_read(A_REC_UNCORR, uncorr_start);

    // lookups, two probes and a mark dirty, each reading the record once
    focus_lookups(s, way, 2);
    focus_lookups(s, -1, 2);
    request(0, s, way, 0);
    request(1, s, other, 2);
    wait_requests();
    request(0, s, way, 3);
    wait_requests();
    focus_lookups(s, way, 1);
    core_cycles(10);
    reg_read(A_REC_CORR, corr_end);
    reg_read(A_REC_UNCORR, uncorr_end);

    // a single error is gone once the mark dirty rewrites the record, since the injection is used up
    reads = double_error ? 8 : 6;
    if (corr_end - corr_start != (double_error ? 0 : reads) || uncorr_end - uncorr_start != (double_error ? reads : 0))
      fail($sformatf("set %0d with a %s error at record bit %0d: REC_CORR rose by %0d and REC_UNCORR by %0d, expected %0d reads counted as %s",
                     s, double_error ? "double" : "single", position, corr_end - corr_start, uncorr_end - uncorr_start, reads,
                     double_error ? "uncorrectable" : "corrected"));
  endtask

  task automatic run_ecc();
    logic [31:0] counter_start;
    logic [31:0] counter_end;
    logic [31:0] data;
    logic [1:0] resp;
    int doubles [8];
    int scan_bits [6];
    int targets [9];
    int s;
    power_on();

    // single error on a record
    request(1, 37, 3, 1);
    wait_requests();
    axi_write(A_INJECT, 32'd37, 4'hf, resp);
    if (resp !== OKAY)
      fail("INJECT write refused");
    u_ref.arm_injection(37, 0);
    request(1, 37, 5, 1);
    wait_requests();
    core_cycles(40);
    reg_read(A_REC_CORR, counter_start);
    focus_set = 37;
    focus_count = 12;
    lk_mode = 4;
    while (focus_count != 0)
      @(posedge clk_core);
    lk_mode = 0;
    wait_lookups();
    core_cycles(20);
    reg_read(A_REC_CORR, counter_end);
    if (counter_end - counter_start != 12)
      fail($sformatf("REC_CORR rose by %0d over 12 lookups of a set with a single-bit record error", counter_end - counter_start));
    request(0, 37, 3, 1);
    wait_requests();
    reg_expect(A_INJECT, 0);

    // a later injection replaces an armed one
    reg_write(A_INJECT, 32'h0001_0000 | 32'd41);
    reg_write(A_INJECT, 32'd42);
    u_ref.arm_injection(42, 0);
    request(1, 41, 6, 1);
    request(1, 42, 6, 1);
    wait_requests();
    core_cycles(20);
    focus_set = 41;
    focus_count = 4;
    lk_mode = 4;
    while (focus_count != 0)
      @(posedge clk_core);
    lk_mode = 0;
    wait_lookups();

    // a single error at every record bit, each in its own set
    /* verilator unroll_disable */
    for (int position = 0; position < 128; position++)
      record_error_case(512 + position, position, 0);

    // double errors, the last one wrapping from bit 127 to bit 0
    doubles = '{7, 60, 71, 88, 100, 119, 126, 127};
    /* verilator unroll_disable */
    foreach (doubles[i])
      record_error_case(768 + i, doubles[i], 1);
    reg_write(A_IRQ_STATUS, 32'h4);

    // double error on a record ahead of a snoop, a fill and ENTER
    request(1, 100, 9, 1);
    request(1, 100, 2, 0);
    wait_requests();
    axi_write(A_INJECT, 32'h0001_0000 | 32'd100, 4'hf, resp);
    if (resp !== OKAY)
      fail("INJECT write refused");
    u_ref.arm_injection(100, 1);
    request(1, 100, 11, 1);
    wait_requests();
    core_cycles(40);
    reg_read(A_REC_UNCORR, counter_start);
    focus_set = 100;
    focus_count = 9;
    lk_mode = 4;
    while (focus_count != 0)
      @(posedge clk_core);
    lk_mode = 0;
    wait_lookups();
    core_cycles(20);
    reg_read(A_REC_UNCORR, counter_end);
    if (counter_end - counter_start != 9)
      fail($sformatf("REC_UNCORR rose by %0d over 9 lookups of an uncorrectable set", counter_end - counter_start));
    reg_read(A_IRQ_STATUS, data);
    if (!data[2] || !cfg_irq)
      fail($sformatf("IRQ_STATUS %h and cfg_irq %0d after uncorrectable record reads", data, cfg_irq));
    request(0, 100, 9, 2);
    request(1, 100, 12, 1);
    request(1, 100, 2, 2);
    wait_requests();
    reg_write(A_IRQ_STATUS, 32'h4);
    reg_expect(A_IRQ_STATUS, 0, 32'h4);

    // read beats with single and double errors during relocation
    load_lines(0, 511, 2, 32, 16'h00ff);
    beat_error_pct = 60;
    beat_error_kind = 4;
    lk_mode = 1;
    drain(16'h00ff);
    reg_read(A_STATUS, data);
    if (!data[4] || data[15:8] != 8'h00)
      fail($sformatf("STATUS %h: relocation skipped the uncorrectable set, so no bank may be turned off", data));
    reg_read(A_IRQ_STATUS, data);
    if (data[2:0] != 3'b101)
      fail($sformatf("IRQ_STATUS %h after OFF with uncorrectable reads, expected bits 0 and 2", data));
    beat_error_pct = 0;
    sweep();
    wake();

    // moved lines read back, the poisoned ones as uncorrectable
    u_ref.plan_probes(0, 63);
    wait_requests();

    // single errors that the scan read meets first, then the commit of the set's one move
    fresh_records();
    lk_mode = 0;
    scan_bits = '{5, 30, 55, 75, 90, 125};
    /* verilator unroll_disable */
    foreach (scan_bits[i]) begin
      inject(300 + i, scan_bits[i], 0);
      request(1, 300 + i, i < 4 ? 8 + i : 9 + i, 1);
      wait_requests();
    end

    // sets whose only free retained way is one logical way, so its move must go there and the next to the fabric
    targets = '{12, 0, 1, 2, 3, 4, 5, 6, 7};
    /* verilator unroll_disable */
    foreach (targets[i]) begin
      s = 400 + i;
      /* verilator unroll_disable */
      for (int l = 0; l < 8; l++) begin
        if (l != targets[i])
          request(1, s, l, l % 2);
      end
      if (targets[i] != 12)
        request(1, s, 12, 0);
      request(1, s, 9, 1);
      request(1, s, 14, 1);
      wait_requests();
    end

    // the scan read's write of set 200 takes a double injection, so the commit of its move meets an uncorrectable record
    request(1, 200, 10, 0);
    request(1, 200, 11, 1);
    wait_requests();
    axi_write(A_INJECT, 32'h0001_0000 | 32'd200, 4'hf, resp);
    if (resp !== OKAY)
      fail("INJECT write refused");
    u_ref.arm_injection(200, 1);
    drain(16'h10ff);
    if (u_ref.moved_way_unsure != 1)
      fail("the move of set 200 did not commit on an uncorrectable record");
    reg_expect(A_REC_UNCORR, 1);
    reg_expect(A_REC_CORR, 2 * $size(scan_bits));
    foreach (targets[i]) begin
      if (u_ref.hyp[400 + i][0].remap[4*targets[i] +: 4] != 4'd9 && u_ref.hyp[400 + i][0].remap[4*targets[i] +: 4] != 4'd14)
        fail($sformatf("set %0d: no dirty line was moved into logical way %0d, its only free retained way", 400 + i, targets[i]));
    end
    reg_read(A_STATUS, data);
    if (!data[4] || data[15:8] != 8'h00 || last_bank_off != 8'h00)
      fail($sformatf("STATUS %h and bank mask %h after a commit met an uncorrectable record, expected a skipped set and no bank off",
                     data, last_bank_off));
    reg_read(A_IRQ_STATUS, data);
    if (!data[2])
      fail($sformatf("IRQ_STATUS %h after a commit met an uncorrectable record", data));
    sweep();
    wake();
    request(0, 200, 11, 0);
    request(1, 200, 11, 2);
    wait_requests();

    // INJECT writes that arrive while the set of the previous injection is being written
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 24; n++) begin
        request(1, 900, n % 16, 0);
        request(0, 900, (n + 8) % 16, 2);
      end
      inject(900, 40 + i, 0);
      core_cycles(pick(0, 3));
      inject(901 + i, 70 + i, 1);
      wait_requests();

      // the injection must have waited for the next write of its own set
      request(1, 901 + i, 2, 1);
      wait_requests();
      request(0, 901 + i, 2, 0);
      wait_requests();
    end
    pass();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] unmapped [5];
    power_on();
    reg_expect(A_ID, 32'h5250_4301);
    reg_expect(A_CTRL, 0);
    reg_expect(A_RETAIN, 32'h0000_ffff);
    reg_expect(A_STATUS, S_RUN, 32'h17);
    reg_expect(A_IRQ_ENABLE, 32'h7);
    /* verilator unroll_disable */
    for (int order = 0; order < 3; order++) begin
      axi_write(A_RETAIN, 32'h0000_1234 + order, 4'hf, resp, order);
      if (resp !== OKAY)
        fail("RETAIN write refused in RUN");
      reg_expect(A_RETAIN, 32'h0000_1234 + order);
    end
    /* verilator unroll_disable */
    for (int strobes = 0; strobes < 15; strobes++) begin
      reg_write(A_RETAIN, 32'h0000_5555, OKAY, 4'(strobes));
      reg_expect(A_RETAIN, 32'h0000_1236);
    end
    reg_write(A_IRQ_ENABLE, 32'hffff_ffff);
    reg_expect(A_IRQ_ENABLE, 32'h7);
    reg_write(A_IRQ_ENABLE, 32'h0);
    reg_expect(A_IRQ_ENABLE, 32'h0);

    // unmapped offsets
    unmapped = '{12'h01c, 12'h03c, 12'h040, 12'h800, 12'hffc};
    /* verilator unroll_disable */
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      if (data != 0)
        fail($sformatf("unmapped read of %h returned %h", unmapped[i], data));
      reg_write(unmapped[i], 32'hffff_ffff, SLVERR);
    end
    axi_write(A_ID, 32'h0, 4'hf, resp);
    reg_expect(A_ID, 32'h5250_4301);

    // CTRL refused outside its states
    reg_write(A_CTRL, 32'h3, SLVERR);
    reg_write(A_CTRL, 32'h2, SLVERR);
    reg_write(A_CTRL, 32'h1, OKAY, 4'h3);
    core_cycles(100);
    reg_expect(A_STATUS, S_RUN, 32'h7);
    reg_expect(A_CTRL, 0);

    // INJECT reads 0 and is used by the next write of its set
    reg_write(A_INJECT, 32'd5);
    u_ref.arm_injection(5, 0);
    reg_expect(A_INJECT, 0);
    request(1, 5, 1, 1);
    wait_requests();

    // interrupts for OFF and RUN, level and clear
    load_lines(0, 127, 2, 8, 16'h0ff0);
    reg_write(A_IRQ_STATUS, 32'h7);
    reg_write(A_IRQ_ENABLE, 32'h1);
    drain(16'h0ff0);
    reg_write(A_CTRL, 32'h1, SLVERR);
    reg_write(A_CTRL, 32'h3, SLVERR);
    reg_write(A_RETAIN, 32'h0, SLVERR);
    reg_expect(A_RETAIN, 32'h0000_0ff0);
    reg_read(A_IRQ_STATUS, data);
    if (data[0] != 1'b1 || !cfg_irq)
      fail($sformatf("IRQ_STATUS %h cfg_irq %0d in OFF with the OFF source enabled", data, cfg_irq));
    reg_write(A_IRQ_STATUS, 32'h1);
    core_cycles(8);
    reg_expect(A_IRQ_STATUS, 0, 32'h1);
    if (cfg_irq)
      fail("cfg_irq high after IRQ_STATUS was cleared");
    reg_write(A_IRQ_ENABLE, 32'h2);
    wake();
    core_cycles(8);
    reg_read(A_IRQ_STATUS, data);
    if (data[1] != 1'b1 || !cfg_irq)
      fail($sformatf("IRQ_STATUS %h cfg_irq %0d after returning to RUN", data, cfg_irq));
    reg_write(A_IRQ_ENABLE, 32'h0);
    core_cycles(4);
    if (cfg_irq)
      fail("cfg_irq high with every source disabled");
    reg_write(A_IRQ_STATUS, 32'h2);
    reg_expect(A_IRQ_STATUS, 0, 32'h2);
    reg_write(A_CTRL, 32'h2, SLVERR);
    check_counters();

    // the counters saturate, shown on DROPPED with a stray beat in nearly every cycle
    bogus_pct = 100;
    while (dropped_expected < 65600)
      @(posedge clk_core);
    bogus_pct = 0;
    core_cycles(10);
    reg_expect(A_DROPPED, 32'h0000_ffff);
    check_counters();
    pass();
  endtask

  // a core reset in a cycle in which a ready is high, with accesses in the first cycle after
  task automatic reset_core_at_ready();
    int tries;
    tries = 0;
    request(0, pick(0, 1023), pick(0, 15), 0);
    @(negedge clk_core);
    while (!(sn_valid && sn_ready) && tries < 400) begin
      @(negedge clk_core);
      tries++;
    end
    if (!lk_ready && !(sn_valid && sn_ready))
      fail("no ready high to reset on");
    reset_core_with_access();
  endtask

  // a core reset now, with a lookup, a snoop and a fill in the first cycle after it
  task automatic reset_core_with_access();
    rst_core_n = 1'b0;
    core_cycles(6);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    first_access = 1;
    watch_set = 17;
    watch_way = 9;
    watch_retry = -1;
    request(1, 17, 9, 1);
    request(0, 18, 2, 0);
    lk_mode = 0;
    core_cycles(2);
    first_access = 0;
    wait_init();
  endtask

  task automatic run_reset_core();
    int targets [5];
    int target;
    int delays [7];
    power_on();
    tp_ack_delay = 30;
    targets = '{S_SCAN, S_FLUSH, S_OFF_REQ, S_OFF, S_ON_REQ};
    /* verilator unroll_disable */
    foreach (targets[i]) begin
      target = targets[i];
      if (target == S_FLUSH)
        load_lines(0, 15, 1, 0, 16'h00ff);
      else
        load_lines(0, 1023, 1, 0, 16'h00ff);
      lk_mode = 1;
      traffic = 1;
      traffic_gap = 20;
      if (target == S_FLUSH)
        dw_ready_pct = 0;
      if (target == S_OFF_REQ)
        pwr_hold_low = 1;
      if (target == S_ON_REQ)
        pwr_hold_high = 1;
      enter(16'h00ff);
      if (target == S_ON_REQ) begin
        wait_state(S_OFF);
        reg_write(A_CTRL, 32'h2);
      end
      wait_state(target);
      if (target == S_OFF_REQ) begin
        while (!pwr_req)
          @(posedge clk_core);
      end
      reset_core_at_ready();
      recover(16'h00ff);
      lk_mode = 1;
      core_cycles(50);
      lk_mode = 0;
      wait_lookups();
    end

    // a core reset as the bank-off request crosses to the always-on side, from inside its synchronizer
    // to just after pwr_ack rose, each followed by a power-off that must turn the banks off
    delays = '{2, 30, 60, 90, 120, -1, -2};
    tp_ack_delay = 4;
    /* verilator unroll_disable */
    foreach (delays[i]) begin
      load_lines(0, 63, 1, 0, 16'h00ff);
      lk_mode = 1;
      enter(16'h00ff);
      @(negedge clk_core);
      while (!tp_off_ack)
        @(negedge clk_core);
      if (delays[i] >= 0)
        core_cycles(delays[i]);
      else if (delays[i] == -1)
        wait (pwr_req);
      else
        wait (pwr_ack);
      @(negedge clk_core);
      note($sformatf("core reset with pwr_req %0d and pwr_ack %0d", pwr_req, pwr_ack));
      reset_core_with_access();
      recover(16'h00ff);
      load_lines(0, 63, 1, 0, 16'h00ff);
      lk_mode = 1;
      drain(16'h00ff);
      wake();
    end
    if (stale_starts == 0)
      fail("no core reset caught the bank-off request on its way into the always-on side");

    // a core reset with writeback credits outstanding and half a line sent
    load_lines(0, 255, 2, 0, 16'h0001);
    credit_delay_max = 60;
    enter(16'h0001);
    @(negedge clk_core);
    while (!(wb_half_line && fabric_out >= 2 && wb_beats >= 16))
      @(negedge clk_core);
    reset_core_with_access();
    recover(16'h0001);

    // the block starts again from 8 credits
    load_lines(0, 127, 2, 0, 16'h0001);
    hold_credits = 1;
    enter(16'h0001);
    while (wb_beats < 8)
      @(posedge clk_core);
    core_cycles(500);
    if (wb_beats != 8)
      fail($sformatf("%0d writeback beats sent after a core reset with no credit returned, expected 8", wb_beats));
    hold_credits = 0;
    wait_state(S_OFF);
    check_counters();
    wake();
    pass();
  endtask

  task automatic recover(input logic [15:0] mask);
    dw_ready_pct = 100;
    pwr_hold_low = 0;
    pwr_hold_high = 0;
    traffic = 0;
    wait_requests();
    if (watch_retry != 1)
      fail("the fill presented in the first cycle after rst_core_n was not retried");
    watch_set = -1;
    wait_state(S_RUN);
    check_counters();
    reg_expect(A_REC_CORR, 0);
    reg_expect(A_RETAIN, {16'h0, mask});
    reg_expect(A_IRQ_ENABLE, 32'h7);
  endtask

  task automatic run_reset_cfg();
    logic [31:0] data;
    int accepted_at;
    bit aw_taken;
    bit w_taken;
    power_on();

    // mask writes refused after RUN, state by state
    load_lines(0, 255, 1, 0, 16'h00ff);
    hold_drain_low = 1;
    enter(16'h00ff);
    wait_state(S_QUIESCE);
    reg_write(A_RETAIN, 32'h0, SLVERR);
    hold_drain_low = 0;
    wait_state(S_SCAN, 20000);
    reg_write(A_RETAIN, 32'h0, SLVERR);
    hold_off_low = 1;
    wait_state(S_OFF_REQ);
    reg_write(A_RETAIN, 32'h0, SLVERR);
    hold_off_low = 0;
    wait_state(S_OFF);
    reg_write(A_RETAIN, 32'h0, SLVERR);
    pwr_hold_high = 1;
    reg_write(A_CTRL, 32'h2);
    wait_state(S_ON_REQ);
    reg_write(A_RETAIN, 32'h0, SLVERR);
    pwr_hold_high = 0;
    wait_state(S_RUN);
    reg_expect(A_RETAIN, 32'h0000_00ff);

    /* verilator unroll_disable */
    for (int target = S_SCAN; target <= S_FLUSH; target++) begin
      fresh_records();
      if (target == S_SCAN) begin
        load_lines(0, 1023, 1, 0, 16'h00ff);
      end else begin
        load_lines(0, 15, 1, 0, 16'h00ff);
        dw_ready_pct = 0;
      end
      lk_mode = 1;
      enter(16'h00ff);
      wait_state(target);
      if (target == S_FLUSH)
        reg_write(A_RETAIN, 32'h0, SLVERR);

      // in FLUSH the reset also catches a write whose response is still owed
      if (target == S_FLUSH) begin
        @(negedge clk_core);
        s_axi_awaddr = A_IRQ_ENABLE;
        s_axi_wdata = 32'h7;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        while (s_axi_awvalid || s_axi_wvalid) begin
          @(posedge clk_cfg);
          aw_taken = s_axi_awvalid && s_axi_awready;
          w_taken = s_axi_wvalid && s_axi_wready;
          @(negedge clk_core);
          if (aw_taken)
            s_axi_awvalid = 1'b0;
          if (w_taken)
            s_axi_wvalid = 1'b0;
        end
        while (!s_axi_bvalid)
          @(negedge clk_core);
      end

      // reset while a read is offered and arready is high, just before the edge that would take it
      @(negedge clk_cfg);
      @(negedge clk_core);
      s_axi_araddr = A_STATUS;
      s_axi_arvalid = 1'b1;
      #0.01;
      while (!s_axi_arready) begin
        @(negedge clk_cfg);
        @(negedge clk_core);
        #0.01;
      end
      rst_cfg_n = 1'b0;
      @(posedge clk_cfg);
      if (s_axi_arready || s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or valid high during rst_cfg_n");
      @(negedge clk_core);
      s_axi_arvalid = 1'b0;
      repeat (3)
        @(posedge clk_cfg);
      if (s_axi_arready || s_axi_rvalid || cfg_irq)
        fail("AXI ready, rvalid or cfg_irq high during rst_cfg_n");

      // a read in the first clk_cfg cycle after the reset
      @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      s_axi_araddr = A_RETAIN;
      s_axi_arvalid = 1'b1;
      accepted_at = 0;
      for (int edge_count = 1; edge_count <= 6 && accepted_at == 0; edge_count++) begin
        @(posedge clk_cfg);
        if (s_axi_arready)
          accepted_at = edge_count;
      end
      @(negedge clk_core);
      s_axi_arvalid = 1'b0;
      if (accepted_at != 3)
        fail($sformatf("read presented in the first clk_cfg cycle after rst_cfg_n was taken at edge %0d, expected edge 3", accepted_at));
      if (s_axi_bvalid)
        fail("write response of a transfer cut by rst_cfg_n still offered");
      s_axi_rready = 1'b1;
      do
        @(posedge clk_cfg);
      while (!(s_axi_rvalid && s_axi_rready));
      data = s_axi_rdata;
      @(negedge clk_core);
      s_axi_rready = 1'b0;
      if (data != 32'h0000_ffff || s_axi_rresp != OKAY)
        fail($sformatf("RETAIN reads %h after rst_cfg_n, expected ffff", data));
      reg_expect(A_IRQ_ENABLE, 0);
      reg_expect(A_IRQ_STATUS, 0);
      dw_ready_pct = 100;
      wait_state(S_OFF);
      if (last_bank_off != 8'hf0)
        fail($sformatf("power-off after rst_cfg_n used bank mask %h, expected f0 from the copied mask", last_bank_off));
      sweep();
      wake();
      reg_write(A_IRQ_ENABLE, 32'h7);
    end
    pass();
  endtask

  task automatic run_reset_aon();
    int state;
    logic [31:0] data;
    power_on();
    load_lines(0, 255, 2, 0, 16'h00ff);
    lk_mode = 1;
    drain(16'h00ff);
    if (!pwr_req)
      fail("pwr_req low in OFF");
    reg_write(A_IRQ_STATUS, 32'h7);
    pwr_hold_high = 1;
    @(negedge clk_aon);
    rst_aon_n = 1'b0;
    repeat (3)
      @(posedge clk_aon);
    @(negedge clk_aon);
    rst_aon_n = 1'b1;
    pwr_hold_high = 0;
    pwr_drop = 1;
    @(posedge clk_aon);
    read_state(state);
    if (state != S_OFF_REQ && state != S_OFF)
      fail($sformatf("STATUS %0d after rst_aon_n in OFF", state));
    wait_state(S_OFF_REQ, 20000);
    wait_state(S_OFF, 20000);
    if (!pwr_req || last_bank_off != 8'hf0)
      fail("handshake not repeated with the same bank mask after rst_aon_n");
    reg_read(A_IRQ_STATUS, data);
    if (!data[0])
      fail("OFF reached again after rst_aon_n without setting IRQ_STATUS bit 0");
    sweep();
    wake();
    pass();
  endtask

  // ENTER is not timed against the return to RUN, since no port can tell the edge detect on cfg_enter from a level. The
  // register block raises cfg_enter for two clk_core cycles only while seq_in_run is high, and the sequencer leaves RUN
  // on the first of them (a core reset instead holds it in ON_REQ for at least 256 cycles), so the second never finds
  // it in RUN.
  task automatic run_exit_enter();
    int state;
    int way;
    logic [1:0] resp;
    power_on();
    load_lines(0, 511, 2, 0, 16'h00ff);
    lk_mode = 1;
    drain(16'h00ff);
    hold_acks_high = 1;
    reg_write(A_CTRL, 32'h2);
    while (pwr_req || pwr_ack)
      @(posedge clk_core);
    while (tp_drain_req || tp_off_req)
      @(posedge clk_core);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      axi_write(A_CTRL, 32'h1, 4'hf, resp);
      if (resp !== SLVERR)
        fail("ENTER accepted while the tag pipeline still held tp_drain_ack");
      read_state(state);
      if (state != S_ON_REQ)
        fail($sformatf("left ON_REQ (state %0d) with tp_drain_ack still high", state));
      core_cycles(100);
    end
    hold_acks_high = 0;
    wait_state(S_RUN);

    // a store to a non-retained way still writing when ENTER comes
    way = -1;
    for (int l = 0; l < 16; l++) begin
      if (way < 0 && !u_ref.hyp[700][0].valid[l] && !u_ref.mask_copy[u_ref.hyp[700][0].remap[4*l +: 4]])
        way = l;
    end
    long_done_set = 700;
    long_done_way = way;
    request(1, 700, way, 1);
    while (ch_wait_done[1].size() == 0)
      @(posedge clk_core);
    enter(16'h00ff);
    wait_state(S_OFF);
    long_done_set = -1;
    if (u_ref.hyp[700][0].valid[way] && !u_ref.mask_copy[u_ref.hyp[700][0].remap[4*way +: 4]])
      fail("the store in flight at ENTER was left in a way that is turned off");
    sweep();
    wake();
    fresh_records();
    flush_snoops();
    pass();
  endtask

  // probes of valid retained lines in every cycle that the channel allows, from ENTER until tp_off_req
  task automatic flush_snoops();
    logic [15:0] mask;
    int granted;
    longint start;
    mask = 16'h00ff;
    load_lines(0, 255, 2, 8, mask);

    // one move in each of the last sets scanned, so that FLUSH holds lock entries for a read round trip with no commit
    // in the update pipeline
    load_lines(1016, 1023, 1, 0, mask);
    stream_lines.delete();
    for (int s = 0; s < 1024; s++) begin
      for (int l = 0; l < 16; l++) begin
        if (u_ref.hyp[s][0].valid[l] && mask[u_ref.hyp[s][0].remap[4*l +: 4]])
          stream_lines.push_back(s * 16 + l);
      end
    end

    // a done goes out in the cycle after it falls due, so this gives 8 to 12 cycles after the response
    done_delay_min = 7;
    done_delay_max = 11;
    lookup_pct = 30;
    lk_mode = 8;
    stream_watch = 1;
    fork
      drain(mask);
      begin
        while (!u_ref.reloc_active)
          @(posedge clk_core);
        start = cyc;
        granted = ch_grants[0];

        // The scan's four slots spend eight cycles on each record read, so the 1,024 sets take at least 2,048 cycles,
        // and the 520 moves at one line per two cycles fit within them. The bound is about twice that, because
        // lookups and snoops take the record banks too.
        while (!tp_off_req) begin
          if (cyc - start > 5000)
            fail($sformatf("tp_off_req still low %0d cycles after ENTER, with %0d snoops on retained lines granted since", cyc - start,
                           ch_grants[0] - granted));
          @(posedge clk_core);
        end
        $display("tp_off_req rose %0d cycles after ENTER, %0d snoops granted in between", cyc - start, ch_grants[0] - granted);
        stream_lines.delete();
      end
    join
    done_delay_min = 1;
    done_delay_max = 3;
    lk_mode = 1;
    wait_requests();
    sweep();
    wake();
  endtask

  initial begin
    @(posedge clk_core);
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "latency": run_latency();
      "hammer": run_hammer();
      "stalls": run_stalls();
      "collide": run_collide();
      "ecc": run_ecc();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_aon": run_reset_aon();
      "exit_enter": run_exit_enter();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
