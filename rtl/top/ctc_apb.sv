// APB4 slave that passes each access to the core registers over a request and acknowledge handshake.
module ctc_apb (
  input  logic        pclk,
  input  logic        presetn,        // synchronized
  input  logic        scan_en,

  // APB
  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,

  // HANDSHAKE WITH THE CORE REGISTERS
  output logic        request,
  input  logic        acknowledge,    // core clock domain
  output logic [9:0]  hold_word,      // word address, paddr[11:2]
  output logic        hold_write,
  output logic [31:0] hold_write_data,
  output logic        hold_strobe_full,
  input  logic [31:0] result_data,    // core clock domain, stable while acknowledge is high
  input  logic        result_error
);

  logic acknowledge_sync;

  ctc_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ACCESS STATE
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,       // request high, waiting for the acknowledge
    APB_DONE        // pready high
  } apb_state_t;

  apb_state_t state;
  logic       start;

  // A new request waits for the acknowledge of the previous one to fall, also after an APB reset
  assign start = (state == APB_IDLE) & psel & ~acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= APB_IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        APB_IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            pready <= 1'b1;
            prdata <= result_data;
            pslverr <= result_error;
            state <= APB_DONE;
          end
        end
        default: begin
          pready <= 1'b0;
          state <= APB_IDLE;
        end
      endcase
    end
  end

  // HOLDING REGISTERS
  // Neither reset nor opened by reset, so an APB reset cannot change a word that the core is sampling
  logic hold_clock;

  ctc_clock_gate u_hold_gate (
    .clk     (pclk),
    .rst_n   (1'b1),
    .en      (start),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_word <= paddr;
    hold_write <= pwrite;
    hold_write_data <= pwdata;
    hold_strobe_full <= (pstrb == 4'b1111);
  end

endmodule
