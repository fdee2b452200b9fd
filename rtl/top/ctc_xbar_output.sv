// Crossbar output stage of one slice with its arbiter, payload mux, flush injection and skid buffer (P5).
module ctc_xbar_output
  import ctc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // QUEUE HEADS, ONE PER CLIENT PORT
  input  logic [3:0]           head_valid,
  input  logic [3:0][XB_W-1:0] head_data,
  output logic [3:0]           pop,

  // FLUSH
  input  logic                 flush_start,
  output logic                 flush_busy,

  // SLICE
  output logic                 xb_valid,
  input  logic                 xb_ready,
  output logic [XB_W-1:0]      xb_data,
  input  logic                 slice_idle,

  // CLEAR GENERATOR OF THE SLICE, UNUSED IN THE BASE REVISION
  input  logic                 clear_valid,
  input  logic [XB_W-1:0]      clear_data,
  output logic                 clear_pop,
  output logic                 clear_taken,      // a clear command transferred to the slice

  output logic                 empty
);

  // FLUSH STATE
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_INJECT,     // waiting for a slot in the skid buffer
    FLUSH_SENT,       // in the skid buffer
    FLUSH_WALK        // taken by the slice, waiting for its idle
  } flush_state_t;

  flush_state_t flush_state;
  logic         skid_in_ready;
  logic         skid_in_valid;
  logic         flush_inject;
  logic         flush_taken;
  logic         transfer;
  logic         transfer_delayed;
  logic         transfer_delayed_twice;
  logic         slice_idle_sampled;

  assign flush_inject = (flush_state == FLUSH_INJECT);
  assign transfer = xb_valid & xb_ready;
  assign flush_taken = transfer & (xb_data[OPCODE_LO +: 4] == OP_FLUSH);

  // The slice lowers idle one cycle after a transfer and it is sampled once more here, so two cycles are masked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      transfer_delayed <= 1'b0;
      transfer_delayed_twice <= 1'b0;
      slice_idle_sampled <= 1'b0;
    end else begin
      transfer_delayed <= transfer;
      transfer_delayed_twice <= transfer_delayed;
      slice_idle_sampled <= slice_idle;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_INJECT;
          end
        end
        FLUSH_INJECT: begin
          if (skid_in_ready) begin
            flush_state <= FLUSH_SENT;
          end
        end
        FLUSH_SENT: begin
          if (flush_taken) begin
            flush_state <= FLUSH_WALK;
          end
        end
        default: begin
          if (slice_idle_sampled && !transfer_delayed && !transfer_delayed_twice) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = (flush_state != FLUSH_IDLE);

  // ROUND-ROBIN ARBITER
  // The fast-clear revision adds the slice's clear generator as source 4, after port 3
  localparam int SOURCES = ctc_variant_pkg::FAST_CLEAR ? 5 : 4;

  logic [$clog2(SOURCES)-1:0] last_grant;
  logic [SOURCES-1:0]         grant;

  if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear_arbiter
    logic [4:0]      source_valid;
    logic [4:0][4:0] ahead;          // [source][other source served before it]
    logic            pass;

    assign source_valid = {clear_valid, head_valid};

    // The order starts after the source passed last, so each row depends on last_grant alone
    always_comb begin
      for (int source = 0; source < 5; source++) begin
        for (int other = 0; other < 5; other++) begin
          ahead[source][other] = ((other - int'(last_grant) + 4) % 5) < ((source - int'(last_grant) + 4) % 5);
        end
      end
    end

    always_comb begin
      for (int source = 0; source < 5; source++) begin
        grant[source] = source_valid[source] & ((source_valid & ahead[source]) == 5'b00000);
      end
    end

    assign pass = skid_in_ready & ~flush_inject;
    assign pop = pass ? grant[3:0] : 4'b0000;
    assign clear_pop = pass & grant[4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= 3'd4;
      end else if (pass && (source_valid != 5'b00000)) begin
        for (int source = 0; source < 5; source++) begin
          if (grant[source]) begin
            last_grant <= 3'(source);
          end
        end
      end
    end

    // Only the generator sends opcode 6, because P1 turns a client's clear into a read
    assign clear_taken = transfer & (xb_data[OPCODE_LO +: 4] == OP_CLEAR);
  end else begin : g_arbiter
    always_comb begin
      grant = 4'b0000;
      for (int offset = 1; offset <= 4; offset++) begin
        if (head_valid[2'(last_grant + offset)] && (grant == 4'b0000)) begin
          grant[2'(last_grant + offset)] = 1'b1;
        end
      end
    end

    assign pop = (skid_in_ready && !flush_inject) ? grant : 4'b0000;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= 2'd3;
      end else if (pop != 4'b0000) begin
        for (int port = 0; port < 4; port++) begin
          if (grant[port]) begin
            last_grant <= 2'(port);
          end
        end
      end
    end

    logic unused_clear;

    assign unused_clear = clear_valid ^ (^clear_data);
    assign clear_pop = 1'b0;
    assign clear_taken = 1'b0;
  end

  // PAYLOAD MUX
  logic [XB_W-1:0] selected;
  logic [XB_W-1:0] flush_word;

  always_comb begin
    flush_word = '0;
    flush_word[OPCODE_LO +: 4] = OP_FLUSH;
  end

  logic [SOURCES-1:0] data_select;

  assign data_select = flush_inject ? '0 : grant;

  always_comb begin
    selected = flush_inject ? flush_word : '0;
    for (int port = 0; port < 4; port++) begin
      selected = selected | (data_select[port] ? head_data[port] : '0);
    end
    if (ctc_variant_pkg::FAST_CLEAR) begin
      selected = selected | (data_select[SOURCES-1] ? clear_data : '0);
    end
  end

  assign skid_in_valid = flush_inject | (head_valid != 4'b0000) | (ctc_variant_pkg::FAST_CLEAR & clear_valid);

  // SKID BUFFER TO THE SLICE
  ctc_skid #(
    .WIDTH (XB_W)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   (selected),
    .out_valid (xb_valid),
    .out_ready (xb_ready),
    .out_data  (xb_data)
  );

  assign empty = ~xb_valid & ~transfer_delayed & ~transfer_delayed_twice & slice_idle_sampled & ~flush_busy;

endmodule
