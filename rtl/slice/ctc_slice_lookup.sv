// Stage T: tag compare, the one data SRAM access and the load of stage L.
module ctc_slice_lookup
  import ctc_pkg::*;
  import ctc_slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // STAGE T
  input  logic                   t_valid,
  input  slice_op_t              t_op,
  input  line_match_t            t_match,
  input  logic [WAYS-1:0]        t_ways_valid,
  input  logic [63:0]            tag_rdata [2],
  input  logic [WAYS-1:0]        congested,
  input  logic [WORD_W-1:0]      fill_word,
  input  logic                   line_write_ready,  // write buffer empty and no word write in L
  output logic                   advance,
  output line_match_t            t_match_hold,

  // DECISION IN L THIS CYCLE
  input  logic                   l_parks,
  input  logic                   l_allocates,
  input  logic [MISS_W-1:0]      l_alloc_index,

  // DATA SRAM ACCESS
  output logic [WAYS-1:0]        t_access,
  output logic                   t_write,
  output logic [WORD_ADDR_W-1:0] t_addr,
  output logic [WORD_W-1:0]      t_wdata,

  // TAG OF A FLUSHED LINE
  output logic                   capture_valid,
  output logic [35:0]            capture_addr,

  // STAGE L
  output logic                   l_valid,
  output slice_op_t              l_op,
  output line_match_t            l_match,
  output logic                   l_hit,
  output logic [1:0]             l_way,
  output logic                   l_clear,         // fast-clear revision: L holds a clear
  output logic                   l_line_clear     // and it covers the whole line
);

  logic                held;
  logic [WAYS-1:0]     hit_held;
  logic [TAG_W-1:0]    way_tag [WAYS];
  logic [WAYS-1:0]     compare;
  logic [WAYS-1:0]     hit_vector;
  logic                hit;
  logic [1:0]          hit_way;
  logic                is_request;
  logic                lookup_hit;
  logic                uses_data;
  logic [1:0]          access_way;
  logic [WAYS-1:0]     wanted;
  logic                t_clear;
  logic                line_clear;
  logic                line_hold;

  // TAG COMPARE
  // Valid flops gate every compare, so an unwritten tag word never decides a hit
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    if (w % 2 == 0) begin : g_even
      assign way_tag[w] = tag_rdata[w / 2][TAG_W-1:0];
    end else begin : g_odd
      assign way_tag[w] = tag_rdata[w / 2][TAG_ODD_LO +: TAG_W];
    end
    assign compare[w] = t_ways_valid[w] & (way_tag[w] == t_op.mline[35:SET_W]);
  end

  // The tag SRAM output moves on while T holds, so a held operation keeps its own hit
  assign hit_vector = held ? hit_held : compare;
  assign hit = |hit_vector;
  assign hit_way = {hit_vector[3] | hit_vector[2], hit_vector[3] | hit_vector[1]};

  // CLEARS
  if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear
    assign t_clear = is_request & (t_op.request[OPCODE_LO +: 4] == OP_CLEAR);
    assign line_clear = t_clear & (t_op.nibble == 5'd0) & (t_op.request[ADDR_LO +: 5] == 5'd31);

    always_ff @(posedge clk) begin
      if (advance) begin
        l_clear <= t_clear;
        l_line_clear <= line_clear;
      end
    end
  end else begin : g_no_clear
    assign t_clear = 1'b0;
    assign line_clear = 1'b0;
    assign l_clear = 1'b0;
    assign l_line_clear = 1'b0;
  end

  // A line clear writes both words of its line into the two buffer entries in L, so it waits
  // here until the buffer is empty and L adds no word. It reads no data: a held read would
  // keep the buffer from draining into that SRAM.
  assign line_hold = t_valid & line_clear & ~line_write_ready;

  // DATA ACCESS
  assign is_request = t_op.kind == KIND_REQUEST;
  assign lookup_hit = is_request & t_op.comp & hit;
  assign uses_data = (lookup_hit & ~line_clear) | (t_op.kind == KIND_EVICT) | (t_op.kind == KIND_FILL);
  assign access_way = is_request ? hit_way : t_op.way;

  always_comb begin
    wanted = '0;
    wanted[access_way] = t_valid & uses_data;
  end

  // T holds for a cycle when its SRAM must drain the write buffer
  assign advance = ~|(wanted & congested) & ~line_hold;
  assign t_access = wanted & ~congested;
  assign t_write = t_op.kind == KIND_FILL;
  assign t_addr = {t_op.mline[SET_W-1:0], t_op.nibble[4]};
  assign t_wdata = fill_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= t_valid & ~advance;
    end
  end

  always_ff @(posedge clk) begin
    hit_held <= hit_vector;
  end

  // FLUSH ADDRESS
  assign capture_valid = t_valid & (t_op.kind == KIND_EVICT) & t_op.capture_tag & ~held;
  assign capture_addr = {way_tag[t_op.way], t_op.mline[SET_W-1:0]};

  // SAME-LINE RESULT WITH THE DECISION NOW IN L
  always_comb begin
    t_match_hold = t_match;
    if (is_request && !t_op.replay) begin
      if (l_parks && l_op.mline == t_op.mline && (l_op.nibble == t_op.nibble || t_clear || l_clear)) begin
        t_match_hold.line_parked = 1'b1;
      end
      if (l_allocates && l_op.mline == t_op.mline) begin
        t_match_hold.miss_live = 1'b1;
        t_match_hold.miss_index = l_alloc_index;
      end
    end
  end

  // STAGE L REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= t_valid & advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l_op <= t_op;
      l_match <= t_match_hold;
      l_hit <= lookup_hit;
      l_way <= access_way;
    end
  end

endmodule
