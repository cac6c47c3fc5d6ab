module rpc #(
  parameter int N_MOVES = 56,
  parameter int WB_CREDITS = 8
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_aon,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_aon_n,

  // west: lookup
  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [9:0]   lk_set,
  input  logic [3:0]   lk_way,
  output logic         lk_rsp_valid,
  output logic [3:0]   lk_rsp_way,
  output logic         lk_rsp_hit,
  output logic         lk_rsp_dirty,
  output logic         lk_rsp_busy,
  output logic         lk_rsp_retained,
  output logic         lk_rsp_error,

  // west: snoop channel
  input  logic         sn_valid,
  output logic         sn_ready,
  input  logic [9:0]   sn_set,
  input  logic [3:0]   sn_way,
  input  logic [1:0]   sn_op,
  output logic         sn_rsp_valid,
  output logic [3:0]   sn_rsp_way,
  output logic         sn_rsp_hit,
  output logic         sn_rsp_dirty,
  output logic         sn_rsp_error,
  input  logic         sn_done,

  // west: fill channel
  input  logic         fl_valid,
  output logic         fl_ready,
  input  logic [9:0]   fl_set,
  input  logic [3:0]   fl_way,
  input  logic [1:0]   fl_op,
  output logic         fl_rsp_valid,
  output logic [3:0]   fl_rsp_way,
  output logic         fl_rsp_retry,
  output logic         fl_rsp_error,
  input  logic         fl_done,

  // west: drain and power-off handshakes with the tag pipeline
  output logic         tp_drain_req,
  input  logic         tp_drain_ack,
  output logic         tp_off_req,
  input  logic         tp_off_ack,

  // south: data-array read command
  output logic         dr_cmd_valid,
  input  logic         dr_cmd_ready,
  output logic [9:0]   dr_cmd_set,
  output logic [3:0]   dr_cmd_way,
  output logic [5:0]   dr_cmd_tag,

  // south: data-array read return
  input  logic         dr_rd_valid,
  input  logic [5:0]   dr_rd_tag,
  input  logic         dr_rd_beat,
  input  logic [287:0] dr_rd_data,

  // south: data-array write
  output logic         dw_valid,
  input  logic         dw_ready,
  output logic [9:0]   dw_set,
  output logic [3:0]   dw_way,
  output logic         dw_beat,
  output logic [287:0] dw_data,

  // east: fabric writeback
  output logic         wb_valid,
  output logic [9:0]   wb_set,
  output logic [3:0]   wb_way,
  output logic         wb_beat,
  output logic [287:0] wb_data,
  input  logic         wb_credit,

  // north: AXI4-Lite on clk_cfg
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         cfg_irq,

  // north: bank power handshake on clk_aon
  output logic         pwr_req,
  input  logic         pwr_ack,
  output logic [7:0]   pwr_bank_off,

  // north: scan
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  localparam int TAG_W = $clog2(N_MOVES);
  localparam int LOCK_COPIES = (N_MOVES + 15) / 16;

  // synchronized resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic aon_rst_n;

  rpc_reset_sync u_core_rst (.clk(clk_core), .rst_in_n(rst_core_n), .rst_out_n(core_rst_n));
  rpc_reset_sync u_cfg_rst  (.clk(clk_cfg),  .rst_in_n(rst_cfg_n),  .rst_out_n(cfg_rst_n));
  rpc_reset_sync u_aon_rst  (.clk(clk_aon),  .rst_in_n(rst_aon_n),  .rst_out_n(aon_rst_n));

  // sequencer to the record, request and scan units
  logic [15:0] way_retained;
  logic        scan_start;
  logic        scan_done;
  logic        moves_idle;
  logic        init_done;
  logic        rec_skip;

  // move allocation and commit
  logic             mv_alloc_valid;
  logic [TAG_W-1:0] mv_alloc_tag;
  logic [9:0]       mv_alloc_set;
  logic [3:0]       mv_alloc_src_way;
  logic [3:0]       mv_alloc_dst_way;
  logic [3:0]       mv_alloc_log_way;
  logic             mv_alloc_fabric;
  logic             mv_commit_valid;
  logic [TAG_W-1:0] mv_commit_tag;
  logic             mv_commit_ready;

  // events counted for status
  logic [1:0] evt_rec_corr;
  logic [1:0] evt_rec_uncorr;
  logic evt_move_way;
  logic evt_move_fabric;
  logic evt_beat_corr;
  logic evt_beat_uncorr;
  logic evt_drop;

  // record error injection, clk_cfg levels and pulse
  logic       inj_req;
  logic [9:0] inj_set;
  logic       inj_double;
  logic [6:0] inj_bit;

  // registers to sequencer (clk_cfg)
  logic        cfg_enter;
  logic        cfg_exit;
  logic [15:0] cfg_mask;

  // sequencer to registers (clk_core, read on clk_cfg)
  logic [2:0]  seq_state;
  logic        seq_in_run;
  logic        seq_skipped;
  logic        seq_evt_off;
  logic        seq_evt_run;
  logic        seq_evt_error;
  logic [7:0]  seq_bank_off;
  logic [15:0] cnt_rec_corr;
  logic [15:0] cnt_rec_uncorr;
  logic [15:0] cnt_beat_corr;
  logic [15:0] cnt_beat_uncorr;
  logic [15:0] cnt_drop;
  logic [15:0] cnt_move_way;
  logic [15:0] cnt_move_fabric;

  // sequencer and always-on handshake
  logic       aon_req;
  logic [7:0] aon_mask;
  logic       aon_off;
  logic       aon_idle;

  // record store, lookup, requests, lock table, update, scan
  logic                 record_clk;
  logic                 request_clk;
  logic                 init_active;
  logic [6:0]           init_row;

  // record banks
  logic [7:0]           bank_lookup;
  logic [6:0]           bank_lookup_row;
  logic [7:0][127:0]    bank_lookup_data;
  logic [7:0]           bank_read;
  logic [7:0][6:0]      bank_read_row;
  logic [7:0]           bank_read_ready;
  logic [7:0][127:0]    bank_read_data;
  logic [7:0]           bank_write;
  logic [6:0]           bank_write_row;
  logic [127:0]         bank_write_code;
  logic [7:0]           bank_buffer_valid;
  logic                 lookup_pause;
  logic                 record_wake;

  // lock table ports
  logic [9:0]           lock_lookup_set;
  logic [3:0]           lock_lookup_way;
  logic                 lock_lookup_match;
  logic [LOCK_COPIES-1:0][9:0] lock_snoop_set;
  logic [LOCK_COPIES-1:0][3:0] lock_snoop_way;
  logic [LOCK_COPIES-1:0][9:0] lock_fill_set;
  logic [LOCK_COPIES-1:0][3:0] lock_fill_way;
  logic                 lock_snoop_match;
  logic                 lock_fill_match;
  logic                 lock_free_valid;
  logic [TAG_W-1:0]     lock_free_tag;
  logic [TAG_W-1:0]     lock_read_tag;
  logic [9:0]           lock_read_set;
  logic [3:0]           lock_read_source;
  logic [3:0]           lock_read_target;
  logic                 lock_read_fabric;
  logic                 lock_release;
  logic [TAG_W-1:0]     lock_release_tag;
  logic                 lock_busy;
  logic [3:0]           alloc_source;
  logic [3:0]           alloc_target;

  // claims, pending grants and open sets
  logic                 sn_pending;
  logic [9:0]           sn_pending_set;
  logic [3:0]           sn_pending_way;
  logic                 fl_pending;
  logic [9:0]           fl_pending_set;
  logic [3:0]           fl_pending_way;
  logic [7:0]           claim_valid;
  logic [7:0][9:0]      claim_set;
  logic [3:0]           open_valid;
  logic [3:0][9:0]      open_set;
  logic                 scan_busy;

  // request updates
  logic                 sn_issue_valid;
  logic [9:0]           sn_issue_set;
  logic [3:0]           sn_issue_way;
  logic [1:0]           sn_issue_op;
  logic                 sn_issue_take;
  logic                 sn_result_valid;
  logic [3:0]           sn_result_way;
  logic                 sn_result_hit;
  logic                 sn_result_dirty;
  logic                 sn_result_error;
  logic                 fl_issue_valid;
  logic [9:0]           fl_issue_set;
  logic [3:0]           fl_issue_way;
  logic [1:0]           fl_issue_op;
  logic                 fl_issue_take;
  logic                 fl_result_valid;
  logic [3:0]           fl_result_way;
  logic                 fl_result_retry;
  logic                 fl_result_error;

  // scan record reads
  logic [3:0]           scan_read;
  logic [3:0][9:0]      scan_read_set;
  logic [3:0]           scan_read_grant;
  logic                 scan_result_valid;
  logic [1:0]           scan_result_slot;
  logic                 scan_result_error;
  logic [15:0][3:0]     scan_result_remap;
  logic [15:0]          scan_result_moves;
  logic [15:0]          scan_result_targets;

  rpc_lookup u_lookup (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .gclk              (record_clk),
    .init_done         (init_done),
    .pause             (lookup_pause),
    .record_wake       (record_wake),
    .way_retained      (way_retained),
    .lk_valid          (lk_valid),
    .lk_ready          (lk_ready),
    .lk_set            (lk_set),
    .lk_way            (lk_way),
    .lk_rsp_valid      (lk_rsp_valid),
    .lk_rsp_way        (lk_rsp_way),
    .lk_rsp_hit        (lk_rsp_hit),
    .lk_rsp_dirty      (lk_rsp_dirty),
    .lk_rsp_busy       (lk_rsp_busy),
    .lk_rsp_retained   (lk_rsp_retained),
    .lk_rsp_error      (lk_rsp_error),
    .bank_lookup       (bank_lookup),
    .bank_row          (bank_lookup_row),
    .bank_data         (bank_lookup_data),
    .lock_set          (lock_lookup_set),
    .lock_way          (lock_lookup_way),
    .lock_match        (lock_lookup_match),
    .evt_corrected     (evt_rec_corr[0]),
    .evt_uncorrectable (evt_rec_uncorr[0])
  );

  rpc_record_bank u_bank [7:0] (
    .clk          (record_clk),
    .rst_n        (core_rst_n),
    .init_active  (init_active),
    .init_row     (init_row),
    .lookup_req   (bank_lookup),
    .lookup_row   (bank_lookup_row),
    .lookup_data  (bank_lookup_data),
    .read_req     (bank_read),
    .read_row     (bank_read_row),
    .read_ready   (bank_read_ready),
    .read_data    (bank_read_data),
    .write_req    (bank_write),
    .write_row    (bank_write_row),
    .write_code   (bank_write_code),
    .buffer_valid (bank_buffer_valid)
  );

  rpc_request #(.COPIES(LOCK_COPIES)) u_request (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .gclk             (request_clk),
    .init_done        (init_done),
    .lock_busy        (lock_busy),
    .scan_busy        (scan_busy),
    .sn_valid         (sn_valid),
    .sn_ready         (sn_ready),
    .sn_set           (sn_set),
    .sn_way           (sn_way),
    .sn_op            (sn_op),
    .sn_rsp_valid     (sn_rsp_valid),
    .sn_rsp_way       (sn_rsp_way),
    .sn_rsp_hit       (sn_rsp_hit),
    .sn_rsp_dirty     (sn_rsp_dirty),
    .sn_rsp_error     (sn_rsp_error),
    .sn_done          (sn_done),
    .fl_valid         (fl_valid),
    .fl_ready         (fl_ready),
    .fl_set           (fl_set),
    .fl_way           (fl_way),
    .fl_op            (fl_op),
    .fl_rsp_valid     (fl_rsp_valid),
    .fl_rsp_way       (fl_rsp_way),
    .fl_rsp_retry     (fl_rsp_retry),
    .fl_rsp_error     (fl_rsp_error),
    .fl_done          (fl_done),
    .lock_snoop_set   (lock_snoop_set),
    .lock_snoop_way   (lock_snoop_way),
    .lock_fill_set    (lock_fill_set),
    .lock_fill_way    (lock_fill_way),
    .lock_snoop_match (lock_snoop_match),
    .lock_fill_match  (lock_fill_match),
    .open_valid       (open_valid),
    .open_set         (open_set),
    .sn_pending       (sn_pending),
    .sn_pending_set   (sn_pending_set),
    .sn_pending_way   (sn_pending_way),
    .fl_pending       (fl_pending),
    .fl_pending_set   (fl_pending_set),
    .fl_pending_way   (fl_pending_way),
    .claim_valid      (claim_valid),
    .claim_set        (claim_set),
    .sn_issue_valid   (sn_issue_valid),
    .sn_issue_set     (sn_issue_set),
    .sn_issue_way     (sn_issue_way),
    .sn_issue_op      (sn_issue_op),
    .sn_issue_take    (sn_issue_take),
    .sn_result_valid  (sn_result_valid),
    .sn_result_way    (sn_result_way),
    .sn_result_hit    (sn_result_hit),
    .sn_result_dirty  (sn_result_dirty),
    .sn_result_error  (sn_result_error),
    .fl_issue_valid   (fl_issue_valid),
    .fl_issue_set     (fl_issue_set),
    .fl_issue_way     (fl_issue_way),
    .fl_issue_op      (fl_issue_op),
    .fl_issue_take    (fl_issue_take),
    .fl_result_valid  (fl_result_valid),
    .fl_result_way    (fl_result_way),
    .fl_result_retry  (fl_result_retry),
    .fl_result_error  (fl_result_error)
  );

  rpc_lock #(.N_MOVES(N_MOVES)) u_lock (
    .clk           (request_clk),
    .rst_n         (core_rst_n),
    .alloc_valid   (mv_alloc_valid),
    .alloc_set     (mv_alloc_set),
    .alloc_source  (alloc_source),
    .alloc_target  (alloc_target),
    .alloc_fabric  (mv_alloc_fabric),
    .free_valid    (lock_free_valid),
    .free_tag      (lock_free_tag),
    .release_valid (lock_release),
    .release_tag   (lock_release_tag),
    .read_tag      (lock_read_tag),
    .read_set      (lock_read_set),
    .read_source   (lock_read_source),
    .read_target   (lock_read_target),
    .read_fabric   (lock_read_fabric),
    .lookup_set    (lock_lookup_set),
    .lookup_way    (lock_lookup_way),
    .lookup_match  (lock_lookup_match),
    .snoop_set     (lock_snoop_set),
    .snoop_way     (lock_snoop_way),
    .snoop_match   (lock_snoop_match),
    .fill_set      (lock_fill_set),
    .fill_way      (lock_fill_way),
    .fill_match    (lock_fill_match),
    .busy          (lock_busy)
  );

  rpc_update #(.N_MOVES(N_MOVES)) u_update (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .init_active         (init_active),
    .init_row            (init_row),
    .init_done           (init_done),
    .way_retained        (way_retained),
    .bank_lookup         (bank_lookup),
    .bank_read_ready     (bank_read_ready),
    .bank_buffer_valid   (bank_buffer_valid),
    .bank_read           (bank_read),
    .bank_read_row       (bank_read_row),
    .bank_data           (bank_read_data),
    .bank_write          (bank_write),
    .bank_write_row      (bank_write_row),
    .bank_write_code     (bank_write_code),
    .lookup_pause        (lookup_pause),
    .record_wake         (record_wake),
    .sn_issue_valid      (sn_issue_valid),
    .sn_issue_set        (sn_issue_set),
    .sn_issue_way        (sn_issue_way),
    .sn_issue_op         (sn_issue_op),
    .sn_issue_take       (sn_issue_take),
    .sn_result_valid     (sn_result_valid),
    .sn_result_way       (sn_result_way),
    .sn_result_hit       (sn_result_hit),
    .sn_result_dirty     (sn_result_dirty),
    .sn_result_error     (sn_result_error),
    .fl_issue_valid      (fl_issue_valid),
    .fl_issue_set        (fl_issue_set),
    .fl_issue_way        (fl_issue_way),
    .fl_issue_op         (fl_issue_op),
    .fl_issue_take       (fl_issue_take),
    .fl_result_valid     (fl_result_valid),
    .fl_result_way       (fl_result_way),
    .fl_result_retry     (fl_result_retry),
    .fl_result_error     (fl_result_error),
    .mv_commit_valid     (mv_commit_valid),
    .mv_commit_tag       (mv_commit_tag),
    .mv_commit_ready     (mv_commit_ready),
    .lock_read_tag       (lock_read_tag),
    .lock_read_set       (lock_read_set),
    .lock_read_source    (lock_read_source),
    .lock_read_target    (lock_read_target),
    .lock_read_fabric    (lock_read_fabric),
    .lock_release        (lock_release),
    .lock_release_tag    (lock_release_tag),
    .evt_move_way        (evt_move_way),
    .evt_move_fabric     (evt_move_fabric),
    .scan_read           (scan_read),
    .scan_read_set       (scan_read_set),
    .scan_read_grant     (scan_read_grant),
    .scan_result_valid   (scan_result_valid),
    .scan_result_slot    (scan_result_slot),
    .scan_result_error   (scan_result_error),
    .scan_result_remap   (scan_result_remap),
    .scan_result_moves   (scan_result_moves),
    .scan_result_targets (scan_result_targets),
    .inj_req             (inj_req),
    .inj_set             (inj_set),
    .inj_double          (inj_double),
    .inj_bit             (inj_bit),
    .lock_busy           (lock_busy),
    .moves_idle          (moves_idle),
    .rec_skip            (rec_skip),
    .evt_rec_corr        (evt_rec_corr[1]),
    .evt_rec_uncorr      (evt_rec_uncorr[1])
  );

  rpc_scan #(.N_MOVES(N_MOVES)) u_scan (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_start            (scan_start),
    .scan_done             (scan_done),
    .busy                  (scan_busy),
    .bank_lookup           (bank_lookup),
    .claim_valid           (claim_valid),
    .claim_set             (claim_set),
    .sn_pending            (sn_pending),
    .sn_pending_set        (sn_pending_set),
    .sn_pending_way        (sn_pending_way),
    .fl_pending            (fl_pending),
    .fl_pending_set        (fl_pending_set),
    .fl_pending_way        (fl_pending_way),
    .open_valid            (open_valid),
    .open_set              (open_set),
    .read                  (scan_read),
    .read_set              (scan_read_set),
    .read_grant            (scan_read_grant),
    .result_valid          (scan_result_valid),
    .result_slot           (scan_result_slot),
    .result_error          (scan_result_error),
    .result_remap          (scan_result_remap),
    .result_moves          (scan_result_moves),
    .result_targets        (scan_result_targets),
    .free_valid            (lock_free_valid),
    .free_tag              (lock_free_tag),
    .alloc_valid           (mv_alloc_valid),
    .alloc_tag             (mv_alloc_tag),
    .alloc_set             (mv_alloc_set),
    .alloc_source          (alloc_source),
    .alloc_target          (alloc_target),
    .alloc_source_physical (mv_alloc_src_way),
    .alloc_target_physical (mv_alloc_dst_way),
    .alloc_fabric          (mv_alloc_fabric)
  );

  assign mv_alloc_log_way = alloc_source;

  rpc_move #(.N_MOVES(N_MOVES), .WB_CREDITS(WB_CREDITS)) u_move (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .alloc_valid      (mv_alloc_valid),
    .alloc_tag        (mv_alloc_tag),
    .alloc_set        (mv_alloc_set),
    .alloc_src_way    (mv_alloc_src_way),
    .alloc_dst_way    (mv_alloc_dst_way),
    .alloc_log_way    (mv_alloc_log_way),
    .alloc_fabric     (mv_alloc_fabric),
    .commit_valid     (mv_commit_valid),
    .commit_tag       (mv_commit_tag),
    .commit_ready     (mv_commit_ready),
    .dr_cmd_valid     (dr_cmd_valid),
    .dr_cmd_ready     (dr_cmd_ready),
    .dr_cmd_set       (dr_cmd_set),
    .dr_cmd_way       (dr_cmd_way),
    .dr_cmd_tag       (dr_cmd_tag),
    .dr_rd_valid      (dr_rd_valid),
    .dr_rd_tag        (dr_rd_tag),
    .dr_rd_beat       (dr_rd_beat),
    .dr_rd_data       (dr_rd_data),
    .dw_valid         (dw_valid),
    .dw_ready         (dw_ready),
    .dw_set           (dw_set),
    .dw_way           (dw_way),
    .dw_beat          (dw_beat),
    .dw_data          (dw_data),
    .wb_valid         (wb_valid),
    .wb_set           (wb_set),
    .wb_way           (wb_way),
    .wb_beat          (wb_beat),
    .wb_data          (wb_data),
    .wb_credit        (wb_credit),
    .evt_beat_corr    (evt_beat_corr),
    .evt_beat_uncorr  (evt_beat_uncorr),
    .evt_drop         (evt_drop)
  );

  rpc_seq u_seq (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cfg_enter        (cfg_enter),
    .cfg_exit         (cfg_exit),
    .cfg_mask         (cfg_mask),
    .init_done        (init_done),
    .scan_start       (scan_start),
    .scan_done        (scan_done),
    .moves_idle       (moves_idle),
    .rec_skip         (rec_skip),
    .way_retained     (way_retained),
    .tp_drain_req     (tp_drain_req),
    .tp_drain_ack     (tp_drain_ack),
    .tp_off_req       (tp_off_req),
    .tp_off_ack       (tp_off_ack),
    .aon_req          (aon_req),
    .aon_mask         (aon_mask),
    .aon_off          (aon_off),
    .aon_idle         (aon_idle),
    .evt_rec_corr     (evt_rec_corr),
    .evt_rec_uncorr   (evt_rec_uncorr),
    .evt_beat_corr    (evt_beat_corr),
    .evt_beat_uncorr  (evt_beat_uncorr),
    .evt_drop         (evt_drop),
    .evt_move_way     (evt_move_way),
    .evt_move_fabric  (evt_move_fabric),
    .seq_state        (seq_state),
    .seq_in_run       (seq_in_run),
    .seq_skipped      (seq_skipped),
    .seq_evt_off      (seq_evt_off),
    .seq_evt_run      (seq_evt_run),
    .seq_evt_error    (seq_evt_error),
    .seq_bank_off     (seq_bank_off),
    .cnt_rec_corr     (cnt_rec_corr),
    .cnt_rec_uncorr   (cnt_rec_uncorr),
    .cnt_beat_corr    (cnt_beat_corr),
    .cnt_beat_uncorr  (cnt_beat_uncorr),
    .cnt_drop         (cnt_drop),
    .cnt_move_way     (cnt_move_way),
    .cnt_move_fabric  (cnt_move_fabric)
  );

  rpc_regs u_regs (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cfg_irq          (cfg_irq),
    .cfg_enter        (cfg_enter),
    .cfg_exit         (cfg_exit),
    .cfg_mask         (cfg_mask),
    .inj_req          (inj_req),
    .inj_set          (inj_set),
    .inj_double       (inj_double),
    .inj_bit          (inj_bit),
    .seq_state        (seq_state),
    .seq_in_run       (seq_in_run),
    .seq_skipped      (seq_skipped),
    .seq_evt_off      (seq_evt_off),
    .seq_evt_run      (seq_evt_run),
    .seq_evt_error    (seq_evt_error),
    .seq_bank_off     (seq_bank_off),
    .cnt_rec_corr     (cnt_rec_corr),
    .cnt_rec_uncorr   (cnt_rec_uncorr),
    .cnt_beat_corr    (cnt_beat_corr),
    .cnt_beat_uncorr  (cnt_beat_uncorr),
    .cnt_drop         (cnt_drop),
    .cnt_move_way     (cnt_move_way),
    .cnt_move_fabric  (cnt_move_fabric)
  );

  rpc_pwr_aon u_pwr_aon (
    .clk              (clk_aon),
    .rst_n            (aon_rst_n),
    .aon_req          (aon_req),
    .aon_mask         (aon_mask),
    .aon_off          (aon_off),
    .aon_idle         (aon_idle),
    .pwr_req          (pwr_req),
    .pwr_ack          (pwr_ack),
    .pwr_bank_off     (pwr_bank_off)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
