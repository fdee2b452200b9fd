// Pending entries: parked requests, the miss each waits on and their replay order.
module ctc_slice_pending
  import ctc_pkg::*;
  import ctc_slice_pkg::*;
#(
  parameter int DEPTH = 20,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // SAME-LINE CHECK OF THE REQUEST IN X
  input  logic [35:0]        x_mline,
  input  logic [4:0]         x_nibble,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               x_clear,            // fast-clear revision: matches the whole metadata line
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               x_line_parked,

  // PARK FROM L
  input  logic               park_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slice_op_t          park_op,            // kind, way and flags are not kept
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               park_wait,          // waits on a miss; released at once otherwise
  input  logic [MISS_W-1:0]  park_miss_index,

  // RELEASE WHEN A FILL WRITES ITS TAG
  input  logic               release_valid,
  input  logic [MISS_W-1:0]  release_miss_index,

  // REPLAY INTO A
  output logic               replay_valid,
  output slice_op_t          replay_op,
  input  logic               replay_take,

  output logic [COUNT_W-1:0] used,
  output logic               any_released
);

  // ENTRIES
  logic [DEPTH-1:0]  valid;
  logic [DEPTH-1:0]  released;
  logic [MISS_W-1:0] wait_index [DEPTH];
  logic [79:0]       entry_request [DEPTH];
  logic [35:0]       entry_mline [DEPTH];
  logic [4:0]        entry_nibble [DEPTH];
  logic              entry_comp [DEPTH];

  // older[i][j] is 1 when entry j was parked before entry i
  logic [DEPTH-1:0]  older [DEPTH];

  logic [DEPTH-1:0]  ready;
  logic [DEPTH-1:0]  pick;
  logic [DEPTH-1:0]  take;
  logic [DEPTH-1:0]  free_first;
  logic [DEPTH-1:0]  allocate;
  logic [DEPTH-1:0]  match;

  // SAME-LINE CHECK
  // A parked clear, or a clear in X, widens the match to every nibble of the metadata line
  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    logic any_nibble;
    if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear
      assign any_nibble = x_clear | (entry_request[i][OPCODE_LO +: 4] == OP_CLEAR);
    end else begin : g_base
      assign any_nibble = 1'b0;
    end
    assign match[i] = valid[i] & (entry_mline[i] == x_mline) & ((entry_nibble[i] == x_nibble) | any_nibble);
  end
  assign x_line_parked = |match;

  // ALLOCATION
  always_comb begin
    free_first = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end
  assign allocate = park_valid ? free_first : '0;

  // OLDEST RELEASED ENTRY
  assign ready = valid & released;
  for (genvar i = 0; i < DEPTH; i++) begin : g_pick
    assign pick[i] = ready[i] & ~|(ready & older[i]);
  end
  assign replay_valid = |ready;
  assign any_released = replay_valid;
  assign take = replay_take ? pick : '0;

  always_comb begin
    replay_op = '0;
    replay_op.kind = KIND_REQUEST;
    replay_op.replay = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick[i]) begin
        replay_op.request = replay_op.request | entry_request[i];
        replay_op.mline = replay_op.mline | entry_mline[i];
        replay_op.nibble = replay_op.nibble | entry_nibble[i];
        replay_op.comp = replay_op.comp | entry_comp[i];
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      released <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate[i]) begin
          valid[i] <= 1'b1;
          released[i] <= ~park_wait;
        end else if (take[i]) begin
          valid[i] <= 1'b0;
          released[i] <= 1'b0;
        end else if (release_valid && !released[i] && wait_index[i] == release_miss_index) begin
          released[i] <= valid[i];
        end
      end
    end
  end

  // PAYLOAD AND AGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    ctc_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (allocate[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [79:0]       request_q;
    logic [35:0]       mline_q;
    logic [4:0]        nibble_q;
    logic              comp_q;
    logic [MISS_W-1:0] wait_q;

    always_ff @(posedge entry_clk) begin
      request_q <= park_op.request;
      mline_q <= park_op.mline;
      nibble_q <= park_op.nibble;
      comp_q <= park_op.comp;
      wait_q <= park_miss_index;
    end

    assign entry_request[i] = request_q;
    assign entry_mline[i] = mline_q;
    assign entry_nibble[i] = nibble_q;
    assign entry_comp[i] = comp_q;
    assign wait_index[i] = wait_q;

    // One flop a pair: 1 when entry i was parked before entry j
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      logic first;
      always_ff @(posedge clk) begin
        if (allocate[i]) begin
          first <= 1'b0;
        end else if (allocate[j]) begin
          first <= 1'b1;
        end
      end
      assign older[j][i] = first;
      assign older[i][j] = ~first;
    end
    assign older[i][i] = 1'b0;
  end

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + COUNT_W'(park_valid) - COUNT_W'(replay_take);
    end
  end

endmodule
