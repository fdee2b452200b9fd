// Fast-clear engine with the start check, the split of the range by slice and the four command generators.
module ctc_clear
  import ctc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // START FROM THE REGISTERS
  input  logic                     check,            // start written, held until done
  input  logic [7:0]               surface,
  input  logic [LINE_ADDR_W-1:0]   first,
  input  logic [CLEAR_COUNT_W-1:0] count,
  input  logic [3:0]               code,
  input  logic                     flush_busy,
  output logic                     done,
  output logic                     refused,
  output logic                     busy,

  // DESCRIPTOR AND HASH MASKS
  input  logic [DESC_W-1:0]        descriptor,       // port 0's table, read for the start
  input  logic [7:0][30:0]         hash_mask,        // index 2 * layout + channel bit

  // CROSSBAR OUTPUTS, INDEXED BY SLICE
  output logic [3:0]               command_valid,
  output logic [3:0][XB_W-1:0]     command_data,
  input  logic [3:0]               command_pop,
  input  logic [3:0]               command_taken
);

  // CHECK SEQUENCE
  // One stage a cycle after the check. The start access stays unacknowledged until done, so
  // no write can reach the clear registers or the hash masks meanwhile and they are read in place.
  // The descriptor is in port 0's SRAM output two cycles after the check, for that cycle only.
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else begin
      step <= {step[2:0], check};
    end
  end

  assign done = step[3];

  // Last line of the range in one carry chain: the -1 is a row of ones, folded into the
  // operands as a carry-save step. Bit 33 is set when the range runs past 2^33 lines.
  logic [LINE_ADDR_W:0] augend;
  logic [LINE_ADDR_W:0] addend;
  logic [LINE_ADDR_W:0] range_last;

  assign augend = ~({1'b0, first} ^ {2'd0, count});
  assign addend = {first | {1'b0, count}, 1'b0};

  always_ff @(posedge clk) begin
    if (check) begin
      range_last <= augend + addend;
    end
  end

  logic [LINE_ADDR_W-1:0] last;

  assign last = range_last[LINE_ADDR_W-1:0];

  // Descriptor fields
  logic [MLINE_W-1:0] offset;
  logic [1:0]         layout;
  logic               compressible;

  always_ff @(posedge clk) begin
    if (step[1]) begin
      offset <= descriptor[DESC_OFFSET_LO +: MLINE_W];
      layout <= descriptor[DESC_LAYOUT_LO +: 2];
      compressible <= descriptor[DESC_COMP_BIT];
    end
  end

  // Hash of the first and the last block, first and next-to-last metadata line, verdict
  logic [30:0]        mask [2];
  logic [1:0]         hash_first;
  logic [1:0]         hash_last;
  logic [MLINE_W-1:0] line_first;
  logic [MLINE_W-1:0] line_stop;
  logic               single_line;

  // The last metadata line less one, again with the -1 folded in as a carry-save step
  logic [MLINE_W-1:0] last_index;
  logic [MLINE_W-1:0] stop_augend;
  logic [MLINE_W-1:0] stop_addend;

  assign last_index = {10'd0, last[32:7]};
  assign stop_augend = ~(offset ^ last_index);
  assign stop_addend = {offset[MLINE_W-2:0] | last_index[MLINE_W-2:0], 1'b0};

  assign mask[0] = hash_mask[{layout, 1'b0}];
  assign mask[1] = hash_mask[{layout, 1'b1}];

  always_ff @(posedge clk) begin
    if (step[2]) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        hash_first[bit_index] <= ^(first[32:2] & mask[bit_index]);
        hash_last[bit_index] <= ^(last[32:2] & mask[bit_index]);
      end
      line_first <= offset + {10'd0, first[32:7]};
      line_stop <= stop_augend + stop_addend;
      single_line <= (first[32:7] == last[32:7]);
      refused <= (code == 4'd0) | code[3] | (count == '0) | range_last[LINE_ADDR_W] | ~compressible
               | busy | flush_busy;
    end
  end

  // SHARES AND GENERATORS
  // Slice s owns line {B, s ^ h(B)} of block B. Its share starts one block late when that line of
  // the first block lies below the first line, and ends one block early when that line of the
  // last block lies above the last line. Every generator walks the same metadata lines and
  // passes a first or last line left without a nibble, so an empty share sends nothing.
  logic       start;
  logic [3:0] generator_busy;

  assign start = done & ~refused;

  // Code and surface of the running clear, for every command
  logic [3:0] clear_code;
  logic [7:0] clear_surface;

  always_ff @(posedge clk) begin
    if (start) begin
      clear_code <= code;
      clear_surface <= surface;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic              skip_first;
    logic              skip_last;
    logic [NIBBLE_W:0] share_start;
    logic [NIBBLE_W:0] share_limit;

    assign skip_first = ((2'(slice) ^ hash_first) < first[1:0]);
    assign skip_last = ((2'(slice) ^ hash_last) > last[1:0]);
    assign share_start = {1'b0, first[6:2]} + {5'd0, skip_first};
    assign share_limit = {1'b0, last[6:2]} + {5'd0, ~skip_last};

    ctc_clear_generator u_generator (
      .clk           (clk),
      .rst_n         (rst_n),
      .load          (start),
      .share_line    (line_first),
      .stop_line     (line_stop),
      .single_line   (single_line),
      .share_start   (share_start),
      .share_limit   (share_limit),
      .code          (clear_code),
      .surface       (clear_surface),
      .command_valid (command_valid[slice]),
      .command_data  (command_data[slice]),
      .pop           (command_pop[slice]),
      .taken         (command_taken[slice]),
      .busy          (generator_busy[slice])
    );
  end

  // BUSY
  // Registered for the route back to the registers, so it falls a cycle after the last transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start | (generator_busy != 4'b0000);
    end
  end

endmodule
