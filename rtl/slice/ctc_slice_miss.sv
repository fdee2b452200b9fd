// Miss entries, one a metadata line, with the fill requests and the order of their fills.
module ctc_slice_miss
  import ctc_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // SAME-LINE CHECK OF THE REQUEST IN X
  input  logic [35:0]       x_mline,
  output logic              x_miss_live,
  output logic [MISS_W-1:0] x_miss_index,

  // ALLOCATION FROM L
  output logic [MISS_W-1:0] alloc_index,
  input  logic              alloc_valid,
  input  logic [35:0]       alloc_mline,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              alloc_line,         // fast-clear revision: no fill request, installed with the code
  input  logic [3:0]        alloc_code,
  /* verilator lint_on UNUSEDSIGNAL */

  // RELEASE WHEN THE FILL WRITES ITS TAG
  input  logic              free_valid,
  input  logic [MISS_W-1:0] free_index,

  // FILL REQUEST PORT
  output logic              mc_fill_req_valid,
  input  logic              mc_fill_req_ready,
  output logic [35:0]       mc_fill_req_addr,
  input  logic              wb_busy,
  input  logic [35:0]       wb_addr,

  // FILL ORDER
  output logic              order_valid,
  output logic [MISS_W-1:0] order_index,
  output logic [35:0]       order_mline,
  input  logic              order_pop,

  // LINES INSTALLED WITHOUT A FILL
  output logic              install_valid,
  output logic [3:0]        install_code,
  input  logic              install_take,       // the fill engine starts on that entry instead of a fill

  output logic [MISS_W:0]   used
);

  // ENTRIES
  logic [MISS_DEPTH-1:0] valid;
  logic [MISS_DEPTH-1:0] requested;
  logic [35:0]           entry_mline [MISS_DEPTH];
  logic [MISS_DEPTH-1:0] entry_line;
  logic [3:0]            entry_code [MISS_DEPTH];

  logic [MISS_DEPTH-1:0] match;
  logic [MISS_DEPTH-1:0] allocate;
  logic [MISS_DEPTH-1:0] waiting;
  logic [MISS_DEPTH-1:0] candidate;
  logic [MISS_DEPTH-1:0] send;
  logic                  request_room;
  logic [35:0]           candidate_mline;

  // SAME-LINE CHECK
  always_comb begin
    x_miss_index = '0;
    for (int k = 0; k < MISS_DEPTH; k++) begin
      match[k] = valid[k] & (entry_mline[k] == x_mline);
      if (match[k]) begin
        x_miss_index = x_miss_index | MISS_W'(k);
      end
    end
  end
  assign x_miss_live = |match;

  // ALLOCATION
  always_comb begin
    alloc_index = '0;
    for (int k = MISS_DEPTH - 1; k >= 0; k--) begin
      if (!valid[k]) begin
        alloc_index = MISS_W'(k);
      end
    end
  end
  always_comb begin
    allocate = '0;
    allocate[alloc_index] = alloc_valid;
  end

  // FILL REQUESTS
  // A line still in the write-back buffer is requested only after its write-back is taken
  for (genvar k = 0; k < MISS_DEPTH; k++) begin : g_wait
    assign waiting[k] = valid[k] & ~requested[k] & ~entry_line[k] & ~(wb_busy & (entry_mline[k] == wb_addr));
  end

  always_comb begin
    candidate = '0;
    for (int k = MISS_DEPTH - 1; k >= 0; k--) begin
      if (waiting[k]) begin
        candidate = '0;
        candidate[k] = 1'b1;
      end
    end
  end

  // The request leaves through a skid buffer, so mc_fill_req_ready reaches only the buffer's
  // own registers and not the choice of the entry, the order queue or the entry flags.
  always_comb begin
    candidate_mline = '0;
    for (int k = 0; k < MISS_DEPTH; k++) begin
      candidate_mline = candidate_mline | ({36{candidate[k]}} & entry_mline[k]);
    end
  end

  assign send = request_room ? candidate : '0;

  ctc_skid #(
    .WIDTH (36)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (|candidate),
    .in_ready  (request_room),
    .in_data   (candidate_mline),
    .out_valid (mc_fill_req_valid),
    .out_ready (mc_fill_req_ready),
    .out_data  (mc_fill_req_addr)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      requested <= '0;
    end else begin
      for (int k = 0; k < MISS_DEPTH; k++) begin
        if (allocate[k]) begin
          valid[k] <= 1'b1;
          requested[k] <= 1'b0;
        end else if (free_valid && free_index == MISS_W'(k)) begin
          valid[k] <= 1'b0;
          requested[k] <= 1'b0;
        end else if (send[k]) begin
          requested[k] <= 1'b1;
        end
      end
    end
  end

  // LINES
  for (genvar k = 0; k < MISS_DEPTH; k++) begin : g_entry
    logic entry_clk;

    ctc_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (allocate[k]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [35:0] mline_q;

    always_ff @(posedge entry_clk) begin
      mline_q <= alloc_mline;
    end

    assign entry_mline[k] = mline_q;

    if (ctc_variant_pkg::FAST_CLEAR) begin : g_line
      logic       line_q;
      logic [3:0] code_q;

      always_ff @(posedge entry_clk) begin
        line_q <= alloc_line;
        code_q <= alloc_code;
      end

      assign entry_line[k] = line_q;
      assign entry_code[k] = code_q;
    end else begin : g_no_line
      assign entry_line[k] = 1'b0;
      assign entry_code[k] = 4'd0;
    end
  end

  // LINE INSTALLS
  // The lowest entry goes first; installs of different lines need no order
  logic [MISS_W-1:0] install_index;

  always_comb begin
    install_index = '0;
    for (int k = MISS_DEPTH - 1; k >= 0; k--) begin
      if (valid[k] && entry_line[k]) begin
        install_index = MISS_W'(k);
      end
    end
  end
  assign install_valid = |(valid & entry_line);
  assign install_code = entry_code[install_index];

  // FILL ORDER
  // Fills return in the order of their requests, so the indices sent wait in a queue
  logic [MISS_W-1:0] order [MISS_DEPTH];
  logic [MISS_W-1:0] order_head;
  logic [MISS_W-1:0] order_tail;
  logic [MISS_W:0]   order_count;
  logic [MISS_W-1:0] send_index;

  always_comb begin
    send_index = '0;
    for (int k = 0; k < MISS_DEPTH; k++) begin
      if (send[k]) begin
        send_index = send_index | MISS_W'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|send) begin
      order[order_tail] <= send_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (|send) begin
        order_tail <= order_tail + 1'b1;
      end
      if (order_pop) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + (MISS_W + 1)'(|send) - (MISS_W + 1)'(order_pop);
    end
  end

  assign order_valid = order_count != '0;
  assign order_index = (ctc_variant_pkg::FAST_CLEAR && install_take) ? install_index : order[order_head];
  assign order_mline = entry_mline[order_index];

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + (MISS_W + 1)'(alloc_valid) - (MISS_W + 1)'(free_valid);
    end
  end

endmodule
