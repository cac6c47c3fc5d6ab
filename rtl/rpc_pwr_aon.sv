module rpc_pwr_aon (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       aon_req,
  input  logic [7:0] aon_mask,
  output logic       aon_off,
  output logic       aon_idle,
  output logic       pwr_req,
  input  logic       pwr_ack,
  output logic [7:0] pwr_bank_off
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    REQ  = 2'd1,
    OFF  = 2'd2,
    DROP = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        req_sync;
  logic        ack_sync;
  logic [1:0]  settle;
  logic [7:0]  bank_off;
  logic        pwr_req_q;
  logic        aon_off_q;
  logic        aon_idle_q;

  // request from clk_core, acknowledge from the power controller
  rpc_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (aon_req),
    .q     (req_sync)
  );

  rpc_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_ack),
    .q     (ack_sync)
  );

  // handshake
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (req_sync && !ack_sync)
          state_next = REQ;
      end
      REQ: begin
        if (ack_sync)
          state_next = OFF;
      end
      OFF: begin
        if (!req_sync)
          state_next = DROP;
      end
      DROP: begin
        if (!ack_sync)
          state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // bank mask, held from before pwr_req rises until after pwr_ack falls
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_off <= '0;
    else if (state == IDLE && state_next == REQ)
      bank_off <= aon_mask;
    else if (state == DROP && state_next == IDLE)
      bank_off <= '0;
  end

  // the synchronizer outputs read zero for two cycles after reset, so the
  // idle report waits for them rather than trust a stale low acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_req_q  <= 1'b0;
      aon_off_q  <= 1'b0;
      aon_idle_q <= 1'b0;
    end else begin
      pwr_req_q  <= state == REQ || state == OFF;
      aon_off_q  <= state_next == OFF;
      aon_idle_q <= state_next == IDLE && !ack_sync && settle[1];
    end
  end

  assign pwr_req = pwr_req_q & rst_n;
  assign pwr_bank_off = bank_off;
  assign aon_off = aon_off_q;
  assign aon_idle = aon_idle_q;

endmodule
