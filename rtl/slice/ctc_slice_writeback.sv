// Write-back buffer: one evicted or flushed line on its way to the controller.
module ctc_slice_writeback
  import ctc_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // RESERVE
  input  logic              fill_reserve,
  input  logic [35:0]       fill_addr,
  input  logic              walk_reserve,
  input  logic              walk_tag_valid,
  input  logic [35:0]       walk_addr,

  // WORDS FROM L
  input  logic              write_valid,
  input  logic              write_high,
  input  logic [WORD_W-1:0] write_word,

  // WRITE-BACK PORT
  output logic              mc_wb_valid,
  input  logic              mc_wb_ready,
  output logic [35:0]       mc_wb_addr,
  output logic [127:0]      mc_wb_data,

  output logic              busy
);

  logic accept;

  assign accept = mc_wb_valid & mc_wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      mc_wb_valid <= 1'b0;
    end else begin
      if (fill_reserve || walk_reserve) begin
        busy <= 1'b1;
      end else if (accept) begin
        busy <= 1'b0;
      end
      if (write_valid && write_high) begin
        mc_wb_valid <= 1'b1;
      end else if (accept) begin
        mc_wb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_reserve) begin
      mc_wb_addr <= fill_addr;
    end else if (walk_tag_valid) begin
      mc_wb_addr <= walk_addr;
    end
    if (write_valid && !write_high) begin
      mc_wb_data[63:0] <= write_word;
    end
    if (write_valid && write_high) begin
      mc_wb_data[127:64] <= write_word;
    end
  end

endmodule
