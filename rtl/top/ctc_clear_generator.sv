// Clear command source of one slice, walking its share of a clear at one command a cycle.
module ctc_clear_generator
  import ctc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // SHARE, LOADED AT THE START
  input  logic                    load,
  input  logic [MLINE_W-1:0]      share_line,       // metadata line of the range's first data line
  input  logic [MLINE_W-1:0]      stop_line,        // the line before the range's last metadata line
  input  logic                    single_line,      // the range lies in one metadata line
  input  logic [NIBBLE_W:0]       share_start,      // first nibble in the first line, 32 for none
  input  logic [NIBBLE_W:0]       share_limit,      // one past the last nibble in the last line, 0 for none
  input  logic [3:0]              code,
  input  logic [7:0]              surface,

  // CROSSBAR OUTPUT
  output logic                    command_valid,
  output logic [XB_W-1:0]         command_data,
  input  logic                    pop,
  input  logic                    taken,            // a clear command transferred to the slice

  output logic                    busy
);

  // WALK STATE
  logic                walking;
  logic [MLINE_W-1:0]  line;
  logic                final_line;
  logic [NIBBLE_W:0]   nibble;        // first nibble of the next command
  logic [NIBBLE_W:0]   end_limit;

  // NEXT COMMAND
  // A command covers the whole line or stays inside one 64-bit word of it. A line with no
  // nibble of the share, which only the first and the last line can be, is passed without one.
  logic [NIBBLE_W:0]   limit;
  logic                line_empty;
  logic                whole;
  logic                split;
  logic                line_done;
  logic [NIBBLE_W-1:0] next_last;
  logic                step;
  logic                emit;

  assign limit = final_line ? end_limit : 6'd32;
  assign line_empty = (nibble >= limit);
  assign whole = (nibble == 6'd0) & (limit == 6'd32);
  assign split = (nibble < 6'd16) & (limit > 6'd16) & ~whole;
  assign line_done = line_empty | ~split;
  assign next_last = split ? 5'd15 : 5'(limit - 6'd1);
  assign step = walking & (line_empty | ~command_valid | pop);
  assign emit = walking & ~line_empty & (~command_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      if (load) begin
        walking <= 1'b1;
      end else if (step && line_done && final_line) begin
        walking <= 1'b0;
      end
      if (!command_valid || pop) begin
        command_valid <= walking & ~line_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      final_line <= single_line;
      nibble <= share_start;
      end_limit <= share_limit;
    end else if (step) begin
      if (line_done) begin
        final_line <= (line == stop_line);
        nibble <= 6'd0;
      end else begin
        nibble <= 6'd16;
      end
    end
  end

  // LINE COUNTER
  // Six-bit groups, each with a registered all-ones flag, so that no carry crosses a group. The
  // incremented line is formed from registers alone, and the late step only selects it.
  localparam int GROUPS = MLINE_W / 6;

  logic               next_line;
  logic [GROUPS-1:0]  group_full;
  logic [GROUPS-1:0]  lower_full;       // every group below is all ones
  logic [MLINE_W-1:0] line_incremented;
  logic [GROUPS-1:0]  full_incremented;

  assign next_line = step & line_done;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      lower_full[group] = 1'b1;
      for (int lower = 0; lower < group; lower++) begin
        lower_full[group] = lower_full[group] & group_full[lower];
      end
      line_incremented[6 * group +: 6] = line[6 * group +: 6] + {5'd0, lower_full[group]};
      full_incremented[group] = lower_full[group] ? (line[6 * group +: 6] == 6'd62) : group_full[group];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      line <= share_line;
      for (int group = 0; group < GROUPS; group++) begin
        group_full[group] <= (share_line[6 * group +: 6] == 6'd63);
      end
    end else if (next_line) begin
      line <= line_incremented;
      group_full <= full_incremented;
    end
  end

  // COMMAND REGISTER
  logic [MLINE_W-1:0]  command_line;
  logic [NIBBLE_W-1:0] command_first;
  logic [NIBBLE_W-1:0] command_last;

  always_ff @(posedge clk) begin
    if (emit) begin
      command_line <= line;
      command_first <= nibble[NIBBLE_W-1:0];
      command_last <= next_last;
    end
  end

  always_comb begin
    command_data = '0;
    command_data[ADDR_LO +: NIBBLE_W] = command_last;
    command_data[SURFACE_LO +: 8] = surface;
    command_data[SECTORS_LO +: 4] = code;
    command_data[OPCODE_LO +: 4] = OP_CLEAR;
    command_data[XB_MLINE_LO +: MLINE_W] = command_line;
    command_data[XB_NIBBLE_LO +: NIBBLE_W] = command_first;
    command_data[XB_COMP_BIT] = 1'b1;
  end

  // COMMANDS IN THE OUTPUT SKID BUFFER
  // The share is done once its last command has transferred to the slice, so the commands
  // popped but not yet taken (two at most) are counted
  logic [1:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, pop} - {1'b0, taken};
    end
  end

  assign busy = walking | command_valid | (in_flight != 2'd0);

endmodule
