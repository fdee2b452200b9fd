// Data write buffer: two changed words, merged and forwarded, written while their SRAM is not read.
module ctc_slice_write_buffer
  import ctc_slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // WORD OF THE OPERATION IN L
  input  logic [1:0]             l_way,
  input  logic [WORD_ADDR_W-1:0] l_addr,
  output logic                   forward_hit,
  output logic [WORD_W-1:0]      forward_word,
  input  logic                   write_valid,
  input  logic                   line_valid,     // both words of the line, into an empty buffer
  input  logic [WORD_W-1:0]      write_word,
  input  logic                   drop_valid,
  input  logic                   may_write,      // L holds a request that can change its word

  // DATA SRAMS
  output logic [WAYS-1:0]        congested,
  input  logic [WAYS-1:0]        t_access,       // SRAMs that T uses this cycle
  output logic [WAYS-1:0]        drain_we,
  output logic [WORD_ADDR_W-1:0] drain_addr [WAYS],
  output logic [WORD_W-1:0]      drain_word [WAYS],

  output logic                   empty
);

  localparam int ENTRIES = 2;

  logic [ENTRIES-1:0]     valid;
  logic [1:0]             entry_way [ENTRIES];
  logic [WORD_ADDR_W-1:0] entry_addr [ENTRIES];
  logic [WORD_W-1:0]      entry_word [ENTRIES];

  logic [ENTRIES-1:0]     same_word;
  logic [ENTRIES-1:0]     drain;
  logic [ENTRIES-1:0]     merge;
  logic [ENTRIES-1:0]     allocate;
  logic                   shared_way;

  // FORWARDING
  for (genvar e = 0; e < ENTRIES; e++) begin : g_same
    assign same_word[e] = valid[e] & (entry_way[e] == l_way) & (entry_addr[e] == l_addr);
  end
  assign forward_hit = |same_word;
  assign forward_word = same_word[1] ? entry_word[1] : entry_word[0];

  // CONGESTION
  // When both entries wait on one SRAM and L may add a third word, T must leave that SRAM free
  assign shared_way = &valid & (entry_way[0] == entry_way[1]);
  for (genvar w = 0; w < WAYS; w++) begin : g_congested
    assign congested[w] = shared_way & (entry_way[0] == 2'(w)) & may_write & ~forward_hit;
  end

  // DRAIN
  // Entry 0 goes first when both wait on one SRAM
  assign drain[0] = valid[0] & ~t_access[entry_way[0]];
  assign drain[1] = valid[1] & ~t_access[entry_way[1]] & ~(drain[0] & (entry_way[0] == entry_way[1]));

  for (genvar w = 0; w < WAYS; w++) begin : g_drain
    logic pick_low;
    logic pick_high;
    assign pick_low = drain[0] & (entry_way[0] == 2'(w));
    assign pick_high = drain[1] & (entry_way[1] == 2'(w));
    assign drain_we[w] = pick_low | pick_high;
    assign drain_addr[w] = pick_high ? entry_addr[1] : entry_addr[0];
    assign drain_word[w] = pick_high ? entry_word[1] : entry_word[0];
  end

  // MERGE OR ALLOCATE
  // A line write finds the buffer empty, because stage T holds a line clear until it is
  assign merge = write_valid ? same_word : '0;
  always_comb begin
    allocate = '0;
    if (write_valid && !forward_hit) begin
      if (!valid[0] || (drain[0] && valid[1] && !drain[1])) begin
        allocate[0] = 1'b1;
      end else begin
        allocate[1] = 1'b1;
      end
    end
    if (ctc_variant_pkg::FAST_CLEAR && line_valid) begin
      allocate = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e] || merge[e]) begin
          valid[e] <= 1'b1;
        end else if (drain[e] || (drop_valid && same_word[e])) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e] || merge[e]) begin
        entry_word[e] <= write_word;
      end
      if (allocate[e]) begin
        entry_way[e] <= l_way;
        entry_addr[e] <= (ctc_variant_pkg::FAST_CLEAR && line_valid) ? {l_addr[WORD_ADDR_W-1:1], 1'(e)} : l_addr;
      end
    end
  end

  assign empty = ~|valid;

endmodule
