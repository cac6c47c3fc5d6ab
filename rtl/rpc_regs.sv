module rpc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  // only the low 17 bits carry register fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        cfg_irq,
  output logic        cfg_enter,
  output logic        cfg_exit,
  output logic [15:0] cfg_mask,
  output logic        inj_req,
  output logic [9:0]  inj_set,
  output logic        inj_double,
  output logic [6:0]  inj_bit,
  input  logic [2:0]  seq_state,
  input  logic        seq_in_run,
  input  logic        seq_skipped,
  input  logic        seq_evt_off,
  input  logic        seq_evt_run,
  input  logic        seq_evt_error,
  input  logic [7:0]  seq_bank_off,
  input  logic [15:0] cnt_rec_corr,
  input  logic [15:0] cnt_rec_uncorr,
  input  logic [15:0] cnt_beat_corr,
  input  logic [15:0] cnt_beat_uncorr,
  input  logic [15:0] cnt_drop,
  input  logic [15:0] cnt_move_way,
  input  logic [15:0] cnt_move_fabric
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [2:0] STATE_OFF = 3'd5;
  localparam logic [31:0] ID_VALUE = 32'h5250_4301;

  // register offsets
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_RETAIN       = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h014;
  localparam logic [11:0] ADDR_INJECT       = 12'h018;
  localparam logic [11:0] ADDR_REC_CORR     = 12'h020;
  localparam logic [11:0] ADDR_REC_UNCORR   = 12'h024;
  localparam logic [11:0] ADDR_BEAT_CORR    = 12'h028;
  localparam logic [11:0] ADDR_BEAT_UNCORR  = 12'h02C;
  localparam logic [11:0] ADDR_DROPPED      = 12'h030;
  localparam logic [11:0] ADDR_MOVED_WAY    = 12'h034;
  localparam logic [11:0] ADDR_MOVED_FABRIC = 12'h038;

  logic        aw_ready_q;
  logic        w_ready_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        write_go;
  logic [11:0] write_addr;
  logic [30:0] write_data;
  logic        write_whole;

  logic [1:0]  write_resp;
  logic        do_enter;
  logic        do_exit;
  logic        do_retain;
  logic        do_clear;
  logic        do_enable;
  logic        do_inject;

  logic        ar_ready_q;
  logic        r_valid_q;
  logic [1:0]  r_resp_q;
  logic [31:0] r_data_q;
  logic        ar_take;
  logic        r_take;
  logic        read_go;
  logic [11:0] read_addr;
  logic [1:0]  read_resp;
  logic [31:0] read_value;

  logic [15:0] retain;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_clear;
  logic        irq_q;
  logic        enter_q;
  logic        exit_q;
  logic        inj_req_q;
  logic [9:0]  inj_set_q;
  logic        inj_double_q;
  logic [6:0]  inj_bit_q;

  assign s_axi_awready = aw_ready_q & rst_n;
  assign s_axi_wready = w_ready_q & rst_n;
  assign s_axi_bvalid = b_valid_q & rst_n;
  assign s_axi_bresp = b_resp_q;
  assign s_axi_arready = ar_ready_q & rst_n;
  assign s_axi_rvalid = r_valid_q & rst_n;
  assign s_axi_rdata = r_data_q;
  assign s_axi_rresp = r_resp_q;

  // write channel
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign b_take = s_axi_bvalid & s_axi_bready;
  assign write_go = ~aw_ready_q & ~w_ready_q & ~b_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_q <= 1'b1;
      w_ready_q  <= 1'b1;
      b_valid_q  <= 1'b0;
      b_resp_q   <= OKAY;
    end else begin
      if (aw_take)
        aw_ready_q <= 1'b0;
      if (w_take)
        w_ready_q <= 1'b0;
      if (write_go) begin
        b_valid_q <= 1'b1;
        b_resp_q  <= write_resp;
      end
      if (b_take) begin
        aw_ready_q <= 1'b1;
        w_ready_q  <= 1'b1;
        b_valid_q  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take)
      write_addr <= s_axi_awaddr;
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      write_data  <= s_axi_wdata[30:0];
      write_whole <= &s_axi_wstrb;
    end
  end

  // write decode
  always_comb begin
    write_resp = OKAY;
    do_enter = 1'b0;
    do_exit = 1'b0;
    do_retain = 1'b0;
    do_clear = 1'b0;
    do_enable = 1'b0;
    do_inject = 1'b0;
    case (write_addr)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_REC_CORR,
      ADDR_REC_UNCORR,
      ADDR_BEAT_CORR,
      ADDR_BEAT_UNCORR,
      ADDR_DROPPED,
      ADDR_MOVED_WAY,
      ADDR_MOVED_FABRIC: begin
        // read-only, write ignored
      end
      ADDR_CTRL: begin
        if (write_whole) begin
          case (write_data[1:0])
            2'b01: begin
              do_enter = seq_in_run;
              write_resp = seq_in_run ? OKAY : SLVERR;
            end
            2'b10: begin
              do_exit = seq_state == STATE_OFF;
              write_resp = seq_state == STATE_OFF ? OKAY : SLVERR;
            end
            2'b11: begin
              write_resp = SLVERR;
            end
            default: begin
            end
          endcase
        end
      end
      ADDR_RETAIN: begin
        if (write_whole) begin
          do_retain = seq_in_run;
          write_resp = seq_in_run ? OKAY : SLVERR;
        end
      end
      ADDR_IRQ_STATUS: begin
        do_clear = write_whole;
      end
      ADDR_IRQ_ENABLE: begin
        do_enable = write_whole;
      end
      ADDR_INJECT: begin
        do_inject = write_whole;
      end
      default: begin
        write_resp = SLVERR;
      end
    endcase
  end

  // read channel
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign r_take = s_axi_rvalid & s_axi_rready;
  assign read_go = ~ar_ready_q & ~r_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready_q <= 1'b1;
      r_valid_q  <= 1'b0;
      r_resp_q   <= OKAY;
      r_data_q   <= '0;
    end else begin
      if (ar_take)
        ar_ready_q <= 1'b0;
      if (read_go) begin
        r_valid_q <= 1'b1;
        r_resp_q  <= read_resp;
        r_data_q  <= read_value;
      end
      if (r_take) begin
        ar_ready_q <= 1'b1;
        r_valid_q  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take)
      read_addr <= s_axi_araddr;
  end

  // status and counters come from clk_core flops and get one clk_core period
  always_comb begin
    read_resp = OKAY;
    read_value = '0;
    case (read_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = '0;
      ADDR_RETAIN:       read_value = {16'd0, retain};
      ADDR_STATUS:       read_value = {16'd0, seq_bank_off, 3'd0, seq_skipped, 1'b0, seq_state};
      ADDR_IRQ_STATUS:   read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
      ADDR_INJECT:       read_value = '0;
      ADDR_REC_CORR:     read_value = {16'd0, cnt_rec_corr};
      ADDR_REC_UNCORR:   read_value = {16'd0, cnt_rec_uncorr};
      ADDR_BEAT_CORR:    read_value = {16'd0, cnt_beat_corr};
      ADDR_BEAT_UNCORR:  read_value = {16'd0, cnt_beat_uncorr};
      ADDR_DROPPED:      read_value = {16'd0, cnt_drop};
      ADDR_MOVED_WAY:    read_value = {16'd0, cnt_move_way};
      ADDR_MOVED_FABRIC: read_value = {16'd0, cnt_move_fabric};
      default:           read_resp = SLVERR;
    endcase
  end

  // control and mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enter_q <= 1'b0;
      exit_q  <= 1'b0;
      retain  <= 16'hFFFF;
    end else begin
      enter_q <= write_go & do_enter;
      exit_q  <= write_go & do_exit;
      if (write_go && do_retain)
        retain <= write_data[15:0];
    end
  end

  // interrupt, where a sequencer event wins over a clear in the same cycle
  assign irq_clear = write_go && do_clear ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_q      <= 1'b0;
    end else begin
      irq_status <= irq_status & ~irq_clear | {seq_evt_error, seq_evt_run, seq_evt_off};
      if (write_go && do_enable)
        irq_enable <= write_data[2:0];
      irq_q <= |(irq_status & irq_enable);
    end
  end

  // error injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_req_q    <= 1'b0;
      inj_set_q    <= '0;
      inj_double_q <= 1'b0;
      inj_bit_q    <= '0;
    end else begin
      inj_req_q <= write_go & do_inject;
      if (write_go && do_inject) begin
        inj_set_q    <= write_data[9:0];
        inj_double_q <= write_data[16];
        inj_bit_q    <= write_data[30:24];
      end
    end
  end

  assign cfg_irq = irq_q;
  assign cfg_enter = enter_q;
  assign cfg_exit = exit_q;
  assign cfg_mask = retain;
  assign inj_req = inj_req_q;
  assign inj_set = inj_set_q;
  assign inj_double = inj_double_q;
  assign inj_bit = inj_bit_q;

endmodule
