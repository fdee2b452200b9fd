// Compression-tag cache slice in front of one memory controller channel.
module ctc_slice
  import ctc_pkg::*;
  import ctc_slice_pkg::*;
#(
  parameter int PENDING_DEPTH = 20
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         scan_in,          // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]         scan_out,
  output logic               idle,

  // REQUESTS FROM THE CROSSBAR
  input  logic               xb_valid,
  output logic               xb_ready,
  input  logic [XB_W-1:0]    xb_data,

  // CONTROLLER
  output logic               mc_cmd_valid,
  output logic [CMD_W-1:0]   mc_cmd,
  input  logic               mc_cmd_credit,
  output logic               mc_fill_req_valid,
  input  logic               mc_fill_req_ready,
  output logic [35:0]        mc_fill_req_addr,
  input  logic               mc_fill_valid,
  output logic               mc_fill_ready,
  input  logic [LINE_W-1:0]  mc_fill_data,
  output logic               mc_wb_valid,
  input  logic               mc_wb_ready,
  output logic [35:0]        mc_wb_addr,
  output logic [LINE_W-1:0]  mc_wb_data
);

  localparam int COUNT_W = $clog2(PENDING_DEPTH + 1);

  assign scan_out = 4'd0;

  // STAGE X
  logic            x_valid;
  logic [XB_W-1:0] x_data;
  logic            x_take;
  logic            skid_ready;
  logic            x_fire;
  logic            spare_next;
  logic            arbiter_x_take;
  logic            flush_x_take;

  assign x_fire = xb_valid & xb_ready;
  assign x_take = arbiter_x_take | flush_x_take;

  ctc_skid #(
    .WIDTH (XB_W)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (x_fire),
    .in_ready  (skid_ready),
    .in_data   (xb_data),
    .out_valid (x_valid),
    .out_ready (x_take),
    .out_data  (x_data)
  );

  // xb_ready follows the skid buffer's spare entry one cycle ahead, and stays low in reset
  assign spare_next = (x_valid & ~x_take) & (~skid_ready | x_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_ready <= 1'b0;
    end else begin
      xb_ready <= ~spare_next;
    end
  end

  // WIRES BETWEEN STAGES AND TABLES
  slice_op_t          fill_op;
  logic               fill_op_valid;
  logic               fill_take;
  slice_op_t          replay_op;
  logic               replay_valid;
  logic               replay_take;
  slice_op_t          walk_op;
  logic               walk_valid;
  logic               walk_take;

  logic               flush_active;
  logic               lock_valid;
  logic [SET_W-1:0]   lock_set;
  logic [COUNT_W-1:0] pending_used;
  logic [MISS_W:0]    miss_used;
  logic [QUEUE_W:0]   queue_used;
  logic               any_released;

  logic               x_line_parked;
  logic               x_miss_live;
  logic [MISS_W-1:0]  x_miss_index;

  logic [1:0]         tag_ce;
  logic [1:0]         tag_we;
  logic [SET_W-1:0]   a_set;
  logic [63:0]        tag_wdata;
  logic [63:0]        tag_rdata [2];

  logic               advance;
  logic               t_valid;
  slice_op_t          t_op;
  line_match_t        t_match;
  line_match_t        t_match_hold;
  set_state_t         t_state;
  logic [WAYS-1:0]    t_access;
  logic               t_write;
  logic [WORD_ADDR_W-1:0] t_addr;
  logic [WORD_W-1:0]  t_wdata;
  logic [WORD_W-1:0]  fill_word;
  logic               capture_valid;
  logic [35:0]        capture_addr;

  logic               l_valid;
  slice_op_t          l_op;
  line_match_t        l_match;
  logic               l_hit;
  logic [1:0]         l_way;
  logic [WORD_ADDR_W-1:0] l_addr;
  logic               l_parks;
  logic               l_allocates;
  logic [MISS_W-1:0]  alloc_index;
  logic               park_wait;
  logic [MISS_W-1:0]  park_miss_index;

  logic [WORD_W-1:0]  data_rdata [WAYS];
  logic [WAYS-1:0]    congested;
  logic [WAYS-1:0]    drain_we;
  logic [WORD_ADDR_W-1:0] drain_addr [WAYS];
  logic [WORD_W-1:0]  drain_word [WAYS];
  logic               forward_hit;
  logic [WORD_W-1:0]  forward_word;
  logic               word_write;
  logic [WORD_W-1:0]  word_new;
  logic               word_drop;
  logic               may_write;
  logic               write_buffer_empty;

  logic               issue_valid;
  logic [CMD_W-1:0]   issue_cmd;
  logic               issue_pair;
  logic [3:0]         issue_sectors;
  logic               queue_empty;

  logic               hit_update;
  logic               hit_dirty;
  logic               wb_write;
  logic               wb_high;
  logic [WORD_W-1:0]  wb_word;
  logic               wb_busy;

  logic               fill_reserve;
  logic [35:0]        fill_reserve_addr;
  logic               done_valid;
  logic [MISS_W-1:0]  done_miss_index;
  logic [SET_W-1:0]   done_set;
  logic [1:0]         done_way;
  logic               order_valid;
  logic [MISS_W-1:0]  order_index;
  logic [35:0]        order_mline;
  logic               order_pop;

  logic               walk_reserve;
  logic [SET_W-1:0]   walk_set;
  logic [WAYS-1:0]    walk_dirty;
  logic               clean_valid;
  logic [1:0]         clean_way;
  logic               clear_all;
  logic               drained;

  logic               x_clear;
  logic               l_clear;
  logic               l_line_clear;
  logic               line_write;
  logic               line_write_ready;
  logic               alloc_line;
  logic               install_valid;
  logic [3:0]         install_code;
  logic               install_take;

  // CLEAR COMMANDS
  if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear
    assign x_clear = x_data[OPCODE_LO +: 4] == OP_CLEAR;
  end else begin : g_no_clear
    assign x_clear = 1'b0;
  end
  assign line_write_ready = write_buffer_empty & ~may_write;

  // STAGE A
  ctc_slice_arbiter #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_op_valid),
    .fill_op       (fill_op),
    .fill_take     (fill_take),
    .replay_valid  (replay_valid),
    .replay_op     (replay_op),
    .replay_take   (replay_take),
    .walk_valid    (walk_valid),
    .walk_op       (walk_op),
    .walk_take     (walk_take),
    .x_valid       (x_valid),
    .x_data        (x_data),
    .x_take        (arbiter_x_take),
    .flush_active  (flush_active),
    .lock_valid    (lock_valid),
    .lock_set      (lock_set),
    .pending_used  (pending_used),
    .miss_used     (miss_used),
    .queue_used    (queue_used),
    .x_line_parked (x_line_parked),
    .x_miss_live   (x_miss_live),
    .x_miss_index  (x_miss_index),
    .l_valid       (l_valid),
    .l_kind        (l_op.kind),
    .l_replay      (l_op.replay),
    .l_mline       (l_op.mline),
    .l_nibble      (l_op.nibble),
    .l_clear       (l_clear),
    .l_parks       (l_parks),
    .l_allocates   (l_allocates),
    .l_alloc_index (alloc_index),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .a_set         (a_set),
    .advance       (advance),
    .t_match_hold  (t_match_hold),
    .t_valid       (t_valid),
    .t_op          (t_op),
    .t_match       (t_match)
  );

  // STAGE T
  ctc_slice_lookup u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .t_valid       (t_valid),
    .t_op          (t_op),
    .t_match       (t_match),
    .t_ways_valid  (t_state.valid),
    .tag_rdata     (tag_rdata),
    .congested     (congested),
    .fill_word     (fill_word),
    .line_write_ready (line_write_ready),
    .advance       (advance),
    .t_match_hold  (t_match_hold),
    .l_parks       (l_parks),
    .l_allocates   (l_allocates),
    .l_alloc_index (alloc_index),
    .t_access      (t_access),
    .t_write       (t_write),
    .t_addr        (t_addr),
    .t_wdata       (t_wdata),
    .capture_valid (capture_valid),
    .capture_addr  (capture_addr),
    .l_valid       (l_valid),
    .l_op          (l_op),
    .l_match       (l_match),
    .l_hit         (l_hit),
    .l_way         (l_way),
    .l_clear       (l_clear),
    .l_line_clear  (l_line_clear)
  );

  // STAGE L
  ctc_slice_issue u_issue (
    .l_valid         (l_valid),
    .l_clear         (l_clear),
    .l_line_clear    (l_line_clear),
    .l_op            (l_op),
    .l_match         (l_match),
    .l_hit           (l_hit),
    .l_way           (l_way),
    .data_rdata      (data_rdata),
    .l_addr          (l_addr),
    .forward_hit     (forward_hit),
    .forward_word    (forward_word),
    .word_write      (word_write),
    .line_write      (line_write),
    .word_new        (word_new),
    .word_drop       (word_drop),
    .may_write       (may_write),
    .parks           (l_parks),
    .park_wait       (park_wait),
    .park_miss_index (park_miss_index),
    .alloc_index     (alloc_index),
    .allocates       (l_allocates),
    .allocates_line  (alloc_line),
    .issue_valid     (issue_valid),
    .issue_cmd       (issue_cmd),
    .issue_pair      (issue_pair),
    .issue_sectors   (issue_sectors),
    .hit_update      (hit_update),
    .hit_dirty       (hit_dirty),
    .wb_write        (wb_write),
    .wb_high         (wb_high),
    .wb_word         (wb_word)
  );

  // SRAMS
  ctc_slice_arrays u_arrays (
    .clk        (clk),
    .tag_ce     (tag_ce),
    .tag_we     (tag_we),
    .tag_set    (a_set),
    .tag_wdata  (tag_wdata),
    .tag_rdata  (tag_rdata),
    .t_access   (t_access),
    .t_write    (t_write),
    .t_addr     (t_addr),
    .t_wdata    (t_wdata),
    .drain_we   (drain_we),
    .drain_addr (drain_addr),
    .drain_word (drain_word),
    .data_rdata (data_rdata)
  );

  // SET STATE
  // The set state is read in T. Only fills and the flush change valid flops, and both keep requests off the set meanwhile.
  ctc_slice_state u_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_set    (t_op.mline[SET_W-1:0]),
    .read_state  (t_state),
    .walk_set    (walk_set),
    .walk_dirty  (walk_dirty),
    .hit_valid   (hit_update),
    .hit_set     (l_op.mline[SET_W-1:0]),
    .hit_way     (l_way),
    .hit_dirty   (hit_dirty),
    .fill_valid  (done_valid),
    .fill_set    (done_set),
    .fill_way    (done_way),
    .clean_valid (clean_valid),
    .clean_set   (walk_set),
    .clean_way   (clean_way),
    .clear_all   (clear_all)
  );

  // PENDING ENTRIES
  ctc_slice_pending #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .x_mline            (x_data[XB_MLINE_LO +: MLINE_W]),
    .x_nibble           (x_data[XB_NIBBLE_LO +: NIBBLE_W]),
    .x_clear            (x_clear),
    .x_line_parked      (x_line_parked),
    .park_valid         (l_parks),
    .park_op            (l_op),
    .park_wait          (park_wait),
    .park_miss_index    (park_miss_index),
    .release_valid      (done_valid),
    .release_miss_index (done_miss_index),
    .replay_valid       (replay_valid),
    .replay_op          (replay_op),
    .replay_take        (replay_take),
    .used               (pending_used),
    .any_released       (any_released)
  );

  // MISS ENTRIES
  ctc_slice_miss u_miss (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .x_mline           (x_data[XB_MLINE_LO +: MLINE_W]),
    .x_miss_live       (x_miss_live),
    .x_miss_index      (x_miss_index),
    .alloc_index       (alloc_index),
    .alloc_valid       (l_allocates),
    .alloc_mline       (l_op.mline),
    .alloc_line        (alloc_line),
    .alloc_code        (l_op.request[SECTORS_LO +: 4]),
    .free_valid        (done_valid),
    .free_index        (done_miss_index),
    .mc_fill_req_valid (mc_fill_req_valid),
    .mc_fill_req_ready (mc_fill_req_ready),
    .mc_fill_req_addr  (mc_fill_req_addr),
    .wb_busy           (wb_busy),
    .wb_addr           (mc_wb_addr),
    .order_valid       (order_valid),
    .order_index       (order_index),
    .order_mline       (order_mline),
    .order_pop         (order_pop),
    .install_valid     (install_valid),
    .install_code      (install_code),
    .install_take      (install_take),
    .used              (miss_used)
  );

  // FILLS
  ctc_slice_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .mc_fill_valid   (mc_fill_valid),
    .mc_fill_ready   (mc_fill_ready),
    .mc_fill_data    (mc_fill_data),
    .order_valid     (order_valid),
    .order_index     (order_index),
    .order_mline     (order_mline),
    .order_pop       (order_pop),
    .install_valid   (install_valid),
    .install_code    (install_code),
    .install_take    (install_take),
    .any_released    (any_released),
    .wb_busy         (wb_busy),
    .t_valid         (t_valid),
    .t_kind          (t_op.kind),
    .t_set           (t_op.mline[SET_W-1:0]),
    .t_high          (t_op.nibble[4]),
    .l_valid         (l_valid),
    .l_set           (l_op.mline[SET_W-1:0]),
    .t_state         (t_state),
    .tag_rdata       (tag_rdata),
    .op_valid        (fill_op_valid),
    .op              (fill_op),
    .op_take         (fill_take),
    .tag_wdata       (tag_wdata),
    .fill_word       (fill_word),
    .lock_valid      (lock_valid),
    .lock_set        (lock_set),
    .wb_reserve      (fill_reserve),
    .wb_reserve_addr (fill_reserve_addr),
    .done_valid      (done_valid),
    .done_miss_index (done_miss_index),
    .done_set        (done_set),
    .done_way        (done_way)
  );

  // FLUSH
  assign drained = (pending_used == '0) & (miss_used == '0) & ~t_valid & ~l_valid & ~lock_valid;

  // DRAIN CHECK
  // Every miss entry has a request parked on it, so the miss term of drained follows from the
  // others. The check is armed by the first reset, because a random start state breaks it.
  bit drain_check_armed;

  initial drain_check_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_check_armed <= 1'b1;
    end else if (drain_check_armed && (pending_used == '0) && !t_valid && !l_valid && !lock_valid) begin
      assert (miss_used == '0)
        else $error("slice drained with a miss entry and no parked request");
    end
  end

  ctc_slice_flush u_flush (
    .clk         (clk),
    .rst_n       (rst_n),
    .x_flush     (x_valid & (x_data[OPCODE_LO +: 4] == OP_FLUSH)),
    .drained     (drained),
    .x_take      (flush_x_take),
    .walk_set    (walk_set),
    .walk_dirty  (walk_dirty),
    .wb_busy     (wb_busy),
    .op_valid    (walk_valid),
    .op          (walk_op),
    .op_take     (walk_take),
    .wb_reserve  (walk_reserve),
    .clean_valid (clean_valid),
    .clean_way   (clean_way),
    .clear_all   (clear_all),
    .active      (flush_active)
  );

  // WRITE BUFFER
  ctc_slice_write_buffer u_write_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .l_way        (l_way),
    .l_addr       (l_addr),
    .forward_hit  (forward_hit),
    .forward_word (forward_word),
    .write_valid  (word_write),
    .line_valid   (line_write),
    .write_word   (word_new),
    .drop_valid   (word_drop),
    .may_write    (may_write),
    .congested    (congested),
    .t_access     (t_access),
    .drain_we     (drain_we),
    .drain_addr   (drain_addr),
    .drain_word   (drain_word),
    .empty        (write_buffer_empty)
  );

  // WRITE-BACK BUFFER
  ctc_slice_writeback u_writeback (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_reserve   (fill_reserve),
    .fill_addr      (fill_reserve_addr),
    .walk_reserve   (walk_reserve),
    .walk_tag_valid (capture_valid),
    .walk_addr      (capture_addr),
    .write_valid    (wb_write),
    .write_high     (wb_high),
    .write_word     (wb_word),
    .mc_wb_valid    (mc_wb_valid),
    .mc_wb_ready    (mc_wb_ready),
    .mc_wb_addr     (mc_wb_addr),
    .mc_wb_data     (mc_wb_data),
    .busy           (wb_busy)
  );

  // COMMANDS
  ctc_slice_command u_command (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_cmd     (issue_cmd),
    .issue_pair    (issue_pair),
    .issue_sectors (issue_sectors),
    .mc_cmd_valid  (mc_cmd_valid),
    .mc_cmd        (mc_cmd),
    .mc_cmd_credit (mc_cmd_credit),
    .used          (queue_used),
    .empty         (queue_empty)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~x_fire & ~x_valid & skid_ready & ~t_valid & ~l_valid
            & (pending_used == '0) & (miss_used == '0) & ~lock_valid & ~mc_fill_req_valid
            & ~wb_busy & write_buffer_empty & queue_empty & ~mc_cmd_valid & ~flush_active;
    end
  end

endmodule
