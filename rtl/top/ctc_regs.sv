// Core-side registers, descriptor table access and table initialization.
module ctc_regs
  import ctc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // HANDSHAKE WITH THE APB SLAVE
  input  logic                 request,            // APB clock domain
  output logic                 acknowledge,
  input  logic [9:0]           hold_word,          // APB clock domain, stable while request is high
  input  logic                 hold_write,
  input  logic [31:0]          hold_write_data,
  input  logic                 hold_strobe_full,
  output logic [31:0]          result_data,
  output logic                 result_error,

  // DESCRIPTOR TABLES
  output logic                 ready_next,
  output logic [3:0]           table_select,       // per port
  output logic                 table_write,
  output logic [7:0]           table_address,
  output logic [DESC_W-1:0]    table_write_data,
  input  logic [DESC_W-1:0]    table_read_data,    // port 0's table

  // HASH MASKS, INDEX 2 * LAYOUT + CHANNEL BIT
  output logic [7:0][30:0]     hash_mask,

  // STATUS
  input  logic [3:0]           error_opcode,
  input  logic [3:0]           error_noncompressible,
  input  logic [3:0]           ports_empty,
  input  logic                 crossbar_empty,
  input  logic                 crossbar_flush_busy,
  output logic                 flush_start,
  output logic                 flush_busy,

  // FAST CLEAR, UNUSED IN THE BASE REVISION
  output logic                     clear_check,      // start written, the engine checks it
  output logic [7:0]               clear_surface,
  output logic [LINE_ADDR_W-1:0]   clear_first,
  output logic [CLEAR_COUNT_W-1:0] clear_count,
  output logic [3:0]               clear_code,
  input  logic                     clear_done,       // check finished, refused or started
  input  logic                     clear_refused,
  input  logic                     clear_busy
);

  logic request_sync;

  ctc_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // ACCESS STATE
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_TABLE,       // descriptor read in port 0's SRAM
    CORE_READ,
    CORE_ACK,         // acknowledge high, waiting for the request to fall
    CORE_CLEAR        // clear start waiting for the engine's check
  } core_state_t;

  core_state_t state;
  logic        capture;

  assign capture = (state == CORE_IDLE) & request_sync;

  // Local copy of the APB holding registers, loaded once the request has passed its synchronizer
  logic        capture_clock;
  logic [9:0]  word;
  logic        write;
  logic [31:0] write_data;
  logic        strobe_full;

  ctc_clock_gate u_capture_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (capture),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    word <= hold_word;
    write <= hold_write;
    write_data <= hold_write_data;
    strobe_full <= hold_strobe_full;
  end

  // ADDRESS DECODE
  logic ready;
  logic is_control;
  logic is_status;
  logic is_version;
  logic is_clear;
  logic is_hash;
  logic is_descriptor;
  logic refused;
  logic decode;

  assign is_control = (word == REG_CTRL[11:2]);
  assign is_status = (word == REG_STATUS[11:2]);
  assign is_version = (word == REG_VERSION[11:2]);
  assign is_clear = (word[9:4] == REG_CLEAR_BASE[11:6]);
  assign is_hash = (word[9:3] == REG_HASH_BASE[11:5]);
  assign is_descriptor = (word[9] == REG_DESC_BASE[11]);

  // Fast-clear status, constant 0 in the base revision
  logic clearing;

  assign clearing = ctc_variant_pkg::FAST_CLEAR & clear_busy;

  // A flush is refused while a clear runs, so the two never overlap
  assign refused = ~ready
                 | ~(is_control | is_status | is_version | is_clear | is_hash | is_descriptor)
                 | (write & ~strobe_full)
                 | (write & is_control & write_data[0] & clearing);

  assign decode = (state == CORE_DECODE) & ~refused;

  logic hash_write;
  logic staging_write;
  logic descriptor_write;
  logic descriptor_read;
  logic status_write;

  assign hash_write = decode & write & is_hash;
  assign staging_write = decode & write & is_descriptor & ~word[0];
  assign descriptor_write = decode & write & is_descriptor & word[0];
  assign descriptor_read = decode & ~write & is_descriptor;
  assign status_write = decode & write & is_status;

  // STATUS
  logic idle;
  logic sticky_opcode;
  logic sticky_noncompressible;

  assign flush_busy = flush_start | crossbar_flush_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      flush_start <= 1'b0;
      sticky_opcode <= 1'b0;
      sticky_noncompressible <= 1'b0;
    end else begin
      idle <= (ports_empty == 4'b1111) & crossbar_empty & ~flush_busy & ~clearing;
      flush_start <= decode & write & is_control & write_data[0] & ~flush_busy;

      // A new error wins over a clear in the same cycle
      sticky_opcode <= (sticky_opcode & ~(status_write & write_data[8])) | (error_opcode != 4'b0000);
      sticky_noncompressible <= (sticky_noncompressible & ~(status_write & write_data[9]))
                              | (error_noncompressible != 4'b0000);
    end
  end

  // HASH MASKS
  for (genvar index = 0; index < 8; index++) begin : g_mask
    logic        mask_clock;
    logic [30:0] mask;

    ctc_clock_gate u_mask_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (hash_write & (word[2:0] == 3'(index))),
      .scan_en (scan_en),
      .gclk    (mask_clock)
    );

    always_ff @(posedge mask_clock) begin
      if (!rst_n) begin
        mask <= 31'd0;
      end else begin
        mask <= write_data[30:0];
      end
    end

    assign hash_mask[index] = mask;
  end

  // CLEAR REGISTERS
  logic [31:0] clear_read_value;

  if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear
    logic       clear_write;
    logic [4:0] clear_enable;

    assign clear_write = decode & write & is_clear;

    for (genvar index = 0; index < 5; index++) begin : g_enable
      assign clear_enable[index] = clear_write & (word[3:0] == 4'(index));
    end

    assign clear_check = clear_write & (word[3:0] == REG_CLEAR_START[5:2]) & write_data[0];

    logic [4:0] clear_clock;

    for (genvar index = 0; index < 5; index++) begin : g_gate
      ctc_clock_gate u_clear_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (clear_enable[index]),
        .scan_en (scan_en),
        .gclk    (clear_clock[index])
      );
    end

    always_ff @(posedge clear_clock[REG_CLEAR_SURFACE[4:2]]) begin
      if (!rst_n) begin
        clear_surface <= 8'd0;
      end else begin
        clear_surface <= write_data[7:0];
      end
    end

    logic [31:0] first_low;
    logic        first_high;

    always_ff @(posedge clear_clock[REG_CLEAR_FIRST_LO[4:2]]) begin
      if (!rst_n) begin
        first_low <= 32'd0;
      end else begin
        first_low <= write_data;
      end
    end

    always_ff @(posedge clear_clock[REG_CLEAR_FIRST_HI[4:2]]) begin
      if (!rst_n) begin
        first_high <= 1'b0;
      end else begin
        first_high <= write_data[0];
      end
    end

    assign clear_first = {first_high, first_low};

    always_ff @(posedge clear_clock[REG_CLEAR_COUNT[4:2]]) begin
      if (!rst_n) begin
        clear_count <= '0;
      end else begin
        clear_count <= write_data;
      end
    end

    always_ff @(posedge clear_clock[REG_CLEAR_CODE[4:2]]) begin
      if (!rst_n) begin
        clear_code <= 4'd0;
      end else begin
        clear_code <= write_data[3:0];
      end
    end

    // CLEAR_START and the reserved words read 0
    always_comb begin
      case (word[3:0])
        REG_CLEAR_SURFACE[5:2]:  clear_read_value = {24'd0, clear_surface};
        REG_CLEAR_FIRST_LO[5:2]: clear_read_value = clear_first[31:0];
        REG_CLEAR_FIRST_HI[5:2]: clear_read_value = {31'd0, clear_first[32]};
        REG_CLEAR_COUNT[5:2]:    clear_read_value = clear_count;
        REG_CLEAR_CODE[5:2]:     clear_read_value = {28'd0, clear_code};
        default:                 clear_read_value = 32'd0;
      endcase
    end
  end else begin : g_no_clear
    assign clear_check = 1'b0;
    assign clear_surface = 8'd0;
    assign clear_first = '0;
    assign clear_count = '0;
    assign clear_code = 4'd0;
    assign clear_read_value = 32'd0;
  end

  // DESCRIPTOR STAGING
  logic        staging_clock;
  logic [31:0] staging;

  ctc_clock_gate u_staging_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (staging_write),
    .scan_en (scan_en),
    .gclk    (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (!rst_n) begin
      staging <= 32'd0;
    end else begin
      staging <= write_data;
    end
  end

  // TABLE ACCESS AND INITIALIZATION
  logic [7:0] init_count;
  logic       table_read;
  logic       table_clock;

  assign ready_next = ready | (init_count == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      init_count <= 8'd0;
      table_write <= 1'b0;
      table_read <= 1'b0;
    end else begin
      ready <= ready_next;
      if (!ready) begin
        init_count <= init_count + 8'd1;
      end
      table_write <= ~ready | descriptor_write;
      table_read <= descriptor_read | clear_check;
    end
  end

  ctc_clock_gate u_table_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (~ready | descriptor_write | descriptor_read | clear_check),
    .scan_en (scan_en),
    .gclk    (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (!ready) begin
      table_address <= init_count;
      table_write_data <= '0;
    end else begin
      table_address <= (ctc_variant_pkg::FAST_CLEAR && is_clear) ? clear_surface : word[8:1];
      table_write_data <= {write_data, staging};
    end
  end

  assign table_select = {{3{table_write}}, table_write | table_read};

  // RESULT
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_status) begin
      read_value[0] = idle;
      read_value[1] = ready;
      read_value[2] = flush_busy;
      read_value[3] = clearing;
      read_value[8] = sticky_opcode;
      read_value[9] = sticky_noncompressible;
    end
    if (is_version) begin
      read_value = ctc_variant_pkg::VERSION;
    end
    if (is_hash) begin
      read_value = {1'b0, hash_mask[word[2:0]]};
    end
    if (ctc_variant_pkg::FAST_CLEAR && is_clear) begin
      read_value = clear_read_value;
    end
  end

  // Neither reset nor opened by reset, so a core reset cannot change a word that the APB side is sampling
  logic result_clock;
  logic result_load;
  logic clear_finish;

  assign clear_finish = ctc_variant_pkg::FAST_CLEAR & (state == CORE_CLEAR) & clear_done;
  assign result_load = (state == CORE_DECODE) | (state == CORE_READ) | clear_finish;

  ctc_clock_gate u_result_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (result_load),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (state == CORE_READ) begin
      result_data <= word[0] ? table_read_data[63:32] : table_read_data[31:0];
      result_error <= 1'b0;
    end else begin
      result_data <= (refused | write) ? 32'd0 : read_value;
      result_error <= refused | (clear_finish & clear_refused);
    end
  end

  // HANDSHAKE
  // The fast-clear revision holds a clear start in CORE_CLEAR until the engine has checked it
  if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear_handshake
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= CORE_IDLE;
        acknowledge <= 1'b0;
      end else begin
        case (state)
          CORE_IDLE: begin
            if (request_sync) begin
              state <= CORE_DECODE;
            end
          end
          CORE_DECODE: begin
            if (descriptor_read) begin
              state <= CORE_TABLE;
            end else if (clear_check) begin
              state <= CORE_CLEAR;
            end else begin
              acknowledge <= 1'b1;
              state <= CORE_ACK;
            end
          end
          CORE_TABLE: begin
            state <= CORE_READ;
          end
          CORE_READ: begin
            acknowledge <= 1'b1;
            state <= CORE_ACK;
          end
          CORE_CLEAR: begin
            if (clear_done) begin
              acknowledge <= 1'b1;
              state <= CORE_ACK;
            end
          end
          default: begin
            if (!request_sync) begin
              acknowledge <= 1'b0;
              state <= CORE_IDLE;
            end
          end
        endcase
      end
    end
  end else begin : g_handshake
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= CORE_IDLE;
        acknowledge <= 1'b0;
      end else begin
        case (state)
          CORE_IDLE: begin
            if (request_sync) begin
              state <= CORE_DECODE;
            end
          end
          CORE_DECODE: begin
            if (descriptor_read) begin
              state <= CORE_TABLE;
            end else begin
              acknowledge <= 1'b1;
              state <= CORE_ACK;
            end
          end
          CORE_TABLE: begin
            state <= CORE_READ;
          end
          CORE_READ: begin
            acknowledge <= 1'b1;
            state <= CORE_ACK;
          end
          default: begin
            if (!request_sync) begin
              acknowledge <= 1'b0;
              state <= CORE_IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
