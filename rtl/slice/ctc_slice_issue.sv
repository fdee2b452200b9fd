// Stage L: nibble select, the park or issue decision and the updates it makes.
module ctc_slice_issue
  import ctc_pkg::*;
  import ctc_slice_pkg::*;
(
  // STAGE L
  input  logic                   l_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   l_clear,         // fast-clear revision: decoded in T
  input  logic                   l_line_clear,
  input  slice_op_t              l_op,            // way and capture flag come from stage T
  /* verilator lint_on UNUSEDSIGNAL */
  input  line_match_t            l_match,
  input  logic                   l_hit,
  input  logic [1:0]             l_way,
  input  logic [WORD_W-1:0]      data_rdata [WAYS],

  // WRITE BUFFER
  output logic [WORD_ADDR_W-1:0] l_addr,
  input  logic                   forward_hit,
  input  logic [WORD_W-1:0]      forward_word,
  output logic                   word_write,
  output logic                   line_write,      // both words of the line, from a line clear
  output logic [WORD_W-1:0]      word_new,
  output logic                   word_drop,
  output logic                   may_write,

  // PARK
  output logic                   parks,
  output logic                   park_wait,
  output logic [MISS_W-1:0]      park_miss_index,
  input  logic [MISS_W-1:0]      alloc_index,
  output logic                   allocates,
  output logic                   allocates_line,  // the miss entry installs the line without a fill request

  // ISSUE
  output logic                   issue_valid,
  output logic [CMD_W-1:0]       issue_cmd,
  output logic                   issue_pair,
  output logic [3:0]             issue_sectors,

  // SET STATE
  output logic                   hit_update,
  output logic                   hit_dirty,

  // WRITE-BACK BUFFER
  output logic                   wb_write,
  output logic                   wb_high,
  output logic [WORD_W-1:0]      wb_word
);

  logic              request;
  logic [3:0]        opcode;
  logic [3:0]        sectors;
  logic              is_write;
  logic              is_cwrite;
  logic              full;
  logic [WORD_W-1:0] word;
  logic [3:0]        stored_state;
  logic [3:0]        forward_state;
  logic [3:0]        state;
  logic [3:0]        new_state;
  logic              changed;
  logic [3:0]        cmd_opcode;
  logic [3:0]        cmd_state;
  logic [3:0]        cmd_sectors;
  logic              clear;
  logic              line_clear;
  logic              clear_write;
  logic [15:0]       clear_nibble;

  assign request = l_valid & (l_op.kind == KIND_REQUEST);
  assign opcode = l_op.request[OPCODE_LO +: 4];
  assign sectors = l_op.request[SECTORS_LO +: 4];
  assign is_write = opcode == OP_WRITE;
  assign is_cwrite = opcode[3];
  assign full = sectors == 4'hf;

  // CLEAR
  // The range is first = nibble to last = addr[4:0], and the code travels in the sector field
  if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear
    logic [15:0] from_first;
    logic [15:0] to_last;

    assign clear = l_clear;
    assign line_clear = l_line_clear;
    assign from_first = 16'hffff << l_op.nibble[3:0];
    assign to_last = 16'hffff >> (4'd15 - l_op.request[ADDR_LO +: 4]);
    assign clear_nibble = {16{clear}} & ({16{line_clear}} | (from_first & to_last));
  end else begin : g_no_clear
    assign clear = 1'b0;
    assign line_clear = 1'b0;
    assign clear_nibble = '0;
  end

  // NIBBLE SELECT
  // Both sources are narrowed to the nibble before the forwarding choice, which settles late
  assign l_addr = {l_op.mline[SET_W-1:0], l_op.nibble[4]};
  assign word = forward_hit ? forward_word : data_rdata[l_way];
  assign stored_state = data_rdata[l_way][4 * l_op.nibble[3:0] +: 4];
  assign forward_state = forward_word[4 * l_op.nibble[3:0] +: 4];
  always_comb begin
    if (!l_op.comp) begin
      state = 4'd0;
    end else if (forward_hit) begin
      state = forward_state;
    end else begin
      state = stored_state;
    end
  end

  // PARK OR ISSUE
  // A replay always hits: its line stays installed until every waiter has replayed.
  // The miss entry of a line clear installs the line from the code, clean, and the clear
  // replays first among its waiters and sets the line dirty before any eviction can see it.
  assign parks = request & ~l_op.replay & (l_match.line_parked | (l_op.comp & ~l_hit));
  assign allocates = parks & l_op.comp & ~l_hit & ~l_match.miss_live;
  assign park_wait = l_match.miss_live | allocates;
  assign park_miss_index = l_match.miss_live ? l_match.miss_index : alloc_index;
  assign issue_valid = request & ~parks & ~clear;
  assign clear_write = request & ~parks & clear & l_hit;
  assign allocates_line = line_clear;

  // COMMAND AND NEW STATE
  always_comb begin
    cmd_opcode = CMD_READ;
    cmd_state = state;
    cmd_sectors = sectors;
    new_state = state;
    issue_pair = 1'b0;
    if (is_cwrite) begin
      cmd_opcode = l_op.comp ? CMD_CWRITE : CMD_WRITE;
      cmd_state = l_op.comp ? opcode : 4'd0;
      cmd_sectors = 4'hf;
      new_state = cmd_state;
    end else if (is_write) begin
      cmd_opcode = CMD_WRITE;
      cmd_state = 4'd0;
      new_state = 4'd0;
      if (!full && state != 4'd0) begin
        cmd_opcode = CMD_DECOMPRESS;
        cmd_state = state;
        cmd_sectors = 4'hf;
        issue_pair = 1'b1;
      end
    end
  end

  always_comb begin
    issue_cmd = '0;
    issue_cmd[CMD_ADDR_LO +: 40] = l_op.request[ADDR_LO +: 40];
    issue_cmd[CMD_SURFACE_LO +: 8] = l_op.request[SURFACE_LO +: 8];
    issue_cmd[CMD_SECTORS_LO +: 4] = cmd_sectors;
    issue_cmd[CMD_OPCODE_LO +: 4] = cmd_opcode;
    issue_cmd[CMD_STATE_LO +: 4] = cmd_state;
    issue_cmd[CMD_TXN_LO +: 24] = l_op.request[TXN_LO +: 24];
  end
  assign issue_sectors = sectors;

  // STATE CHANGE
  assign changed = issue_valid & l_op.comp & (new_state != state);
  // One mux a nibble: the RTL reader of the equivalence and mutation checks
  // took a variable part-select on the left for a different function
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (clear_nibble[i]) begin
        word_new[4 * i +: 4] = sectors;
      end else begin
        word_new[4 * i +: 4] = (l_op.nibble[3:0] == 4'(i)) ? new_state : word[4 * i +: 4];
      end
    end
  end
  // A clear that hits writes its word and dirties the line even when no nibble changes
  assign word_write = changed | (clear_write & ~line_clear);
  assign line_write = clear_write & line_clear;
  assign may_write = request & l_op.comp & l_hit & (is_write | is_cwrite | clear)
                   & (l_op.replay | ~l_match.line_parked);

  assign hit_update = (issue_valid & l_op.comp) | clear_write;
  assign hit_dirty = changed | clear_write;

  // VICTIM AND FLUSH WORDS
  assign wb_write = l_valid & (l_op.kind == KIND_EVICT);
  assign wb_high = l_op.nibble[4];
  assign wb_word = word;
  assign word_drop = wb_write;

endmodule
