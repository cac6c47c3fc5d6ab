module rpc_lock #(
  parameter int N_MOVES = 48,
  localparam int TAG_W = $clog2(N_MOVES),
  localparam int GROUPS = (N_MOVES + 7) / 8,
  localparam int COPIES = (N_MOVES + 15) / 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             alloc_valid,
  input  logic [9:0]       alloc_set,
  input  logic [3:0]       alloc_source,
  input  logic [3:0]       alloc_target,
  input  logic             alloc_fabric,
  output logic             free_valid,
  output logic [TAG_W-1:0] free_tag,

  input  logic             release_valid,
  input  logic [TAG_W-1:0] release_tag,

  input  logic [TAG_W-1:0] read_tag,
  output logic [9:0]       read_set,
  output logic [3:0]       read_source,
  output logic [3:0]       read_target,
  output logic             read_fabric,

  input  logic [9:0]       lookup_set,
  input  logic [3:0]       lookup_way,
  output logic             lookup_match,
  input  logic [COPIES-1:0][9:0] snoop_set,
  input  logic [COPIES-1:0][3:0] snoop_way,
  output logic             snoop_match,
  input  logic [COPIES-1:0][9:0] fill_set,
  input  logic [COPIES-1:0][3:0] fill_way,
  output logic             fill_match,

  output logic             busy
);

  logic [N_MOVES-1:0] entry_valid;
  logic [9:0]         entry_set [N_MOVES];
  logic [3:0]         entry_source [N_MOVES];
  logic [3:0]         entry_target [N_MOVES];
  logic [N_MOVES-1:0] entry_way_move;
  logic [N_MOVES-1:0] entry_free;
  logic [N_MOVES-1:0] entry_take;
  logic [GROUPS*8-1:0] padded_valid;
  logic [GROUPS-1:0]   group_full;
  logic [GROUPS-1:0]   group_first;
  logic               one_free;
  logic               two_free;

  logic [N_MOVES-1:0] lookup_hit;
  logic [N_MOVES-1:0] snoop_hit;
  logic [N_MOVES-1:0] fill_hit;

  // An allocation takes the lowest free entry, whose index is the tag. The
  // search goes by groups of eight to keep it shallow.
  assign padded_valid = {{(GROUPS*8-N_MOVES){1'b1}}, entry_valid};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_full[g] = &padded_valid[8*g +: 8];
    if (g == 0) begin : g_first
      assign group_first[g] = ~group_full[g];
    end else begin : g_next
      assign group_first[g] = ~group_full[g] & (&group_full[g-1:0]);
    end
  end

  for (genvar i = 0; i < N_MOVES; i++) begin : g_free
    if (i % 8 == 0) begin : g_low
      assign entry_free[i] = group_first[i/8] & ~entry_valid[i];
    end else begin : g_high
      assign entry_free[i] = group_first[i/8] & ~entry_valid[i] & (&entry_valid[i-1 : i-(i%8)]);
    end
  end

  assign entry_take = {N_MOVES{alloc_valid}} & entry_free;

  // Whether an entry is free is registered, to keep the lowest-free search
  // off the allocation decision. One allocation per cycle leaves an entry
  // free whenever two were, or one was and nothing was allocated.
  assign one_free = ~(&entry_valid);
  assign two_free = ~(&(entry_valid | entry_free));

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_valid <= 1'b0;
    else
      free_valid <= (alloc_valid ? two_free : one_free) | release_valid;
  end

  always_comb begin
    free_tag = '0;
    for (int i = 0; i < N_MOVES; i++) begin
      if (entry_free[i])
        free_tag = TAG_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~({N_MOVES{release_valid}} & (N_MOVES'(1) << release_tag))) | entry_take;
    end
  end

  // a fabric move locks only its source line
  always_ff @(posedge clk) begin
    for (int i = 0; i < N_MOVES; i++) begin
      if (entry_take[i]) begin
        entry_set[i] <= alloc_set;
        entry_source[i] <= alloc_source;
        entry_target[i] <= alloc_target;
        entry_way_move[i] <= ~alloc_fabric;
      end
    end
  end

  assign read_set = entry_set[read_tag];
  assign read_source = entry_source[read_tag];
  assign read_target = entry_target[read_tag];
  assign read_fabric = ~entry_way_move[read_tag];

  // line compares, one request copy for every 16 entries
  for (genvar i = 0; i < N_MOVES; i++) begin : g_entry
    logic lookup_line;
    logic snoop_line;
    logic fill_line;

    assign lookup_line = (entry_source[i] == lookup_way) | (entry_way_move[i] & (entry_target[i] == lookup_way));
    assign snoop_line = (entry_source[i] == snoop_way[i/16]) | (entry_way_move[i] & (entry_target[i] == snoop_way[i/16]));
    assign fill_line = (entry_source[i] == fill_way[i/16]) | (entry_way_move[i] & (entry_target[i] == fill_way[i/16]));
    assign lookup_hit[i] = entry_valid[i] & (entry_set[i] == lookup_set) & lookup_line;
    assign snoop_hit[i] = entry_valid[i] & (entry_set[i] == snoop_set[i/16]) & snoop_line;
    assign fill_hit[i] = entry_valid[i] & (entry_set[i] == fill_set[i/16]) & fill_line;
  end

  assign lookup_match = |lookup_hit;
  assign snoop_match = |snoop_hit;
  assign fill_match = |fill_hit;
  assign busy = |entry_valid;

endmodule
