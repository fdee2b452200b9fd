// Flush: waits for earlier work, writes back every dirty line and invalidates the slice.
module ctc_slice_flush
  import ctc_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // FLUSH COMMAND IN X
  input  logic             x_flush,
  input  logic             drained,
  output logic             x_take,

  // WALK
  output logic [SET_W-1:0] walk_set,
  input  logic [WAYS-1:0]  walk_dirty,
  input  logic             wb_busy,
  output logic             op_valid,
  output slice_op_t        op,
  input  logic             op_take,
  output logic             wb_reserve,
  output logic             clean_valid,
  output logic [1:0]       clean_way,
  output logic             clear_all,

  output logic             active
);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_READ,
    FLUSH_PICK,
    FLUSH_HIGH,
    FLUSH_CLEAN,
    FLUSH_CLEAR
  } flush_state_e;

  flush_state_e    state;
  logic [WAYS-1:0] dirty;
  logic [1:0]      way;
  logic [1:0]      first_dirty;

  assign active = state != FLUSH_IDLE;
  assign x_take = (state == FLUSH_IDLE) & x_flush & drained;

  always_comb begin
    first_dirty = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (dirty[w]) begin
        first_dirty = 2'(w);
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH_IDLE;
      walk_set <= '0;
    end else begin
      case (state)
        FLUSH_IDLE: begin
          if (x_take) begin
            state <= FLUSH_READ;
            walk_set <= '0;
          end
        end
        FLUSH_READ: begin
          state <= FLUSH_PICK;
        end
        FLUSH_PICK: begin
          if (op_take) begin
            state <= FLUSH_HIGH;
          end else if (dirty == '0) begin
            walk_set <= walk_set + 1'b1;
            state <= (walk_set == SET_W'(SETS - 1)) ? FLUSH_CLEAR : FLUSH_READ;
          end
        end
        FLUSH_HIGH: begin
          if (op_take) begin
            state <= FLUSH_CLEAN;
          end
        end
        FLUSH_CLEAN: begin
          state <= FLUSH_READ;
        end
        default: begin
          state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // The dirty flops of a set are read into a register first, to keep their mux out of the grant
  always_ff @(posedge clk) begin
    if (state == FLUSH_READ) begin
      dirty <= walk_dirty;
    end
    if (state == FLUSH_PICK) begin
      way <= first_dirty;
    end
  end

  // OPERATIONS
  always_comb begin
    op = '0;
    op.kind = KIND_EVICT;
    op.mline[SET_W-1:0] = walk_set;
    op_valid = 1'b0;
    if (state == FLUSH_HIGH) begin
      op.way = way;
      op.nibble[4] = 1'b1;
      op_valid = 1'b1;
    end else begin
      op.way = first_dirty;
      op.capture_tag = 1'b1;
      op_valid = (state == FLUSH_PICK) & (dirty != '0) & ~wb_busy;
    end
  end

  // The buffer is marked busy after both reads are granted, well before the upper word reaches it
  assign wb_reserve = state == FLUSH_CLEAN;
  assign clean_valid = state == FLUSH_CLEAN;
  assign clean_way = way;
  assign clear_all = state == FLUSH_CLEAR;

endmodule
