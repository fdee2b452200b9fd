// Command output register, command queue and credits.
module ctc_slice_command
  import ctc_pkg::*;
  import ctc_slice_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // ISSUE FROM L
  input  logic               issue_valid,
  input  logic [CMD_W-1:0]   issue_cmd,
  input  logic               issue_pair,       // decompress now, then a write of issue_sectors
  input  logic [3:0]         issue_sectors,

  // COMMAND PORT
  output logic               mc_cmd_valid,
  output logic [CMD_W-1:0]   mc_cmd,
  input  logic               mc_cmd_credit,

  output logic [QUEUE_W:0]   used,
  output logic               empty
);

  localparam int CREDIT_W = $clog2(CMD_CREDITS + 1);

  typedef struct packed {
    logic             pair;
    logic [3:0]       sectors;
    logic [CMD_W-1:0] cmd;
  } queue_entry_t;

  queue_entry_t         queue [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]   head;
  logic [QUEUE_W-1:0]   tail;
  logic [CREDIT_W-1:0]  credits;
  logic                 second_due;

  queue_entry_t         front;
  queue_entry_t         incoming;
  queue_entry_t         pushed;
  logic                 has_entry;
  logic                 one_credit;
  logic                 two_credits;
  logic                 from_second;
  logic                 from_queue;
  logic                 direct;
  logic                 send;
  logic                 pop;
  logic                 push;
  logic [CMD_W-1:0]     send_cmd;

  // WRITE HALF OF A DECOMPRESS
  function automatic logic [CMD_W-1:0] write_half(input logic [CMD_W-1:0] cmd, input logic [3:0] sectors);
    logic [CMD_W-1:0] result;
    result = cmd;
    result[CMD_OPCODE_LO +: 4] = CMD_WRITE;
    result[CMD_STATE_LO +: 4] = 4'd0;
    result[CMD_SECTORS_LO +: 4] = sectors;
    return result;
  endfunction

  assign front = queue[head];
  assign has_entry = used != '0;
  assign one_credit = credits != '0;
  assign two_credits = credits > CREDIT_W'(1);

  assign incoming.pair = issue_pair;
  assign incoming.sectors = issue_sectors;
  assign incoming.cmd = issue_cmd;

  // SOURCE OF THE NEXT COMMAND
  // The queue goes first, so that the two halves of a decompress leave in consecutive cycles
  assign from_second = second_due;
  assign from_queue = ~second_due & has_entry & (front.pair ? two_credits : one_credit);
  assign direct = ~second_due & ~has_entry & issue_valid & (issue_pair ? two_credits : one_credit);
  assign send = from_second | from_queue | direct;
  assign pop = from_second | (from_queue & ~front.pair);

  always_comb begin
    if (from_second) begin
      send_cmd = write_half(front.cmd, front.sectors);
    end else if (from_queue) begin
      send_cmd = front.cmd;
    end else begin
      send_cmd = issue_cmd;
    end
  end

  // A direct decompress leaves its write behind in the queue
  assign push = issue_valid & (~direct | issue_pair);
  always_comb begin
    pushed = incoming;
    if (direct) begin
      pushed.pair = 1'b0;
      pushed.cmd = write_half(issue_cmd, issue_sectors);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_cmd_valid <= 1'b0;
      second_due <= 1'b0;
    end else begin
      mc_cmd_valid <= send;
      second_due <= from_queue & front.pair;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      mc_cmd <= send_cmd;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CMD_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(mc_cmd_credit);
    end
  end

  // QUEUE
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    ctc_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (push && tail == QUEUE_W'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    queue_entry_t value;

    always_ff @(posedge entry_clk) begin
      value <= pushed;
    end

    assign queue[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      used <= used + (QUEUE_W + 1)'(push) - (QUEUE_W + 1)'(pop);
    end
  end

  assign empty = ~has_entry & ~second_due;

endmodule
