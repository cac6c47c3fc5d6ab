module rpc_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enter,
  input  logic        cfg_exit,
  input  logic [15:0] cfg_mask,
  input  logic        init_done,
  output logic        scan_start,
  input  logic        scan_done,
  input  logic        moves_idle,
  input  logic        rec_skip,
  output logic [15:0] way_retained,
  output logic        tp_drain_req,
  input  logic        tp_drain_ack,
  output logic        tp_off_req,
  input  logic        tp_off_ack,
  output logic        aon_req,
  output logic [7:0]  aon_mask,
  input  logic        aon_off,
  input  logic        aon_idle,
  input  logic [1:0]  evt_rec_corr,
  input  logic [1:0]  evt_rec_uncorr,
  input  logic        evt_beat_corr,
  input  logic        evt_beat_uncorr,
  input  logic        evt_drop,
  input  logic        evt_move_way,
  input  logic        evt_move_fabric,
  output logic [2:0]  seq_state,
  output logic        seq_in_run,
  output logic        seq_skipped,
  output logic        seq_evt_off,
  output logic        seq_evt_run,
  output logic        seq_evt_error,
  output logic [7:0]  seq_bank_off,
  output logic [15:0] cnt_rec_corr,
  output logic [15:0] cnt_rec_uncorr,
  output logic [15:0] cnt_beat_corr,
  output logic [15:0] cnt_beat_uncorr,
  output logic [15:0] cnt_drop,
  output logic [15:0] cnt_move_way,
  output logic [15:0] cnt_move_fabric
);

  typedef enum logic [2:0] {
    RUN     = 3'd0,
    QUIESCE = 3'd1,
    SCAN    = 3'd2,
    FLUSH   = 3'd3,
    OFF_REQ = 3'd4,
    OFF     = 3'd5,
    ON_REQ  = 3'd6
  } state_t;

  state_t      state;
  logic        in_run;
  logic [15:0] retained;
  logic        skipped;
  logic [7:0]  bank_mask;
  logic [7:0]  bank_off;
  logic        bank_loaded;
  logic        aon_req_q;
  logic        idle_low_seen;
  logic [8:0]  idle_count;
  logic        drain_req_q;
  logic        off_req_q;
  logic        scan_start_q;

  logic        enter_q;
  logic        exit_q;
  logic        drain_ack_q;
  logic        off_ack_q;
  logic        aon_off_sync;
  logic        aon_idle_sync;

  logic        enter_rise;
  logic        exit_rise;
  logic        power_on_ready;
  logic        reach_off;
  logic        reach_run;

  logic        off_event_q;
  logic        run_event_q;
  logic        error_event;
  logic        error_event_q;
  logic        evt_off_q;
  logic        evt_run_q;
  logic        evt_error_q;

  logic [6:0][1:0]  count_step;
  logic [15:0]      count [7];

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enter_q     <= 1'b0;
      exit_q      <= 1'b0;
      drain_ack_q <= 1'b0;
      off_ack_q   <= 1'b0;
    end else begin
      enter_q     <= cfg_enter;
      exit_q      <= cfg_exit;
      drain_ack_q <= tp_drain_ack;
      off_ack_q   <= tp_off_ack;
    end
  end

  rpc_sync #(.WIDTH(1)) u_off_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (aon_off),
    .q     (aon_off_sync)
  );

  rpc_sync #(.WIDTH(1)) u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (aon_idle),
    .q     (aon_idle_sync)
  );

  assign enter_rise = cfg_enter & ~enter_q;
  assign exit_rise = cfg_exit & ~exit_q;

  // banks that may turn off
  always_comb begin
    for (int b = 0; b < 8; b++)
      bank_mask[b] = ~retained[2*b] & ~retained[2*b+1] & ~skipped;
  end

  // a request raised just before a core reset can still start a handshake two
  // clk_aon periods later. After reset, ON_REQ waits for aon_idle to stay high
  // for 256 cycles in a row, so that such a handshake is seen and finished first.
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_count <= '0;
    else if (!idle_count[8])
      idle_count <= aon_idle_sync ? idle_count + 9'd1 : 9'd0;
  end

  assign power_on_ready = aon_idle_sync & idle_low_seen & init_done & idle_count[8];
  assign reach_off = state == OFF_REQ && aon_off_sync;
  assign reach_run = state == ON_REQ && !drain_req_q && !drain_ack_q && !off_ack_q;

  // power-state sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= ON_REQ;
      in_run        <= 1'b0;
      retained      <= '0;
      bank_off      <= '0;
      bank_loaded   <= 1'b0;
      aon_req_q     <= 1'b0;
      idle_low_seen <= 1'b1;
      drain_req_q   <= 1'b1;
      off_req_q     <= 1'b1;
      scan_start_q  <= 1'b0;
    end else begin
      scan_start_q <= 1'b0;

      if (!aon_idle_sync)
        idle_low_seen <= 1'b1;

      case (state)
        RUN: begin
          if (enter_rise) begin
            state       <= QUIESCE;
            in_run      <= 1'b0;
            retained    <= cfg_mask;
            bank_loaded <= 1'b0;
            drain_req_q <= 1'b1;
          end
        end

        QUIESCE: begin
          if (drain_ack_q) begin
            state        <= SCAN;
            scan_start_q <= 1'b1;
          end
        end

        // scan_done still shows the last walk while scan_start is high
        SCAN: begin
          if (scan_done && !scan_start_q)
            state <= FLUSH;
        end

        FLUSH: begin
          if (moves_idle) begin
            state     <= OFF_REQ;
            off_req_q <= 1'b1;
          end
        end

        // mask one cycle ahead of the request
        OFF_REQ: begin
          if (off_ack_q && !bank_loaded) begin
            bank_off    <= bank_mask;
            bank_loaded <= 1'b1;
          end
          if (bank_loaded && !aon_req_q) begin
            aon_req_q     <= 1'b1;
            idle_low_seen <= 1'b0;
          end
          if (aon_off_sync)
            state <= OFF;
        end

        // aon_off falls here only when the aon side was reset
        OFF: begin
          if (exit_rise) begin
            state     <= ON_REQ;
            aon_req_q <= 1'b0;
          end else if (!aon_off_sync) begin
            state <= OFF_REQ;
          end
        end

        // ON_REQ
        default: begin
          if (drain_req_q) begin
            if (power_on_ready) begin
              drain_req_q <= 1'b0;
              off_req_q   <= 1'b0;
            end
          end else if (!drain_ack_q && !off_ack_q) begin
            state    <= RUN;
            in_run   <= 1'b1;
            retained <= '1;
          end
        end
      endcase
    end
  end

  // relocation skipped a set
  always_ff @(posedge clk) begin
    if (!rst_n)
      skipped <= 1'b0;
    else if (state == RUN && enter_rise)
      skipped <= 1'b0;
    else if (rec_skip)
      skipped <= 1'b1;
  end

  // status events, two cycles each so that one clk_cfg edge sees them
  assign error_event = |evt_rec_uncorr | evt_beat_uncorr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_event_q   <= 1'b0;
      run_event_q   <= 1'b0;
      error_event_q <= 1'b0;
      evt_off_q     <= 1'b0;
      evt_run_q     <= 1'b0;
      evt_error_q   <= 1'b0;
    end else begin
      off_event_q   <= reach_off;
      run_event_q   <= reach_run;
      error_event_q <= error_event;
      evt_off_q     <= reach_off | off_event_q;
      evt_run_q     <= reach_run | run_event_q;
      evt_error_q   <= error_event | error_event_q;
    end
  end

  // error and move counters, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_step <= '0;
    end else begin
      count_step[0] <= {evt_rec_corr[1] & evt_rec_corr[0], evt_rec_corr[1] ^ evt_rec_corr[0]};
      count_step[1] <= {evt_rec_uncorr[1] & evt_rec_uncorr[0], evt_rec_uncorr[1] ^ evt_rec_uncorr[0]};
      count_step[2] <= {1'b0, evt_beat_corr};
      count_step[3] <= {1'b0, evt_beat_uncorr};
      count_step[4] <= {1'b0, evt_drop};
      count_step[5] <= {1'b0, evt_move_way};
      count_step[6] <= {1'b0, evt_move_fabric};
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_count
    logic [16:0] sum;

    assign sum = {1'b0, count[i]} + {15'd0, count_step[i]};

    always_ff @(posedge clk) begin
      if (!rst_n)
        count[i] <= '0;
      else if (sum[16])
        count[i] <= '1;
      else if (|count_step[i])
        count[i] <= sum[15:0];
    end
  end

  assign scan_start = scan_start_q;
  assign way_retained = retained;
  assign tp_drain_req = drain_req_q & rst_n;
  assign tp_off_req = off_req_q & rst_n;
  assign aon_req = aon_req_q;
  assign aon_mask = bank_off;

  assign seq_state = state;
  assign seq_in_run = in_run;
  assign seq_skipped = skipped;
  assign seq_evt_off = evt_off_q;
  assign seq_evt_run = evt_run_q;
  assign seq_evt_error = evt_error_q;
  assign seq_bank_off = bank_off;

  assign cnt_rec_corr = count[0];
  assign cnt_rec_uncorr = count[1];
  assign cnt_beat_corr = count[2];
  assign cnt_beat_uncorr = count[3];
  assign cnt_drop = count[4];
  assign cnt_move_way = count[5];
  assign cnt_move_fabric = count[6];

endmodule
