module rpc_request #(
  parameter int COPIES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             gclk,

  input  logic             init_done,
  input  logic             lock_busy,
  input  logic             scan_busy,

  input  logic             sn_valid,
  output logic             sn_ready,
  input  logic [9:0]       sn_set,
  input  logic [3:0]       sn_way,
  input  logic [1:0]       sn_op,
  output logic             sn_rsp_valid,
  output logic [3:0]       sn_rsp_way,
  output logic             sn_rsp_hit,
  output logic             sn_rsp_dirty,
  output logic             sn_rsp_error,
  input  logic             sn_done,

  input  logic             fl_valid,
  output logic             fl_ready,
  input  logic [9:0]       fl_set,
  input  logic [3:0]       fl_way,
  input  logic [1:0]       fl_op,
  output logic             fl_rsp_valid,
  output logic [3:0]       fl_rsp_way,
  output logic             fl_rsp_retry,
  output logic             fl_rsp_error,
  input  logic             fl_done,

  output logic [COPIES-1:0][9:0] lock_snoop_set,
  output logic [COPIES-1:0][3:0] lock_snoop_way,
  output logic [COPIES-1:0][9:0] lock_fill_set,
  output logic [COPIES-1:0][3:0] lock_fill_way,
  input  logic             lock_snoop_match,
  input  logic             lock_fill_match,
  input  logic [3:0]       open_valid,
  input  logic [3:0][9:0]  open_set,

  output logic             sn_pending,
  output logic [9:0]       sn_pending_set,
  output logic [3:0]       sn_pending_way,
  output logic             fl_pending,
  output logic [9:0]       fl_pending_set,
  output logic [3:0]       fl_pending_way,
  output logic [7:0]       claim_valid,
  output logic [7:0][9:0]  claim_set,

  output logic             sn_issue_valid,
  output logic [9:0]       sn_issue_set,
  output logic [3:0]       sn_issue_way,
  output logic [1:0]       sn_issue_op,
  input  logic             sn_issue_take,
  input  logic             sn_result_valid,
  input  logic [3:0]       sn_result_way,
  input  logic             sn_result_hit,
  input  logic             sn_result_dirty,
  input  logic             sn_result_error,

  output logic             fl_issue_valid,
  output logic [9:0]       fl_issue_set,
  output logic [3:0]       fl_issue_way,
  output logic [1:0]       fl_issue_op,
  input  logic             fl_issue_take,
  input  logic             fl_result_valid,
  input  logic [3:0]       fl_result_way,
  input  logic             fl_result_retry,
  input  logic             fl_result_error
);

  // pin registers and grant flops, free clock
  logic       sn_line_valid;
  logic [9:0] sn_line_set;
  logic [3:0] sn_line_way;
  logic [1:0] sn_line_op;
  logic       sn_ready_q;
  logic       sn_taken;
  logic       fl_line_valid;
  logic [9:0] fl_line_set;
  logic [3:0] fl_line_way;
  logic [1:0] fl_line_op;
  logic       fl_ready_q;
  logic       fl_taken;

  // claims, four per channel in grant order
  logic [3:0]      sn_claim_valid;
  logic [3:0][9:0] sn_claim_set;
  logic [3:0][3:0] sn_claim_way;
  logic [3:0][1:0] sn_claim_op;
  logic [2:0]      sn_tail;
  logic [2:0]      sn_issue;
  logic [2:0]      sn_answer;
  logic [2:0]      sn_head;
  logic [3:0]      fl_claim_valid;
  logic [3:0][9:0] fl_claim_set;
  logic [3:0][3:0] fl_claim_way;
  logic [3:0][1:0] fl_claim_op;
  logic [2:0]      fl_tail;
  logic [2:0]      fl_issue;
  logic [2:0]      fl_answer;
  logic [2:0]      fl_head;

  logic       sn_take;
  logic       fl_take;
  logic [2:0] sn_tail_next;
  logic [2:0] sn_issue_next;
  logic [2:0] fl_tail_next;
  logic [2:0] fl_issue_next;
  logic       sn_retire;
  logic       fl_retire;
  logic       sn_full;
  logic       fl_full;
  logic [7:0] sn_claim_hit;
  logic [7:0] fl_claim_hit;
  logic [3:0] sn_open_hit;
  logic [3:0] fl_open_hit;
  logic       sn_conflict;
  logic       fl_conflict;
  logic       sn_grant;
  logic       fl_grant;

  logic       sn_rsp_valid_q;
  logic       fl_rsp_valid_q;
  logic       gate_enable;
  logic       busy;

  assign gate_enable = ~rst_n | sn_ready_q | fl_ready_q | busy | lock_busy | scan_busy
                     | sn_rsp_valid_q | fl_rsp_valid_q;

  rpc_icg u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn_line_valid <= 1'b0;
      fl_line_valid <= 1'b0;
    end else begin
      sn_line_valid <= sn_valid;
      fl_line_valid <= fl_valid;
    end
  end

  // The fields load in every cycle, so while ready is high they hold the
  // request being taken, and the grant needs no enable. Each group of lock
  // entries gets its own copy of the line, to keep the fanout of one
  // register small, and keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    sn_line_set <= sn_set;
    sn_line_way <= sn_way;
    sn_line_op <= sn_op;
    fl_line_set <= fl_set;
    fl_line_way <= fl_way;
    fl_line_op <= fl_op;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      lock_snoop_set[c] <= sn_set;
      lock_snoop_way[c] <= sn_way;
      lock_fill_set[c] <= fl_set;
      lock_fill_way[c] <= fl_way;
    end
  end

  // compare against claims and open sets
  assign claim_valid = {fl_claim_valid, sn_claim_valid};
  assign claim_set = {fl_claim_set, sn_claim_set};

  for (genvar i = 0; i < 4; i++) begin : g_compare
    assign sn_claim_hit[i] = sn_claim_valid[i] & (sn_claim_set[i] == sn_line_set) & (sn_claim_way[i] == sn_line_way);
    assign sn_claim_hit[4+i] = fl_claim_valid[i] & (fl_claim_set[i] == sn_line_set) & (fl_claim_way[i] == sn_line_way);
    assign fl_claim_hit[i] = sn_claim_valid[i] & (sn_claim_set[i] == fl_line_set) & (sn_claim_way[i] == fl_line_way);
    assign fl_claim_hit[4+i] = fl_claim_valid[i] & (fl_claim_set[i] == fl_line_set) & (fl_claim_way[i] == fl_line_way);
    assign sn_open_hit[i] = open_valid[i] & (open_set[i] == sn_line_set);
    assign fl_open_hit[i] = open_valid[i] & (open_set[i] == fl_line_set);
  end

  // A pending grant already counts as a claim, and the snoop wins a tie.
  // The snoop register holds the granted snoop while sn_ready is high, so
  // one term covers both.
  assign sn_conflict = (|sn_claim_hit) | (|sn_open_hit)
                     | (fl_ready_q & (fl_line_set == sn_line_set) & (fl_line_way == sn_line_way));
  assign fl_conflict = (|fl_claim_hit) | (|fl_open_hit)
                     | (sn_line_valid & (sn_line_set == fl_line_set) & (sn_line_way == fl_line_way));

  assign sn_full = sn_tail == {~sn_head[2], sn_head[1:0]};
  assign fl_full = fl_tail == {~fl_head[2], fl_head[1:0]};

  // grant
  // In the cycle after a transfer the pin register still holds the request
  // that was just taken, so it is masked. The lock table match arrives last.
  assign sn_grant = sn_line_valid & ~sn_ready_q & ~sn_taken & ~sn_conflict & ~sn_full & init_done
                  & ~lock_snoop_match;
  assign fl_grant = fl_line_valid & ~fl_ready_q & ~fl_taken & ~fl_conflict & ~fl_full & init_done
                  & ~lock_fill_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn_ready_q <= 1'b0;
      sn_taken <= 1'b0;
      fl_ready_q <= 1'b0;
      fl_taken <= 1'b0;
    end else begin
      sn_ready_q <= sn_grant;
      sn_taken <= sn_ready_q;
      fl_ready_q <= fl_grant;
      fl_taken <= fl_ready_q;
    end
  end

  assign sn_ready = sn_ready_q & rst_n;
  assign fl_ready = fl_ready_q & rst_n;
  assign sn_take = sn_valid & sn_ready;
  assign fl_take = fl_valid & fl_ready;

  assign sn_pending = sn_ready_q;
  assign sn_pending_set = sn_line_set;
  assign sn_pending_way = sn_line_way;
  assign fl_pending = fl_ready_q;
  assign fl_pending_set = fl_line_set;
  assign fl_pending_way = fl_line_way;

  // claim queues: tail at transfer, issue to the update pipeline, answer, head at done
  assign sn_retire = sn_done & (sn_head != sn_answer);
  assign fl_retire = fl_done & (fl_head != fl_answer);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sn_claim_valid <= '0;
      sn_tail <= '0;
      sn_issue <= '0;
      sn_answer <= '0;
      sn_head <= '0;
    end else begin
      if (sn_take) begin
        sn_claim_valid[sn_tail[1:0]] <= 1'b1;
        sn_tail <= sn_tail + 3'd1;
      end
      if (sn_issue_take)
        sn_issue <= sn_issue + 3'd1;
      if (sn_result_valid)
        sn_answer <= sn_answer + 3'd1;
      if (sn_retire) begin
        sn_claim_valid[sn_head[1:0]] <= 1'b0;
        sn_head <= sn_head + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (sn_take) begin
      sn_claim_set[sn_tail[1:0]] <= sn_line_set;
      sn_claim_way[sn_tail[1:0]] <= sn_line_way;
      sn_claim_op[sn_tail[1:0]] <= sn_line_op;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fl_claim_valid <= '0;
      fl_tail <= '0;
      fl_issue <= '0;
      fl_answer <= '0;
      fl_head <= '0;
    end else begin
      if (fl_take) begin
        fl_claim_valid[fl_tail[1:0]] <= 1'b1;
        fl_tail <= fl_tail + 3'd1;
      end
      if (fl_issue_take)
        fl_issue <= fl_issue + 3'd1;
      if (fl_result_valid)
        fl_answer <= fl_answer + 3'd1;
      if (fl_retire) begin
        fl_claim_valid[fl_head[1:0]] <= 1'b0;
        fl_head <= fl_head + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fl_take) begin
      fl_claim_set[fl_tail[1:0]] <= fl_line_set;
      fl_claim_way[fl_tail[1:0]] <= fl_line_way;
      fl_claim_op[fl_tail[1:0]] <= fl_line_op;
    end
  end

  // next claim to issue
  // The entry at the issue pointer is copied into its own register, from the
  // line being taken when that is the one, to keep the queue's read mux out
  // of the update pipeline's arbitration.
  assign sn_tail_next = sn_tail + 3'(sn_take);
  assign sn_issue_next = sn_issue + 3'(sn_issue_take);
  assign fl_tail_next = fl_tail + 3'(fl_take);
  assign fl_issue_next = fl_issue + 3'(fl_issue_take);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sn_issue_valid <= 1'b0;
      fl_issue_valid <= 1'b0;
    end else begin
      sn_issue_valid <= sn_issue_next != sn_tail_next;
      fl_issue_valid <= fl_issue_next != fl_tail_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (sn_take && sn_tail == sn_issue_next) begin
      sn_issue_set <= sn_line_set;
      sn_issue_way <= sn_line_way;
      sn_issue_op <= sn_line_op;
    end else begin
      sn_issue_set <= sn_claim_set[sn_issue_next[1:0]];
      sn_issue_way <= sn_claim_way[sn_issue_next[1:0]];
      sn_issue_op <= sn_claim_op[sn_issue_next[1:0]];
    end
  end

  always_ff @(posedge gclk) begin
    if (fl_take && fl_tail == fl_issue_next) begin
      fl_issue_set <= fl_line_set;
      fl_issue_way <= fl_line_way;
      fl_issue_op <= fl_line_op;
    end else begin
      fl_issue_set <= fl_claim_set[fl_issue_next[1:0]];
      fl_issue_way <= fl_claim_way[fl_issue_next[1:0]];
      fl_issue_op <= fl_claim_op[fl_issue_next[1:0]];
    end
  end

  assign busy = (|sn_claim_valid) | (|fl_claim_valid);

  // responses
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sn_rsp_valid_q <= 1'b0;
      sn_rsp_way <= '0;
      sn_rsp_hit <= 1'b0;
      sn_rsp_dirty <= 1'b0;
      sn_rsp_error <= 1'b0;
      fl_rsp_valid_q <= 1'b0;
      fl_rsp_way <= '0;
      fl_rsp_retry <= 1'b0;
      fl_rsp_error <= 1'b0;
    end else begin
      sn_rsp_valid_q <= sn_result_valid;
      fl_rsp_valid_q <= fl_result_valid;
      if (sn_result_valid) begin
        sn_rsp_way <= sn_result_way;
        sn_rsp_hit <= sn_result_hit;
        sn_rsp_dirty <= sn_result_dirty;
        sn_rsp_error <= sn_result_error;
      end
      if (fl_result_valid) begin
        fl_rsp_way <= fl_result_way;
        fl_rsp_retry <= fl_result_retry;
        fl_rsp_error <= fl_result_error;
      end
    end
  end

  assign sn_rsp_valid = sn_rsp_valid_q & rst_n;
  assign fl_rsp_valid = fl_rsp_valid_q & rst_n;

endmodule
