`timescale 1ns/1ps

module rpc_four_state_tb;

  localparam real CORE_PERIOD = 1.066667;
  localparam real AON_PERIOD = 52.083333;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_RETAIN = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00c;
  localparam logic [11:0] A_IRQ_STATUS = 12'h010;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h014;
  localparam int S_RUN = 0;
  localparam int S_SCAN = 2;
  localparam int S_OFF = 5;
  localparam int WATCHDOG = 60000;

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

  integer seed;
  longint cyc;
  longint aon_edges;
  longint cfg_edges;

  // clocks, clk_cfg divided from clk_core with aligned rising edges
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_aon = 1'b0;
    #(7.3);
    forever begin
      #(AON_PERIOD / 2.0);
      clk_aon = ~clk_aon;
    end
  end

  always @(posedge clk_core)
    cyc <= cyc + 1;

  always @(posedge clk_cfg)
    cfg_edges <= cfg_edges + 1;

  always @(posedge clk_aon)
    aon_edges <= aon_edges + 1;

  // control outputs by domain, response flags judged only while their valid is high
  wire [20:0] core_controls = {lk_ready, lk_rsp_valid, lk_rsp_error, sn_ready, sn_rsp_valid, sn_rsp_error,
                               fl_ready, fl_rsp_valid, fl_rsp_retry, fl_rsp_error, tp_drain_req, tp_off_req,
                               dr_cmd_valid, dw_valid, wb_valid, lk_rsp_hit, lk_rsp_dirty, lk_rsp_busy,
                               lk_rsp_retained, sn_rsp_hit, sn_rsp_dirty};
  wire [20:0] core_care = {15'h7fff, {4{lk_rsp_valid}}, {2{sn_rsp_valid}}};
  wire [10:0] cfg_controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                              s_axi_rresp, cfg_irq};
  wire [8:0]  aon_controls = {pwr_req, pwr_bank_off};

  string core_names [21] = '{"lk_ready", "lk_rsp_valid", "lk_rsp_error", "sn_ready", "sn_rsp_valid", "sn_rsp_error",
                             "fl_ready", "fl_rsp_valid", "fl_rsp_retry", "fl_rsp_error", "tp_drain_req", "tp_off_req",
                             "dr_cmd_valid", "dw_valid", "wb_valid", "lk_rsp_hit", "lk_rsp_dirty", "lk_rsp_busy",
                             "lk_rsp_retained", "sn_rsp_hit", "sn_rsp_dirty"};

  // checking, from a few cycles after the power-on resets assert
  bit     check_core;
  bit     check_cfg;
  bit     check_aon;
  int     phase;
  string  phase_name [4] = '{"power-on", "rst_core_n alone", "rst_cfg_n alone", "rst_aon_n alone"};
  longint checked [4];
  int     misses [4];
  int     total_misses;
  longint first_miss_at;

  function automatic void miss(string signal, string value);
    misses[phase]++;
    total_misses++;
    if (misses[phase] <= 10)
      $display("FOUR-STATE MISS %s: %s is %s at %0.1f ns, core cycle %0d", phase_name[phase], signal, value, $realtime, cyc);
    if (first_miss_at < 0)
      first_miss_at = cyc;
  endfunction

  // a run with a miss ends 200 cycles later, since its traffic may not go on
  always @(posedge clk_core) begin
    if (first_miss_at >= 0 && cyc > first_miss_at + 200)
      summary();
  end

  logic bit_value;

  always @(negedge clk_core) begin
    if (check_core || check_cfg || check_aon)
      checked[phase]++;
    if (check_core) begin
      for (int i = 0; i < 21; i++) begin
        bit_value = core_controls[20 - i];
        if (core_care[20 - i] && bit_value !== 1'b0 && bit_value !== 1'b1)
          miss(core_names[i], $sformatf("%b", bit_value));
      end
    end
    if (check_cfg && $isunknown(cfg_controls))
      miss("s_axi ready, valid, resp or cfg_irq", $sformatf("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b cfg_irq %b",
           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, cfg_irq));
    if (check_aon && $isunknown(aon_controls))
      miss("pwr_req or pwr_bank_off", $sformatf("pwr_req %b pwr_bank_off %b", pwr_req, pwr_bank_off));
  end

  // tag pipeline: lookups, snoops, fills, drain and off acknowledges
  bit traffic;
  int sn_outstanding;
  int fl_outstanding;
  int sn_done_owed;
  int fl_done_owed;
  int drain_wait;
  int off_wait;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      lk_valid <= 1'b0;
      sn_valid <= 1'b0;
      fl_valid <= 1'b0;
      sn_done <= 1'b0;
      fl_done <= 1'b0;
      sn_outstanding = 0;
      fl_outstanding = 0;
      sn_done_owed = 0;
      fl_done_owed = 0;
    end else begin
      if (lk_valid && lk_ready || !lk_valid) begin
        lk_valid <= traffic;
        lk_set <= 10'($random(seed));
        lk_way <= 4'($random(seed));
      end

      // done pulses in response order
      if (sn_rsp_valid)
        sn_done_owed++;
      if (fl_rsp_valid)
        fl_done_owed++;
      sn_done <= sn_done_owed > 0;
      if (sn_done_owed > 0) begin
        sn_done_owed--;
        sn_outstanding--;
      end
      fl_done <= fl_done_owed > 0;
      if (fl_done_owed > 0) begin
        fl_done_owed--;
        fl_outstanding--;
      end

      if (sn_valid && sn_ready) begin
        sn_valid <= 1'b0;
        sn_outstanding++;
      end else if (!sn_valid && traffic && !tp_off_req && $urandom(seed) % 4 == 0) begin
        sn_valid <= 1'b1;
        sn_set <= 10'($random(seed));
        sn_way <= 4'($random(seed));
        sn_op <= 2'($random(seed));
      end

      // once drained, no new fill at all, which is stricter than the rule
      if (fl_valid && fl_ready) begin
        fl_valid <= 1'b0;
        fl_outstanding++;
      end else if (!fl_valid && traffic && !tp_drain_req && $urandom(seed) % 3 == 0) begin
        fl_valid <= 1'b1;
        fl_set <= 10'($random(seed));
        fl_way <= 4'($random(seed));
        fl_op <= 2'($urandom(seed) % 3);
      end
    end
  end

  always @(posedge clk_core) begin
    if (tp_drain_req && !fl_valid && fl_outstanding == 0)
      drain_wait <= drain_wait + 1;
    else
      drain_wait <= 0;
    if (tp_off_req && !fl_valid && !sn_valid && fl_outstanding == 0 && sn_outstanding == 0)
      off_wait <= off_wait + 1;
    else
      off_wait <= 0;
    if (tp_drain_req && drain_wait >= 3)
      tp_drain_ack <= 1'b1;
    else if (!tp_drain_req)
      tp_drain_ack <= 1'b0;
    if (tp_off_req && off_wait >= 3)
      tp_off_ack <= 1'b1;
    else if (!tp_off_req)
      tp_off_ack <= 1'b0;
  end

  // data array: reads return zero lines, which are clean codewords, after 64 cycles
  longint read_due [64];
  int     second_tag;
  bit     second_pending;
  int     reads_taken;

  always @(posedge clk_core) begin
    dr_rd_valid <= 1'b0;
    dr_rd_data <= '0;
    if (!rst_core_n) begin
      for (int t = 0; t < 64; t++)
        read_due[t] = -1;
      second_pending = 0;
    end else begin
      if (dr_cmd_valid && dr_cmd_ready) begin
        read_due[dr_cmd_tag] = cyc + 64;
        reads_taken++;
      end
      if (second_pending) begin
        dr_rd_valid <= 1'b1;
        dr_rd_tag <= 6'(second_tag);
        dr_rd_beat <= 1'b1;
        second_pending = 0;
      end else begin
        for (int t = 0; t < 64; t++) begin
          if (!second_pending && read_due[t] >= 0 && read_due[t] <= cyc) begin
            read_due[t] = -1;
            dr_rd_valid <= 1'b1;
            dr_rd_tag <= 6'(t);
            dr_rd_beat <= 1'b0;
            second_tag = t;
            second_pending = 1;
          end
        end
      end
    end
    dr_cmd_ready <= $urandom(seed) % 4 != 0;
    dw_ready <= $urandom(seed) % 4 != 0;
  end

  // fabric: one credit back a few cycles after each beat, restarted by the core reset
  int credits_owed;

  always @(posedge clk_core) begin
    wb_credit <= 1'b0;
    if (!rst_core_n) begin
      credits_owed = 0;
    end else begin
      if (wb_valid)
        credits_owed++;
      if (credits_owed > 0 && $urandom(seed) % 3 == 0) begin
        wb_credit <= 1'b1;
        credits_owed--;
      end
    end
  end

  // power controller
  int pwr_wait;

  always @(posedge clk_aon) begin
    if (pwr_req !== pwr_ack)
      pwr_wait <= pwr_wait + 1;
    else
      pwr_wait <= 0;
    if (pwr_wait >= 2)
      pwr_ack <= pwr_req === 1'b1;
  end

  // AXI4-Lite master, inputs changed on the falling edge of clk_core
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk_core);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge clk_cfg);
      if (s_axi_awready)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready)
        s_axi_wvalid <= 1'b0;
      @(negedge clk_core);
    end
    s_axi_bready = 1'b1;
    do
      @(posedge clk_cfg);
    while (s_axi_bvalid !== 1'b1);
    @(negedge clk_core);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge clk_core);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    do
      @(posedge clk_cfg);
    while (s_axi_arready !== 1'b1);
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do
      @(posedge clk_cfg);
    while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    @(negedge clk_core);
    s_axi_rready = 1'b0;
  endtask

  task automatic wait_state(input int state, input string why);
    logic [31:0] data;
    longint start;
    start = cyc;
    do begin
      axi_read(A_STATUS, data);
      if (cyc - start > 60000) begin
        $display("FOUR-STATE FAIL: %s, STATUS %h after %0d cycles", why, data, cyc - start);
        summary();
      end
    end while (data[2:0] !== 3'(state));
  endtask

  function automatic int reads_outstanding();
    reads_outstanding = 0;
    for (int t = 0; t < 64; t++)
      reads_outstanding += int'(read_due[t] >= 0);
  endfunction

  task automatic core_cycles(input int n);
    repeat (n)
      @(posedge clk_core);
  endtask

  task automatic summary();
    $display("phase               cycles checked  unknown outputs");
    for (int p = 0; p < 4; p++)
      $display("%-19s %14d  %0d", phase_name[p], checked[p], misses[p]);
    $display("read commands %0d", reads_taken);
    if (total_misses == 0 && phase == 3)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown control outputs", total_misses);
    $finish;
  endtask

  initial begin
    #(WATCHDOG * CORE_PERIOD);
    $display("FOUR-STATE FAIL: watchdog at core cycle %0d in phase %s", cyc, phase_name[phase]);
    summary();
  end

  // sequence
  logic [31:0] data;

  initial begin
    seed = 7;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    cyc = 0;
    aon_edges = 0;
    cfg_edges = 0;
    phase = 0;
    traffic = 0;
    total_misses = 0;
    first_miss_at = -1;
    reads_taken = 0;
    drain_wait = 0;
    off_wait = 0;
    pwr_wait = 0;
    credits_owed = 0;
    for (int p = 0; p < 4; p++) begin
      checked[p] = 0;
      misses[p] = 0;
    end
    check_core = 0;
    check_cfg = 0;
    check_aon = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_aon_n = 1'b0;
    lk_valid = 1'b0;
    lk_set = '0;
    lk_way = '0;
    sn_valid = 1'b0;
    sn_set = '0;
    sn_way = '0;
    sn_op = '0;
    sn_done = 1'b0;
    fl_valid = 1'b0;
    fl_set = '0;
    fl_way = '0;
    fl_op = '0;
    fl_done = 1'b0;
    tp_drain_ack = 1'b0;
    tp_off_ack = 1'b0;
    dr_cmd_ready = 1'b0;
    dr_rd_valid = 1'b0;
    dr_rd_tag = '0;
    dr_rd_beat = 1'b0;
    dr_rd_data = '0;
    dw_ready = 1'b0;
    wb_credit = 1'b0;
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
    scan_en = 1'b0;
    scan_in = '0;

    // power-on: every register starts unknown, each domain is checked from a few of its own edges into reset
    fork
      begin
        core_cycles(3);
        check_core = 1;
      end
      begin
        repeat (3)
          @(posedge clk_cfg);
        check_cfg = 1;
      end
      begin
        repeat (2)
          @(posedge clk_aon);
        check_aon = 1;
      end
    join
    @(negedge clk_aon);
    rst_aon_n = 1'b1;
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    traffic = 1;
    wait_state(S_RUN, "RUN not reached after power-on");
    axi_write(A_IRQ_ENABLE, 32'h7);
    core_cycles(1500);

    // core reset during relocation, with lookups, snoops, fills and moves in flight
    axi_write(A_RETAIN, 32'h00ff);
    axi_write(A_CTRL, 32'h1);
    wait_state(S_SCAN, "SCAN not reached");
    while (reads_taken < 8 || reads_outstanding() < 2 || sn_outstanding == 0)
      @(posedge clk_core);
    phase = 1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    $display("reset: rst_core_n at core cycle %0d with %0d reads outstanding, %0d snoops and %0d fills granted, lk_valid %b",
             cyc, reads_outstanding(), sn_outstanding, fl_outstanding, lk_valid);
    core_cycles(5);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_state(S_RUN, "RUN not reached after rst_core_n");
    core_cycles(500);

    // configuration reset with a read response owed and a write in flight
    phase = 2;
    @(negedge clk_core);
    s_axi_araddr = A_STATUS;
    s_axi_arvalid = 1'b1;
    do
      @(posedge clk_cfg);
    while (s_axi_arready !== 1'b1);
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = A_IRQ_STATUS;
    s_axi_wdata = 32'h7;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    repeat (3)
      @(posedge clk_cfg);
    @(negedge clk_cfg);
    $display("reset: rst_cfg_n at core cycle %0d with rvalid %b, bvalid %b, awvalid %b, wvalid %b",
             cyc, s_axi_rvalid, s_axi_bvalid, s_axi_awvalid, s_axi_wvalid);
    rst_cfg_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (4)
      @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    axi_read(A_RETAIN, data);
    axi_write(A_IRQ_ENABLE, 32'h7);
    core_cycles(300);

    // always-on reset while the bank-off handshake holds its request
    phase = 3;
    axi_write(A_RETAIN, 32'h00ff);
    axi_write(A_CTRL, 32'h1);
    wait (pwr_req === 1'b1);
    repeat (3)
      @(posedge clk_aon);
    @(negedge clk_aon);
    rst_aon_n = 1'b0;
    $display("reset: rst_aon_n at core cycle %0d with pwr_req %b, pwr_ack %b, pwr_bank_off %h", cyc, pwr_req, pwr_ack, pwr_bank_off);
    repeat (3)
      @(posedge clk_aon);
    @(negedge clk_aon);
    rst_aon_n = 1'b1;
    wait_state(S_OFF, "OFF not reached after rst_aon_n");
    axi_write(A_CTRL, 32'h2);
    wait_state(S_RUN, "RUN not reached after EXIT");
    core_cycles(500);
    summary();
  end

endmodule
