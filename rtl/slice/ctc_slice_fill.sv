// Fill sequencer: takes a returned line, evicts a victim and installs the line under a set lock.
module ctc_slice_fill
  import ctc_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // FILL PORT
  input  logic              mc_fill_valid,
  output logic              mc_fill_ready,
  input  logic [127:0]      mc_fill_data,

  // MISS THAT THE FILL ANSWERS
  input  logic              order_valid,
  input  logic [MISS_W-1:0] order_index,
  input  logic [35:0]       order_mline,
  output logic              order_pop,

  // MISS THAT A LINE CLEAR INSTALLS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              install_valid,      // fast-clear revision
  input  logic [3:0]        install_code,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              install_take,

  // ADMISSION
  input  logic              any_released,
  input  logic              wb_busy,
  input  logic              t_valid,
  input  op_kind_t          t_kind,
  input  logic [SET_W-1:0]  t_set,
  input  logic              t_high,
  input  logic              l_valid,
  input  logic [SET_W-1:0]  l_set,

  // VICTIM CHOICE WHILE THE LOOKUP IS IN T
  input  set_state_t        t_state,
  input  logic [63:0]       tag_rdata [2],

  // OPERATIONS INTO A
  output logic              op_valid,
  output slice_op_t         op,
  input  logic              op_take,
  output logic [63:0]       tag_wdata,
  output logic [63:0]       fill_word,

  // SET LOCK
  output logic              lock_valid,
  output logic [SET_W-1:0]  lock_set,

  // WRITE-BACK OF A DIRTY VICTIM
  output logic              wb_reserve,
  output logic [35:0]       wb_reserve_addr,

  // INSTALL
  output logic              done_valid,
  output logic [MISS_W-1:0] done_miss_index,
  output logic [SET_W-1:0]  done_set,
  output logic [1:0]        done_way
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_LOOKUP,
    FILL_CHOOSE,
    FILL_EVICT_LOW,
    FILL_EVICT_HIGH,
    FILL_WRITE_LOW,
    FILL_WRITE_HIGH,
    FILL_INSTALL
  } fill_state_e;

  fill_state_e       state;
  logic [127:0]      line;
  logic [35:0]       mline;
  logic [MISS_W-1:0] miss_index;
  logic [1:0]        victim;
  logic [TAG_W-1:0]  partner_tag;
  logic              cleared;       // the line is a line clear's code, not a returned fill
  logic [3:0]        code;

  logic              accept;
  logic              start;
  logic              free;
  logic              take_line;
  logic              set_busy;
  logic [1:0]        choice;
  logic [TAG_W-1:0]  way_tag [WAYS];

  assign accept = mc_fill_valid & mc_fill_ready;
  assign lock_valid = state != FILL_IDLE;
  assign lock_set = mline[SET_W-1:0];

  // TAKE THE LINE
  // With line installs the line and its address are loaded in every idle cycle rather than on
  // the start, which keeps mc_fill_valid off the enable of these flops
  assign start = accept | install_take;
  assign take_line = ctc_variant_pkg::FAST_CLEAR ? (state == FILL_IDLE) : accept;

  always_ff @(posedge clk) begin
    if (take_line) begin
      line <= mc_fill_data;
      mline <= order_mline;
      miss_index <= order_index;
    end
  end
  assign order_pop = accept;

  // The next fill waits until this one's waiters have replayed and the write-back buffer is free
  assign free = (state == FILL_IDLE) & ~start & ~any_released & ~done_valid & ~wb_busy
              & ~wb_reserve & ~(t_valid & t_kind == KIND_FILL);

  // Installs and controller fills take turns: the source served last goes second when both
  // wait, so neither waits for more than one of the other. The turn is a register beside
  // mc_fill_ready, so that the two never both open in one cycle.
  if (ctc_variant_pkg::FAST_CLEAR) begin : g_install
    logic fill_turn;   // the last start was an install
    logic install_next;

    assign install_next = install_valid & ~(fill_turn & mc_fill_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mc_fill_ready <= 1'b0;
        install_take <= 1'b0;
        fill_turn <= 1'b0;
      end else begin
        mc_fill_ready <= free & ~install_next;
        install_take <= free & install_next;
        if (start) begin
          fill_turn <= install_take;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        cleared <= install_take;
      end
      if (install_take) begin
        code <= install_code;
      end
    end
  end else begin : g_no_install
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mc_fill_ready <= 1'b0;
      end else begin
        mc_fill_ready <= free;
      end
    end

    assign install_take = 1'b0;
    assign cleared = 1'b0;
    assign code = 4'd0;
  end

  // The lookup waits until no earlier operation of the set is still in T or L
  assign set_busy = (t_valid & (t_set == lock_set)) | (l_valid & (l_set == lock_set));

  // VICTIM
  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    if (w % 2 == 0) begin : g_even
      assign way_tag[w] = tag_rdata[w / 2][TAG_W-1:0];
    end else begin : g_odd
      assign way_tag[w] = tag_rdata[w / 2][TAG_ODD_LO +: TAG_W];
    end
  end

  always_comb begin
    if (!t_state.valid[0]) begin
      choice = 2'd0;
    end else if (!t_state.valid[1]) begin
      choice = 2'd1;
    end else if (!t_state.valid[2]) begin
      choice = 2'd2;
    end else if (!t_state.valid[3]) begin
      choice = 2'd3;
    end else if (t_state.lru[0]) begin
      choice = {1'b1, t_state.lru[2]};
    end else begin
      choice = {1'b0, t_state.lru[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL_CHOOSE) begin
      victim <= choice;
      partner_tag <= way_tag[choice ^ 2'd1];
    end
  end

  assign wb_reserve = (state == FILL_CHOOSE) & t_state.valid[choice] & t_state.dirty[choice];
  assign wb_reserve_addr = {way_tag[choice], lock_set};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL_IDLE;
    end else begin
      case (state)
        FILL_IDLE: begin
          if (start) begin
            state <= FILL_LOOKUP;
          end
        end
        FILL_LOOKUP: begin
          if (op_take) begin
            state <= FILL_CHOOSE;
          end
        end
        FILL_CHOOSE: begin
          state <= wb_reserve ? FILL_EVICT_LOW : FILL_WRITE_LOW;
        end
        FILL_EVICT_LOW: begin
          if (op_take) begin
            state <= FILL_EVICT_HIGH;
          end
        end
        FILL_EVICT_HIGH: begin
          if (op_take) begin
            state <= FILL_WRITE_LOW;
          end
        end
        FILL_WRITE_LOW: begin
          if (op_take) begin
            state <= FILL_WRITE_HIGH;
          end
        end
        FILL_WRITE_HIGH: begin
          if (op_take) begin
            state <= FILL_INSTALL;
          end
        end
        FILL_INSTALL: begin
          state <= FILL_IDLE;
        end
        default: begin
          state <= FILL_IDLE;
        end
      endcase
    end
  end

  // OPERATIONS
  always_comb begin
    op = '0;
    op.mline = mline;
    op.way = victim;
    op_valid = 1'b0;
    case (state)
      FILL_LOOKUP: begin
        op.kind = KIND_LOOKUP;
        op_valid = ~set_busy;
      end
      FILL_EVICT_LOW: begin
        op.kind = KIND_EVICT;
        op_valid = 1'b1;
      end
      FILL_EVICT_HIGH: begin
        op.kind = KIND_EVICT;
        op.nibble[4] = 1'b1;
        op_valid = 1'b1;
      end
      FILL_WRITE_LOW: begin
        op.kind = KIND_FILL;
        op_valid = 1'b1;
      end
      FILL_WRITE_HIGH: begin
        op.kind = KIND_FILL;
        op.nibble[4] = 1'b1;
        op_valid = 1'b1;
      end
      default: begin
        op.kind = KIND_LOOKUP;
      end
    endcase
  end

  // The tag SRAM has no write mask, so the partner way's tag is written back as it was read
  always_comb begin
    tag_wdata = '0;
    if (victim[0]) begin
      tag_wdata[TAG_W-1:0] = partner_tag;
      tag_wdata[TAG_ODD_LO +: TAG_W] = mline[35:SET_W];
    end else begin
      tag_wdata[TAG_W-1:0] = mline[35:SET_W];
      tag_wdata[TAG_ODD_LO +: TAG_W] = partner_tag;
    end
  end

  always_comb begin
    if (cleared) begin
      fill_word = {16{code}};
    end else begin
      fill_word = t_high ? line[127:64] : line[63:0];
    end
  end

  // INSTALL
  // The valid flop is set a cycle after the tag write, and the set stays locked until then
  assign done_valid = state == FILL_INSTALL;
  assign done_miss_index = miss_index;
  assign done_set = lock_set;
  assign done_way = victim;

endmodule
