// Two-entry crossbar queue for one client port and one slice (P4).
module ctc_xbar_queue
  import ctc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            push,
  input  logic [XB_W-1:0] push_data,
  input  logic            pop,
  output logic            head_valid,
  output logic [XB_W-1:0] head_data,
  output logic            credit_return
);

  // The sender holds one credit per entry, so a push never meets two occupied entries.
  // The credit goes back in the cycle of the pop, unregistered, and lands in the sender's
  // credit register, so a credit returns two cycles after its push and the two entries
  // keep one request a cycle flowing from one port to one slice.
  logic                 second_valid;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0][XB_W-1:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= second_valid | push;
        second_valid <= 1'b0;
      end else if (push) begin
        head_valid <= 1'b1;
        second_valid <= head_valid;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Entries never move, so the arbiter's pop stays off the data enables
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign head_data = entry[read_pointer];
  assign credit_return = pop;

endmodule
