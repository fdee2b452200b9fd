// Crossbar between the four client ports and the four slices (P4 and P5).
module ctc_crossbar
  import ctc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // CLIENT PORTS, INDEXED BY PORT
  input  logic [3:0][3:0]      send,             // [port][slice]
  input  logic [3:0][XB_W-1:0] send_data,
  output logic [3:0][3:0]      credit_return,    // [port][slice]

  // SLICES, INDEXED BY SLICE
  output logic [3:0]           xb_valid,
  input  logic [3:0]           xb_ready,
  output logic [3:0][XB_W-1:0] xb_data,
  input  logic [3:0]           slice_idle,

  // CLEAR GENERATORS, INDEXED BY SLICE, UNUSED IN THE BASE REVISION
  input  logic [3:0]           clear_valid,
  input  logic [3:0][XB_W-1:0] clear_data,
  output logic [3:0]           clear_pop,
  output logic [3:0]           clear_taken,

  input  logic                 flush_start,
  output logic                 flush_busy,
  output logic                 empty
);

  logic [3:0][3:0]           head_valid;   // [slice][port]
  logic [3:0][3:0][XB_W-1:0] head_data;
  logic [3:0][3:0]           pop;
  logic [3:0]                output_flush_busy;
  logic [3:0]                output_empty;

  // P4 QUEUES
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar port = 0; port < 4; port++) begin : g_port
      ctc_xbar_queue u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .push          (send[port][slice]),
        .push_data     (send_data[port]),
        .pop           (pop[slice][port]),
        .head_valid    (head_valid[slice][port]),
        .head_data     (head_data[slice][port]),
        .credit_return (credit_return[port][slice])
      );
    end

    // P5 OUTPUT
    ctc_xbar_output u_output (
      .clk         (clk),
      .rst_n       (rst_n),
      .head_valid  (head_valid[slice]),
      .head_data   (head_data[slice]),
      .pop         (pop[slice]),
      .flush_start (flush_start),
      .flush_busy  (output_flush_busy[slice]),
      .xb_valid    (xb_valid[slice]),
      .xb_ready    (xb_ready[slice]),
      .xb_data     (xb_data[slice]),
      .slice_idle  (slice_idle[slice]),
      .clear_valid (clear_valid[slice]),
      .clear_data  (clear_data[slice]),
      .clear_pop   (clear_pop[slice]),
      .clear_taken (clear_taken[slice]),
      .empty       (output_empty[slice])
    );
  end

  assign flush_busy = (output_flush_busy != 4'b0000);
  assign empty = (output_empty == 4'b1111) & (head_valid == '0);

endmodule
