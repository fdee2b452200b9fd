// Tag and data SRAMs of the slice with their port selection.
module ctc_slice_arrays
  import ctc_slice_pkg::*;
(
  input  logic                   clk,

  // TAGS, USED IN A
  input  logic [1:0]             tag_ce,
  input  logic [1:0]             tag_we,
  input  logic [SET_W-1:0]       tag_set,
  input  logic [63:0]            tag_wdata,
  output logic [63:0]            tag_rdata [2],

  // DATA, USED IN T OR BY THE WRITE BUFFER
  input  logic [WAYS-1:0]        t_access,
  input  logic                   t_write,
  input  logic [WORD_ADDR_W-1:0] t_addr,
  input  logic [WORD_W-1:0]      t_wdata,
  input  logic [WAYS-1:0]        drain_we,
  input  logic [WORD_ADDR_W-1:0] drain_addr [WAYS],
  input  logic [WORD_W-1:0]      drain_word [WAYS],
  output logic [WORD_W-1:0]      data_rdata [WAYS]
);

  // TAG SRAMS
  // SRAM t holds ways 2t and 2t+1 of every set
  for (genvar t = 0; t < 2; t++) begin : g_tag
    ctc_sram_128x64 u_tag (
      .clk   (clk),
      .ce    (tag_ce[t]),
      .we    (tag_we[t]),
      .addr  (tag_set),
      .wdata (tag_wdata),
      .rdata (tag_rdata[t])
    );
  end

  // DATA SRAMS
  // SRAM w holds way w, word {set, half}
  for (genvar w = 0; w < WAYS; w++) begin : g_data
    logic                   ce;
    logic                   we;
    logic [WORD_ADDR_W-1:0] addr;
    logic [WORD_W-1:0]      wdata;

    assign ce = t_access[w] | drain_we[w];
    assign we = t_access[w] ? t_write : drain_we[w];
    assign addr = t_access[w] ? t_addr : drain_addr[w];
    assign wdata = t_access[w] ? t_wdata : drain_word[w];

    ctc_sram_256x64 u_data (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (data_rdata[w])
    );
  end

endmodule
