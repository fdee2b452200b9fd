// Stage A: picks one operation a cycle, reads its tags and loads stage T.
module ctc_slice_arbiter
  import ctc_pkg::*;
  import ctc_slice_pkg::*;
#(
  parameter int PENDING_DEPTH = 20,
  localparam int COUNT_W = $clog2(PENDING_DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,

  // SOURCES, IN PRIORITY ORDER
  input  logic               fill_valid,
  input  slice_op_t          fill_op,
  output logic               fill_take,
  input  logic               replay_valid,
  input  slice_op_t          replay_op,
  output logic               replay_take,
  input  logic               walk_valid,
  input  slice_op_t          walk_op,
  output logic               walk_take,
  input  logic               x_valid,
  input  logic [XB_W-1:0]    x_data,
  output logic               x_take,

  // ADMISSION OF NEW REQUESTS
  input  logic               flush_active,
  input  logic               lock_valid,
  input  logic [SET_W-1:0]   lock_set,
  input  logic [COUNT_W-1:0] pending_used,
  input  logic [MISS_W:0]    miss_used,
  input  logic [QUEUE_W:0]   queue_used,

  // SAME-LINE RESULTS FOR X
  input  logic               x_line_parked,
  input  logic               x_miss_live,
  input  logic [MISS_W-1:0]  x_miss_index,

  // DECISION IN L THIS CYCLE
  input  logic               l_valid,
  input  op_kind_t           l_kind,
  input  logic               l_replay,
  input  logic [35:0]        l_mline,
  input  logic [4:0]         l_nibble,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               l_clear,            // fast-clear revision
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               l_parks,
  input  logic               l_allocates,
  input  logic [MISS_W-1:0]  l_alloc_index,

  // TAG SRAMS
  output logic [1:0]         tag_ce,
  output logic [1:0]         tag_we,
  output logic [SET_W-1:0]   a_set,

  // STAGE T
  input  logic               advance,
  input  line_match_t        t_match_hold,
  output logic               t_valid,
  output slice_op_t          t_op,
  output line_match_t        t_match
);

  slice_op_t   x_op;
  slice_op_t   winner;
  line_match_t x_match;
  logic        x_request;
  logic        t_new;
  logic        l_new;
  logic        t_request;
  logic        l_request;
  logic        pending_room;
  logic        miss_room;
  logic        queue_room;
  logic        locked;
  logic        fill_grant;
  logic        replay_grant;
  logic        walk_grant;
  logic        new_grant;
  logic        grant;
  logic        needs_tags;
  logic        clear_pair;

  // REQUEST IN X
  always_comb begin
    x_op = '0;
    x_op.kind = KIND_REQUEST;
    x_op.request = x_data[REQ_W-1:0];
    x_op.mline = x_data[XB_MLINE_LO +: MLINE_W];
    x_op.nibble = x_data[XB_NIBBLE_LO +: NIBBLE_W];
    x_op.comp = x_data[XB_COMP_BIT];
  end

  assign x_request = x_valid & (x_data[OPCODE_LO +: 4] != OP_FLUSH) & ~flush_active;
  assign locked = lock_valid & (x_op.mline[SET_W-1:0] == lock_set);

  // ROOM
  // Every request already in T or L may still take a pending entry, a miss entry and a queue entry
  assign t_request = t_valid & (t_op.kind == KIND_REQUEST);
  assign l_request = l_valid & (l_kind == KIND_REQUEST);
  assign t_new = t_request & ~t_op.replay;
  assign l_new = l_request & ~l_replay;

  assign pending_room = (32'(pending_used) + 32'(t_new) + 32'(l_new)) < PENDING_DEPTH;
  assign miss_room = (32'(miss_used) + 32'(t_new) + 32'(l_new)) < MISS_DEPTH;
  assign queue_room = (32'(queue_used) + 32'(t_request) + 32'(l_request)) < QUEUE_DEPTH;

  // GRANT
  assign fill_grant = fill_valid;
  assign replay_grant = ~fill_valid & replay_valid & queue_room;
  assign walk_grant = ~fill_valid & ~replay_valid & walk_valid;
  assign new_grant = ~fill_valid & ~replay_valid & ~walk_valid & x_request & ~locked
                   & pending_room & miss_room & queue_room;
  assign grant = fill_grant | replay_grant | walk_grant | new_grant;

  // A stall in T cancels this cycle's grant, and the source keeps its operation
  assign fill_take = fill_grant & advance;
  assign replay_take = replay_grant & advance;
  assign walk_take = walk_grant & advance;
  assign x_take = new_grant & advance;

  always_comb begin
    if (fill_grant) begin
      winner = fill_op;
    end else if (replay_grant) begin
      winner = replay_op;
    end else if (walk_grant) begin
      winner = walk_op;
    end else begin
      winner = x_op;
    end
  end

  // TAG READ OR WRITE
  always_comb begin
    case (winner.kind)
      KIND_REQUEST: needs_tags = winner.comp;
      KIND_LOOKUP: needs_tags = 1'b1;
      KIND_EVICT: needs_tags = winner.capture_tag;
      default: needs_tags = 1'b0;
    endcase
  end

  always_comb begin
    tag_ce = {2{grant & needs_tags}};
    tag_we = '0;
    if (fill_grant && winner.kind == KIND_FILL && winner.nibble[4]) begin
      tag_ce[winner.way[1]] = 1'b1;
      tag_we[winner.way[1]] = 1'b1;
    end
  end

  assign a_set = winner.mline[SET_W-1:0];

  // SAME-LINE RESULT WITH THE DECISION NOW IN L
  // A clear on either side orders the two by metadata line alone
  if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear_pair
    assign clear_pair = l_clear | (x_data[OPCODE_LO +: 4] == OP_CLEAR);
  end else begin : g_no_clear_pair
    assign clear_pair = 1'b0;
  end

  always_comb begin
    x_match.line_parked = x_line_parked;
    x_match.miss_live = x_miss_live;
    x_match.miss_index = x_miss_index;
    if (l_parks && l_mline == x_op.mline && (l_nibble == x_op.nibble || clear_pair)) begin
      x_match.line_parked = 1'b1;
    end
    if (l_allocates && l_mline == x_op.mline) begin
      x_match.miss_live = 1'b1;
      x_match.miss_index = l_alloc_index;
    end
  end

  // STAGE T REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else if (advance) begin
      t_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t_op <= winner;
      t_match <= new_grant ? x_match : '0;
    end else begin
      t_match <= t_match_hold;
    end
  end

endmodule
