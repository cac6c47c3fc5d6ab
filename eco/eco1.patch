--- a/rtl/rpc.sv
+++ b/rtl/rpc.sv
@@ -173,6 +173,7 @@
   logic        seq_evt_off;
   logic        seq_evt_run;
   logic        seq_evt_error;
+  logic        seq_evt_drop;
   logic [7:0]  seq_bank_off;
   logic [15:0] cnt_rec_corr;
   logic [15:0] cnt_rec_uncorr;
@@ -604,6 +605,7 @@
     .seq_evt_off      (seq_evt_off),
     .seq_evt_run      (seq_evt_run),
     .seq_evt_error    (seq_evt_error),
+    .seq_evt_drop     (seq_evt_drop),
     .seq_bank_off     (seq_bank_off),
     .cnt_rec_corr     (cnt_rec_corr),
     .cnt_rec_uncorr   (cnt_rec_uncorr),
@@ -648,6 +650,7 @@
     .seq_evt_off      (seq_evt_off),
     .seq_evt_run      (seq_evt_run),
     .seq_evt_error    (seq_evt_error),
+    .seq_evt_drop     (seq_evt_drop),
     .seq_bank_off     (seq_bank_off),
     .cnt_rec_corr     (cnt_rec_corr),
     .cnt_rec_uncorr   (cnt_rec_uncorr),
--- a/rtl/rpc_regs.sv
+++ b/rtl/rpc_regs.sv
@@ -35,6 +35,7 @@
   input  logic        seq_evt_off,
   input  logic        seq_evt_run,
   input  logic        seq_evt_error,
+  input  logic        seq_evt_drop,
   input  logic [7:0]  seq_bank_off,
   input  logic [15:0] cnt_rec_corr,
   input  logic [15:0] cnt_rec_uncorr,
@@ -48,7 +49,7 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [2:0] STATE_OFF = 3'd5;
-  localparam logic [31:0] ID_VALUE = 32'h5250_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5250_4302;
 
   // register offsets
   localparam logic [11:0] ADDR_ID           = 12'h000;
@@ -98,9 +99,9 @@
   logic [31:0] read_value;
 
   logic [15:0] retain;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_clear;
   logic        irq_q;
   logic        enter_q;
   logic        exit_q;
@@ -260,8 +261,8 @@
       ADDR_CTRL:         read_value = '0;
       ADDR_RETAIN:       read_value = {16'd0, retain};
       ADDR_STATUS:       read_value = {16'd0, seq_bank_off, 3'd0, seq_skipped, 1'b0, seq_state};
-      ADDR_IRQ_STATUS:   read_value = {29'd0, irq_status};
-      ADDR_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
+      ADDR_IRQ_STATUS:   read_value = {28'd0, irq_status};
+      ADDR_IRQ_ENABLE:   read_value = {28'd0, irq_enable};
       ADDR_INJECT:       read_value = '0;
       ADDR_REC_CORR:     read_value = {16'd0, cnt_rec_corr};
       ADDR_REC_UNCORR:   read_value = {16'd0, cnt_rec_uncorr};
@@ -289,7 +290,7 @@
   end
 
   // interrupt, where a sequencer event wins over a clear in the same cycle
-  assign irq_clear = write_go && do_clear ? write_data[2:0] : 3'd0;
+  assign irq_clear = write_go && do_clear ? write_data[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -297,9 +298,9 @@
       irq_enable <= '0;
       irq_q      <= 1'b0;
     end else begin
-      irq_status <= irq_status & ~irq_clear | {seq_evt_error, seq_evt_run, seq_evt_off};
+      irq_status <= irq_status & ~irq_clear | {seq_evt_drop, seq_evt_error, seq_evt_run, seq_evt_off};
       if (write_go && do_enable)
-        irq_enable <= write_data[2:0];
+        irq_enable <= write_data[3:0];
       irq_q <= |(irq_status & irq_enable);
     end
   end
--- a/rtl/rpc_seq.sv
+++ b/rtl/rpc_seq.sv
@@ -31,6 +31,7 @@
   output logic        seq_evt_off,
   output logic        seq_evt_run,
   output logic        seq_evt_error,
+  output logic        seq_evt_drop,
   output logic [7:0]  seq_bank_off,
   output logic [15:0] cnt_rec_corr,
   output logic [15:0] cnt_rec_uncorr,
@@ -85,6 +86,8 @@
   logic        evt_off_q;
   logic        evt_run_q;
   logic        evt_error_q;
+  logic        drop_event_q;
+  logic        evt_drop_q;
 
   logic [6:0][1:0]  count_step;
   logic [15:0]      count [7];
@@ -250,16 +253,20 @@
       off_event_q   <= 1'b0;
       run_event_q   <= 1'b0;
       error_event_q <= 1'b0;
+      drop_event_q  <= 1'b0;
       evt_off_q     <= 1'b0;
       evt_run_q     <= 1'b0;
       evt_error_q   <= 1'b0;
+      evt_drop_q    <= 1'b0;
     end else begin
       off_event_q   <= reach_off;
       run_event_q   <= reach_run;
       error_event_q <= error_event;
+      drop_event_q  <= evt_drop;
       evt_off_q     <= reach_off | off_event_q;
       evt_run_q     <= reach_run | run_event_q;
       evt_error_q   <= error_event | error_event_q;
+      evt_drop_q    <= evt_drop | drop_event_q;
     end
   end
 
@@ -306,6 +313,7 @@
   assign seq_evt_off = evt_off_q;
   assign seq_evt_run = evt_run_q;
   assign seq_evt_error = evt_error_q;
+  assign seq_evt_drop = evt_drop_q;
   assign seq_bank_off = bank_off;
 
   assign cnt_rec_corr = count[0];
--- a/tb/rpc_tb.sv
+++ b/tb/rpc_tb.sv
@@ -319,6 +319,12 @@
   int      second_tag;
   bit      second_beat;
   int      dropped_expected;
+  longint  drop_at;
+  longint  drop_log [$];
+  longint  stray_q [$];
+  int      echo_mode;
+  int      echo_left;
+  int      echo_state;
   longint  last_cmd_at;
   bit      cmd_stalled;
   logic [19:0] cmd_stalled_fields;
@@ -377,6 +383,13 @@
   bit      pwr_req_at_core;
 
   // register side
+  longint  irq_rose_at;
+  longint  irq_fell_at;
+  longint  bvalid_rose_at;
+  longint  shared_at;
+  bit      irq_prev;
+  bit      bvalid_prev;
+  int      irq_latency [2];
 
   initial begin
     u_ref = new();
@@ -450,6 +463,16 @@
     latency_checks = 0;
     fill_generation = '0;
     dropped_expected = 0;
+    drop_at = -1;
+    echo_mode = 0;
+    echo_left = 0;
+    irq_rose_at = -1;
+    irq_fell_at = -1;
+    bvalid_rose_at = -1;
+    shared_at = 0;
+    irq_prev = 0;
+    bvalid_prev = 0;
+    irq_latency = '{-1, -1};
     max_open = 0;
     core_in_reset = 1;
     core_release_at = -1;
@@ -532,6 +555,9 @@
       ch_grants[c] = 0;
     end
     rd_q.delete();
+    stray_q.delete();
+    drop_log.delete();
+    echo_state = 0;
     second_pending = 0;
     second_tag = 0;
     second_beat = 0;
@@ -584,6 +610,20 @@
       stale_starts++;
     end
     pwr_req_at_core = pwr_req === 1'b1;
+
+    // clk_cfg has already toggled when this runs, so it is high on the edges that both clocks share, and the
+    // outputs of clk_cfg flops seen here were loaded one clk_cfg cycle earlier
+    if (clk_cfg) begin
+      shared_at = cyc;
+      if (cfg_irq === 1'b1 && !irq_prev)
+        irq_rose_at = cyc - 2;
+      if (cfg_irq !== 1'b1 && irq_prev)
+        irq_fell_at = cyc - 2;
+      if (s_axi_bvalid === 1'b1 && !bvalid_prev)
+        bvalid_rose_at = cyc - 2;
+      irq_prev = cfg_irq === 1'b1;
+      bvalid_prev = s_axi_bvalid === 1'b1;
+    end
     if (cyc > watchdog)
       fail($sformatf("watchdog: test %s still running (queued %0d/%0d, awaiting response %0d/%0d, claims %0d/%0d, ready %0d/%0d, drain %0d/%0d, off %0d/%0d, moves open %0d)",
                      test_name, ch_q[0].size(), ch_q[1].size(), ch_granted[0].size(), ch_granted[1].size(), ch_claims[0], ch_claims[1],
@@ -1030,8 +1070,16 @@
   function automatic void read_return_step();
     if (!dr_rd_valid)
       return;
+
+    // the block leaves reset two edges after rst_core_n rises and takes no beat before
+    if (cyc < core_release_at + 2) begin
+      note($sformatf("beat %0d of tag %0d during the reset release is not taken", dr_rd_beat, dr_rd_tag));
+      return;
+    end
     if (!u_ref.read_beat(int'(dr_rd_tag), dr_rd_beat, dr_rd_data)) begin
       dropped_expected++;
+      drop_at = cyc;
+      drop_log.push_back(cyc);
       note($sformatf("beat %0d of tag %0d must be dropped", dr_rd_beat, dr_rd_tag));
     end
   endfunction
@@ -1114,12 +1162,24 @@
     dr_cmd_ready_next = chance(cmd_ready_pct);
     dw_ready_next = chance(dw_ready_pct);
     dr_rd_valid_next = 1'b0;
+
+    // a first beat sent again, ahead of its second beat (echo 1) or after it (echo 2)
+    if (echo_state == 1 || echo_state == 3) begin
+      dr_rd_valid_next = 1'b1;
+      dr_rd_tag_next = 6'(second_tag);
+      dr_rd_beat_next = ~second_beat;
+      dr_rd_data_next = snap[second_tag][~second_beat];
+      echo_state = 0;
+      return;
+    end
     if (second_pending) begin
       dr_rd_valid_next = 1'b1;
       dr_rd_tag_next = 6'(second_tag);
       dr_rd_beat_next = second_beat;
       dr_rd_data_next = corrupt(snap[second_tag][second_beat]);
       second_pending = 0;
+      if (echo_state == 2)
+        echo_state = 3;
       return;
     end
     ready_count = 0;
@@ -1147,6 +1207,23 @@
       dr_rd_data_next = corrupt(snap[tag][~second_beat]);
       second_tag = tag;
       second_pending = 1;
+      if (echo_left > 0) begin
+        echo_state = echo_mode;
+        echo_left--;
+      end
+      return;
+    end
+
+    // stray beats asked for by the test, on tags with no read outstanding
+    if (stray_q.size() > 0 && stray_q[0] <= cyc + 1) begin
+      void'(stray_q.pop_front());
+      tag = pick(0, 63);
+      for (int i = 0; i < 64 && u_ref.tag_outstanding(tag); i++)
+        tag = (tag + 1) % 64;
+      dr_rd_valid_next = 1'b1;
+      dr_rd_tag_next = 6'(tag);
+      dr_rd_beat_next = rnd() % 2 == 1;
+      dr_rd_data_next = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
       return;
     end
     if (bogus_pct > 0 && chance(bogus_pct)) begin
@@ -1571,9 +1648,13 @@
   endtask
 
   task automatic drain(input logic [15:0] mask);
+    enter(mask);
+    wait_off();
+  endtask
+
+  task automatic wait_off();
     int state;
     int previous;
-    enter(mask);
     previous = S_RUN;
     do begin
       read_state(state);
@@ -1704,6 +1785,161 @@
       @(posedge clk_core);
   endtask
 
+  // dropped beats
+
+  // a stray beat that the block takes in the given cycle, if the return port is free then
+  function automatic void stray(longint at);
+    stray_q.push_back(at);
+  endfunction
+
+  function automatic int cfg_phase(longint at);
+    return int'((at - shared_at) % 2 != 0);
+  endfunction
+
+  // one stray beat as soon as the port is free, with returns held back until it is sent
+  task automatic drop_beat();
+    bit held;
+    held = hold_returns;
+    hold_returns = 1;
+    stray(cyc + 2);
+    while (stray_q.size() != 0)
+      @(posedge clk_core);
+    hold_returns = held;
+    core_cycles(12);
+  endtask
+
+  task automatic clear_dropped();
+    reg_write(A_IRQ_STATUS, 32'h8);
+    reg_expect(A_IRQ_STATUS, 0, 32'h8);
+  endtask
+
+  // a stray beat on each clk_cfg phase with only bit 3 enabled; the delay from beat to bit is kept for later checks
+  task automatic drop_latency();
+    longint start;
+    for (int phase = 0; phase < 2; phase++) begin
+      @(posedge clk_cfg);
+      @(negedge clk_core);
+      start = cyc;
+      irq_rose_at = -1;
+      stray(start + 2 + phase);
+      core_cycles(16);
+      if (drop_at != start + 2 + phase)
+        fail($sformatf("stray beat for cycle %0d taken at cycle %0d", start + 2 + phase, drop_at));
+      if (irq_rose_at < 0 || !cfg_irq)
+        fail($sformatf("cfg_irq did not rise for a beat dropped at cycle %0d with IRQ_ENABLE bit 3 set", drop_at));
+      irq_latency[phase] = int'(irq_rose_at - 2 - drop_at);
+      if (irq_latency[phase] < 1 || irq_latency[phase] > 8)
+        fail($sformatf("beat dropped at cycle %0d set IRQ_STATUS bit 3 at cycle %0d", drop_at, irq_rose_at - 2));
+      reg_expect(A_IRQ_STATUS, 32'h8);
+      reg_write(A_IRQ_STATUS, 32'h8);
+      core_cycles(4);
+      if (cfg_irq || irq_fell_at != bvalid_rose_at + 2)
+        fail($sformatf("cfg_irq fell at cycle %0d after bit 3 was cleared at cycle %0d, expected one clk_cfg cycle later",
+                       irq_fell_at, bvalid_rose_at));
+    end
+    note($sformatf("bit 3 set %0d and %0d cycles after a beat dropped on either phase", irq_latency[0], irq_latency[1]));
+  endtask
+
+  // A write of 1 to bit 3 that completes at the edge after which bvalid rises, with a stray beat taken offset cycles
+  // from that edge. The bit stays set only if the drop is sampled by that edge or a later one. cfg_irq, with bit 3
+  // enabled, gives the sampling edge one clk_cfg cycle before it rises. The pins are driven here, not through the
+  // master, so that the write's edges are known when the beat is placed.
+  int clear_hits [3];
+
+  task automatic clear_near_drop(input int offset);
+    longint start;
+    longint written;
+    longint sampled;
+    logic [31:0] data;
+    bit kept;
+    @(posedge clk_cfg);
+    @(negedge clk_core);
+    start = cyc;
+    irq_rose_at = -1;
+    irq_fell_at = -1;
+    stray(start + 16 + offset);
+    while (cyc < start + 12)
+      @(negedge clk_core);
+    s_axi_awaddr = A_IRQ_STATUS;
+    s_axi_wdata = 32'h8;
+    s_axi_wstrb = 4'hf;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    @(posedge clk_cfg);
+    if (!(s_axi_awready && s_axi_wready))
+      fail("IRQ_STATUS write not taken at the first clk_cfg edge");
+    @(negedge clk_core);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b1;
+    do
+      @(posedge clk_cfg);
+    while (!s_axi_bvalid);
+    if (s_axi_bresp !== OKAY)
+      fail("IRQ_STATUS write answered with an error");
+    @(negedge clk_core);
+    s_axi_bready = 1'b0;
+    core_cycles(16);
+    written = bvalid_rose_at;
+    if (drop_at != start + 16 + offset)
+      fail($sformatf("stray beat for cycle %0d taken at cycle %0d", start + 16 + offset, drop_at));
+    if (irq_rose_at < 0)
+      fail($sformatf("cfg_irq did not rise for a beat dropped at cycle %0d with IRQ_ENABLE bit 3 set", drop_at));
+    sampled = irq_rose_at - 2;
+    if (sampled - drop_at != irq_latency[cfg_phase(drop_at)])
+      fail($sformatf("beat dropped at cycle %0d set bit 3 at cycle %0d, %0d cycles later, where other beats on its phase took %0d",
+                     drop_at, sampled, sampled - drop_at, irq_latency[cfg_phase(drop_at)]));
+    kept = sampled >= written;
+    reg_read(A_IRQ_STATUS, data);
+    if (data !== (kept ? 32'h8 : 32'h0) || cfg_irq !== kept)
+      fail($sformatf("IRQ_STATUS %h and cfg_irq %0d after a clear written at cycle %0d, with a drop sampled at cycle %0d",
+                     data, cfg_irq, written, sampled));
+    if (!kept && irq_fell_at != written + 2)
+      fail($sformatf("cfg_irq fell at cycle %0d after the clear at cycle %0d, expected one clk_cfg cycle later", irq_fell_at,
+                     written));
+    if (sampled - written >= -2 && sampled - written <= 2 && (sampled - written) % 2 == 0)
+      clear_hits[(sampled - written + 2) / 2]++;
+    if (kept)
+      clear_dropped();
+    core_cycles(4);
+  endtask
+
+  // a stray beat, then a core reset asserted k cycles after the block took it; the reset cancels the pulse, so only a
+  // clk_cfg edge up to the first clk_core edge of the reset may sample it
+  task automatic reset_near_drop(input int phase, input int k);
+    longint start;
+    longint taken;
+    longint sampled;
+    logic [31:0] data;
+    bit expected;
+    @(posedge clk_cfg);
+    @(negedge clk_core);
+    start = cyc;
+    taken = start + 2 + phase;
+    irq_rose_at = -1;
+    stray(taken);
+    while (cyc < taken + k)
+      @(negedge clk_core);
+    rst_core_n = 1'b0;
+    core_cycles(3);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    wait_init();
+    sampled = taken + irq_latency[phase];
+    expected = sampled <= taken + k + 1;
+    if (drop_at != taken)
+      fail($sformatf("stray beat for cycle %0d taken at cycle %0d", taken, drop_at));
+    reg_read(A_IRQ_STATUS, data);
+    // bit 1 may be set by a return to RUN in between
+    if ((data & 32'hffff_fffd) !== {28'h0, expected, 3'b0} || (irq_rose_at >= 0) != expected
+        || (expected && irq_rose_at - 2 != sampled))
+      fail($sformatf("IRQ_STATUS %h, cfg_irq rose at cycle %0d, for a beat dropped at cycle %0d and rst_core_n asserted %0d cycles later",
+                     data, irq_rose_at, taken, k));
+    reg_expect(A_DROPPED, 0);
+    if (expected)
+      clear_dropped();
+  endtask
+
   task automatic pass();
     lk_mode = 0;
     traffic = 0;
@@ -2631,8 +2867,11 @@
     logic [31:0] data;
     logic [1:0] resp;
     logic [11:0] unmapped [5];
+    int bursts [5][2];
+    longint start;
+    int dropped_before;
     power_on();
-    reg_expect(A_ID, 32'h5250_4301);
+    reg_expect(A_ID, 32'h5250_4302);
     reg_expect(A_CTRL, 0);
     reg_expect(A_RETAIN, 32'h0000_ffff);
     reg_expect(A_STATUS, S_RUN, 32'h17);
@@ -2650,7 +2889,11 @@
       reg_expect(A_RETAIN, 32'h0000_1236);
     end
     reg_write(A_IRQ_ENABLE, 32'hffff_ffff);
-    reg_expect(A_IRQ_ENABLE, 32'h7);
+    reg_expect(A_IRQ_ENABLE, 32'hf);
+    reg_write(A_IRQ_ENABLE, 32'h8);
+    reg_expect(A_IRQ_ENABLE, 32'h8);
+    reg_write(A_IRQ_ENABLE, 32'h7, OKAY, 4'h7);
+    reg_expect(A_IRQ_ENABLE, 32'h8);
     reg_write(A_IRQ_ENABLE, 32'h0);
     reg_expect(A_IRQ_ENABLE, 32'h0);
 
@@ -2664,7 +2907,7 @@
       reg_write(unmapped[i], 32'hffff_ffff, SLVERR);
     end
     axi_write(A_ID, 32'h0, 4'hf, resp);
-    reg_expect(A_ID, 32'h5250_4301);
+    reg_expect(A_ID, 32'h5250_4302);
 
     // CTRL refused outside its states
     reg_write(A_CTRL, 32'h3, SLVERR);
@@ -2681,21 +2924,116 @@
     request(1, 5, 1, 1);
     wait_requests();
 
-    // interrupts for OFF and RUN, level and clear
+    // stray beats on either clk_cfg phase with bit 3 not enabled, and writes that must leave bit 3 set
+    reg_write(A_IRQ_ENABLE, 32'h7);
+    /* verilator unroll_disable */
+    for (int phase = 0; phase < 2; phase++) begin
+      @(posedge clk_cfg);
+      @(negedge clk_core);
+      start = cyc;
+      irq_rose_at = -1;
+      stray(start + 2 + phase);
+      core_cycles(16);
+      if (drop_at != start + 2 + phase)
+        fail($sformatf("stray beat for cycle %0d taken at cycle %0d", start + 2 + phase, drop_at));
+      if (irq_rose_at >= 0 || cfg_irq)
+        fail("cfg_irq rose for a dropped beat with IRQ_ENABLE bit 3 clear");
+      reg_expect(A_IRQ_STATUS, 32'h8);
+      reg_expect(A_DROPPED, dropped_expected);
+      reg_write(A_IRQ_STATUS, 32'h7);
+      reg_write(A_IRQ_STATUS, 32'hf, OKAY, 4'h7);
+      reg_expect(A_IRQ_STATUS, 32'h8);
+      reg_write(A_IRQ_STATUS, 32'h8);
+      reg_expect(A_IRQ_STATUS, 32'h0);
+    end
+
+    // bit 3 set before it is enabled, then enabled with the others, disabled, and enabled alone
+    drop_beat();
+    reg_write(A_IRQ_ENABLE, 32'hf);
+    core_cycles(4);
+    if (!cfg_irq || irq_rose_at != bvalid_rose_at + 2)
+      fail($sformatf("cfg_irq rose at cycle %0d for IRQ_ENABLE written at cycle %0d with bit 3 set", irq_rose_at, bvalid_rose_at));
+    reg_write(A_IRQ_ENABLE, 32'h7);
+    core_cycles(4);
+    if (cfg_irq || irq_fell_at != bvalid_rose_at + 2)
+      fail($sformatf("cfg_irq fell at cycle %0d for IRQ_ENABLE bit 3 cleared at cycle %0d", irq_fell_at, bvalid_rose_at));
+    reg_write(A_IRQ_ENABLE, 32'h8);
+    core_cycles(4);
+    if (!cfg_irq || irq_rose_at != bvalid_rose_at + 2)
+      fail($sformatf("cfg_irq rose at cycle %0d for IRQ_ENABLE 8 written at cycle %0d", irq_rose_at, bvalid_rose_at));
+    reg_write(A_IRQ_STATUS, 32'h8);
+    core_cycles(4);
+    if (cfg_irq || irq_fell_at != bvalid_rose_at + 2)
+      fail($sformatf("cfg_irq fell at cycle %0d for bit 3 cleared at cycle %0d", irq_fell_at, bvalid_rose_at));
+
+    // a clear with a drop placed on every cycle around the edge that completes it
+    drop_latency();
+    clear_hits = '{0, 0, 0};
+    /* verilator unroll_disable */
+    for (int offset = -9; offset <= 3; offset++)
+      clear_near_drop(offset);
+    if (clear_hits[0] == 0 || clear_hits[1] == 0 || clear_hits[2] == 0)
+      fail($sformatf("drops sampled one clk_cfg edge before the clearing edge %0d times, at it %0d and after it %0d", clear_hits[0],
+                     clear_hits[1], clear_hits[2]));
+
+    // drops in consecutive cycles, then spaced two and three cycles apart
+    bursts = '{'{2, 1}, '{3, 1}, '{8, 1}, '{4, 2}, '{4, 3}};
+    /* verilator unroll_disable */
+    foreach (bursts[i]) begin
+      @(posedge clk_cfg);
+      @(negedge clk_core);
+      start = cyc;
+      dropped_before = dropped_expected;
+      irq_rose_at = -1;
+      irq_fell_at = -1;
+      for (int n = 0; n < bursts[i][0]; n++)
+        stray(start + 2 + n * bursts[i][1]);
+      core_cycles(16 + bursts[i][0] * bursts[i][1]);
+      if (dropped_expected - dropped_before != bursts[i][0] || drop_at != start + 2 + (bursts[i][0] - 1) * bursts[i][1])
+        fail($sformatf("%0d of %0d stray beats taken, the last at cycle %0d", dropped_expected - dropped_before, bursts[i][0], drop_at));
+      if (irq_rose_at - 2 != start + 2 + irq_latency[0] || irq_fell_at >= 0 || !cfg_irq)
+        fail($sformatf("cfg_irq rose at cycle %0d and fell at %0d for drops from cycle %0d", irq_rose_at, irq_fell_at, start + 2));
+      reg_expect(A_IRQ_STATUS, 32'h8);
+      reg_expect(A_DROPPED, dropped_expected);
+      clear_dropped();
+    end
+
+    // interrupts for OFF and RUN, level and clear, with first beats sent twice during relocation: once ahead of the
+    // second beat, which the block drops as a beat number already arrived, then after both beats
     load_lines(0, 127, 2, 8, 16'h0ff0);
-    reg_write(A_IRQ_STATUS, 32'h7);
+    reg_write(A_IRQ_STATUS, 32'hf);
     reg_write(A_IRQ_ENABLE, 32'h1);
-    drain(16'h0ff0);
+    dropped_before = dropped_expected;
+    echo_mode = 1;
+    echo_left = 1;
+    enter(16'h0ff0);
+    while (dropped_expected == dropped_before)
+      @(posedge clk_core);
+    core_cycles(12);
+    reg_expect(A_IRQ_STATUS, 32'h8, 32'he);
+    reg_expect(A_DROPPED, dropped_expected);
+    if (cfg_irq)
+      fail("cfg_irq high for bit 3 with only bit 0 enabled");
+    clear_dropped();
+    echo_mode = 2;
+    echo_left = 6;
+    wait_off();
+    if (echo_left != 0 || dropped_expected - dropped_before != 7)
+      fail($sformatf("%0d beats dropped during relocation, expected 7", dropped_expected - dropped_before));
     reg_write(A_CTRL, 32'h1, SLVERR);
     reg_write(A_CTRL, 32'h3, SLVERR);
     reg_write(A_RETAIN, 32'h0, SLVERR);
     reg_expect(A_RETAIN, 32'h0000_0ff0);
     reg_read(A_IRQ_STATUS, data);
-    if (data[0] != 1'b1 || !cfg_irq)
-      fail($sformatf("IRQ_STATUS %h cfg_irq %0d in OFF with the OFF source enabled", data, cfg_irq));
+    if (data != 32'h9 || !cfg_irq)
+      fail($sformatf("IRQ_STATUS %h cfg_irq %0d in OFF with the OFF source enabled, after dropped beats", data, cfg_irq));
+    reg_write(A_IRQ_STATUS, 32'h8);
+    reg_expect(A_IRQ_STATUS, 32'h1);
+    if (!cfg_irq)
+      fail("cfg_irq fell as bit 3 was cleared, with bit 0 set and enabled");
     reg_write(A_IRQ_STATUS, 32'h1);
     core_cycles(8);
-    reg_expect(A_IRQ_STATUS, 0, 32'h1);
+    reg_expect(A_IRQ_STATUS, 0);
     if (cfg_irq)
       fail("cfg_irq high after IRQ_STATUS was cleared");
     reg_write(A_IRQ_ENABLE, 32'h2);
@@ -2709,7 +3047,7 @@
     if (cfg_irq)
       fail("cfg_irq high with every source disabled");
     reg_write(A_IRQ_STATUS, 32'h2);
-    reg_expect(A_IRQ_STATUS, 0, 32'h2);
+    reg_expect(A_IRQ_STATUS, 0);
     reg_write(A_CTRL, 32'h2, SLVERR);
     check_counters();
 
@@ -2720,6 +3058,13 @@
     bogus_pct = 0;
     core_cycles(10);
     reg_expect(A_DROPPED, 32'h0000_ffff);
+
+    // bit 3 is still set by a drop once DROPPED has saturated
+    reg_expect(A_IRQ_STATUS, 32'h8);
+    clear_dropped();
+    drop_beat();
+    reg_expect(A_DROPPED, 32'h0000_ffff);
+    reg_expect(A_IRQ_STATUS, 32'h8);
     check_counters();
     pass();
   endtask
@@ -2745,6 +3090,13 @@
     core_cycles(6);
     @(negedge clk_core);
     rst_core_n = 1'b1;
+
+    // stray beats in the first three cycles, of which only the third is taken
+    dr_rd_valid = 1'b1;
+    dr_rd_tag = 6'(pick(0, 63));
+    dr_rd_beat = 1'b0;
+    stray(cyc + 2);
+    stray(cyc + 3);
     first_access = 1;
     watch_set = 17;
     watch_way = 9;
@@ -2761,7 +3113,21 @@
     int targets [5];
     int target;
     int delays [7];
+    longint fell;
     power_on();
+    reg_write(A_IRQ_ENABLE, 32'h8);
+
+    // drops just ahead of a core reset on either phase
+    drop_latency();
+    /* verilator unroll_disable */
+    for (int phase = 0; phase < 2; phase++) begin
+      /* verilator unroll_disable */
+      for (int k = 0; k < 5; k++)
+        reset_near_drop(phase, k);
+    end
+    wait_state(S_RUN);
+
+    // and in mid-traffic, with bit 3 set and enabled across the reset
     tp_ack_delay = 30;
     targets = '{S_SCAN, S_FLUSH, S_OFF_REQ, S_OFF, S_ON_REQ};
     /* verilator unroll_disable */
@@ -2780,6 +3146,11 @@
         pwr_hold_low = 1;
       if (target == S_ON_REQ)
         pwr_hold_high = 1;
+      drop_beat();
+      reg_expect(A_IRQ_STATUS, 32'h8, 32'h8);
+      fell = irq_fell_at;
+      if (!cfg_irq)
+        fail("cfg_irq low with IRQ_STATUS bit 3 set and enabled");
       enter(16'h00ff);
       if (target == S_ON_REQ) begin
         wait_state(S_OFF);
@@ -2791,7 +3162,12 @@
           @(posedge clk_core);
       end
       reset_core_at_ready();
-      recover(16'h00ff);
+      recover(16'h00ff, 4'h8);
+      if (irq_fell_at != fell || !cfg_irq)
+        fail($sformatf("cfg_irq fell at cycle %0d, across a core reset in state %0d with IRQ_STATUS bit 3 set and enabled",
+                       irq_fell_at, target));
+      reg_expect(A_IRQ_STATUS, 32'h8, 32'h8);
+      clear_dropped();
       lk_mode = 1;
       core_cycles(50);
       lk_mode = 0;
@@ -2819,7 +3195,7 @@
       @(negedge clk_core);
       note($sformatf("core reset with pwr_req %0d and pwr_ack %0d", pwr_req, pwr_ack));
       reset_core_with_access();
-      recover(16'h00ff);
+      recover(16'h00ff, 4'h8);
       load_lines(0, 63, 1, 0, 16'h00ff);
       lk_mode = 1;
       drain(16'h00ff);
@@ -2836,7 +3212,7 @@
     while (!(wb_half_line && fabric_out >= 2 && wb_beats >= 16))
       @(negedge clk_core);
     reset_core_with_access();
-    recover(16'h0001);
+    recover(16'h0001, 4'h8);
 
     // the block starts again from 8 credits
     load_lines(0, 127, 2, 0, 16'h0001);
@@ -2854,7 +3230,7 @@
     pass();
   endtask
 
-  task automatic recover(input logic [15:0] mask);
+  task automatic recover(input logic [15:0] mask, input logic [3:0] enable);
     dw_ready_pct = 100;
     pwr_hold_low = 0;
     pwr_hold_high = 0;
@@ -2867,15 +3243,20 @@
     check_counters();
     reg_expect(A_REC_CORR, 0);
     reg_expect(A_RETAIN, {16'h0, mask});
-    reg_expect(A_IRQ_ENABLE, 32'h7);
+    reg_expect(A_IRQ_ENABLE, {28'h0, enable});
   endtask
 
   task automatic run_reset_cfg();
     logic [31:0] data;
+    longint cut_at;
+    longint sampled;
+    longint near_at;
     int accepted_at;
     bit aw_taken;
     bit w_taken;
     power_on();
+    reg_write(A_IRQ_ENABLE, 32'h8);
+    drop_latency();
 
     // mask writes refused after RUN, state by state
     load_lines(0, 255, 1, 0, 16'h00ff);
@@ -2914,12 +3295,17 @@
       wait_state(target);
       if (target == S_FLUSH)
         reg_write(A_RETAIN, 32'h0, SLVERR);
+      reg_write(A_IRQ_ENABLE, 32'hf);
+      drop_beat();
+      reg_expect(A_IRQ_STATUS, 32'h8, 32'h8);
+      if (!cfg_irq)
+        fail("cfg_irq low with IRQ_STATUS bit 3 set and enabled");
 
       // in FLUSH the reset also catches a write whose response is still owed
       if (target == S_FLUSH) begin
         @(negedge clk_core);
         s_axi_awaddr = A_IRQ_ENABLE;
-        s_axi_wdata = 32'h7;
+        s_axi_wdata = 32'hf;
         s_axi_wstrb = 4'hf;
         s_axi_awvalid = 1'b1;
         s_axi_wvalid = 1'b1;
@@ -2949,11 +3335,26 @@
         #0.01;
       end
       rst_cfg_n = 1'b0;
+
+      // a beat dropped while clk_cfg is in reset is counted and sets no bit
+      cut_at = cyc;
+      hold_returns = 1;
+      drop_log.delete();
+      stray(cyc + 2);
       @(posedge clk_cfg);
       if (s_axi_arready || s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_rvalid)
         fail("AXI ready or valid high during rst_cfg_n");
       @(negedge clk_core);
       s_axi_arvalid = 1'b0;
+
+      // and one sampled by the second clk_cfg edge after the release, still in reset, or in FLUSH by the third
+      sampled = cyc + 6 + 2 * (target == S_FLUSH ? 3 : 2);
+      near_at = -1;
+      for (longint t = cyc + 2; t < sampled; t++) begin
+        if (near_at < 0 && t + irq_latency[cfg_phase(t)] == sampled)
+          near_at = t;
+      end
+      stray(near_at);
       repeat (3)
         @(posedge clk_cfg);
       if (s_axi_arready || s_axi_rvalid || cfg_irq)
@@ -2962,6 +3363,7 @@
       // a read in the first clk_cfg cycle after the reset
       @(negedge clk_cfg);
       rst_cfg_n = 1'b1;
+      hold_returns = 0;
       s_axi_araddr = A_RETAIN;
       s_axi_arvalid = 1'b1;
       accepted_at = 0;
@@ -2985,14 +3387,25 @@
       s_axi_rready = 1'b0;
       if (data != 32'h0000_ffff || s_axi_rresp != OKAY)
         fail($sformatf("RETAIN reads %h after rst_cfg_n, expected ffff", data));
+      if (drop_log.size() != 2 || drop_log[0] <= cut_at || drop_log[0] > cut_at + 4 || near_at < 0 || drop_log[1] != near_at)
+        fail($sformatf("%0d stray beats taken, the last at cycle %0d, for rst_cfg_n asserted at cycle %0d and one asked for at cycle %0d",
+                       drop_log.size(), drop_at, cut_at, near_at));
       reg_expect(A_IRQ_ENABLE, 0);
-      reg_expect(A_IRQ_STATUS, 0);
+      reg_expect(A_IRQ_STATUS, target == S_FLUSH ? 32'h8 : 32'h0);
+      reg_expect(A_DROPPED, dropped_expected);
+
+      // a drop after the reset sets bit 3 again, which is not enabled now
+      drop_beat();
+      reg_expect(A_IRQ_STATUS, 32'h8, 32'he);
+      if (cfg_irq)
+        fail("cfg_irq high after rst_cfg_n cleared IRQ_ENABLE");
       dw_ready_pct = 100;
       wait_state(S_OFF);
       if (last_bank_off != 8'hf0)
         fail($sformatf("power-off after rst_cfg_n used bank mask %h, expected f0 from the copied mask", last_bank_off));
       sweep();
       wake();
+      clear_dropped();
       reg_write(A_IRQ_ENABLE, 32'h7);
     end
     pass();
@@ -3001,20 +3414,31 @@
   task automatic run_reset_aon();
     int state;
     logic [31:0] data;
+    longint fell;
     power_on();
+    reg_write(A_IRQ_ENABLE, 32'h8);
     load_lines(0, 255, 2, 0, 16'h00ff);
     lk_mode = 1;
     drain(16'h00ff);
     if (!pwr_req)
       fail("pwr_req low in OFF");
+
+    // drops before the always-on reset, in it, and in the first cycle after it
+    drop_beat();
     reg_write(A_IRQ_STATUS, 32'h7);
+    reg_expect(A_IRQ_STATUS, 32'h8);
+    fell = irq_fell_at;
+    if (!cfg_irq)
+      fail("cfg_irq low with IRQ_STATUS bit 3 set and enabled");
     pwr_hold_high = 1;
     @(negedge clk_aon);
     rst_aon_n = 1'b0;
+    drop_beat();
     repeat (3)
       @(posedge clk_aon);
     @(negedge clk_aon);
     rst_aon_n = 1'b1;
+    stray(cyc + 2);
     pwr_hold_high = 0;
     pwr_drop = 1;
     @(posedge clk_aon);
@@ -3028,6 +3452,15 @@
     reg_read(A_IRQ_STATUS, data);
     if (!data[0])
       fail("OFF reached again after rst_aon_n without setting IRQ_STATUS bit 0");
+
+    // the always-on reset leaves the interrupt registers alone, and the drop in it was counted
+    if (!data[3] || irq_fell_at != fell || !cfg_irq)
+      fail($sformatf("IRQ_STATUS %h, cfg_irq fell at cycle %0d, after rst_aon_n with bit 3 set and enabled", data, irq_fell_at));
+    reg_expect(A_IRQ_ENABLE, 32'h8);
+    reg_expect(A_DROPPED, dropped_expected);
+    clear_dropped();
+    drop_beat();
+    reg_expect(A_IRQ_STATUS, 32'h8, 32'h8);
     sweep();
     wake();
     pass();
