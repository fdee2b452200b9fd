// Top level of Lauter-CTC with the client pipelines, descriptor tables, crossbar, registers and four slices.
module ctc_top
  import ctc_pkg::*;
(
  // CLIENT PORTS
  input  logic         cl0_valid,
  output logic         cl0_ready,
  input  logic [79:0]  cl0_req,
  input  logic         cl1_valid,
  output logic         cl1_ready,
  input  logic [79:0]  cl1_req,
  input  logic         cl2_valid,
  output logic         cl2_ready,
  input  logic [79:0]  cl2_req,
  input  logic         cl3_valid,
  output logic         cl3_ready,
  input  logic [79:0]  cl3_req,

  // CONTROLLER PORTS
  output logic         mc0_cmd_valid,
  output logic [83:0]  mc0_cmd,
  input  logic         mc0_cmd_credit,
  output logic         mc0_fill_req_valid,
  input  logic         mc0_fill_req_ready,
  output logic [35:0]  mc0_fill_req_addr,
  input  logic         mc0_fill_valid,
  output logic         mc0_fill_ready,
  input  logic [127:0] mc0_fill_data,
  output logic         mc0_wb_valid,
  input  logic         mc0_wb_ready,
  output logic [35:0]  mc0_wb_addr,
  output logic [127:0] mc0_wb_data,
  output logic         mc1_cmd_valid,
  output logic [83:0]  mc1_cmd,
  input  logic         mc1_cmd_credit,
  output logic         mc1_fill_req_valid,
  input  logic         mc1_fill_req_ready,
  output logic [35:0]  mc1_fill_req_addr,
  input  logic         mc1_fill_valid,
  output logic         mc1_fill_ready,
  input  logic [127:0] mc1_fill_data,
  output logic         mc1_wb_valid,
  input  logic         mc1_wb_ready,
  output logic [35:0]  mc1_wb_addr,
  output logic [127:0] mc1_wb_data,
  output logic         mc2_cmd_valid,
  output logic [83:0]  mc2_cmd,
  input  logic         mc2_cmd_credit,
  output logic         mc2_fill_req_valid,
  input  logic         mc2_fill_req_ready,
  output logic [35:0]  mc2_fill_req_addr,
  input  logic         mc2_fill_valid,
  output logic         mc2_fill_ready,
  input  logic [127:0] mc2_fill_data,
  output logic         mc2_wb_valid,
  input  logic         mc2_wb_ready,
  output logic [35:0]  mc2_wb_addr,
  output logic [127:0] mc2_wb_data,
  output logic         mc3_cmd_valid,
  output logic [83:0]  mc3_cmd,
  input  logic         mc3_cmd_credit,
  output logic         mc3_fill_req_valid,
  input  logic         mc3_fill_req_ready,
  output logic [35:0]  mc3_fill_req_addr,
  input  logic         mc3_fill_valid,
  output logic         mc3_fill_ready,
  input  logic [127:0] mc3_fill_data,
  output logic         mc3_wb_valid,
  input  logic         mc3_wb_ready,
  output logic [35:0]  mc3_wb_addr,
  output logic [127:0] mc3_wb_data,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic         pready,
  output logic [31:0]  prdata,
  output logic         pslverr,

  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  ctc_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  ctc_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (apb_rst_n)
  );

  // APB SLAVE
  logic        request;
  logic        acknowledge;
  logic [9:0]  hold_word;
  logic        hold_write;
  logic [31:0] hold_write_data;
  logic        hold_strobe_full;
  logic [31:0] result_data;
  logic        result_error;

  ctc_apb u_apb (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .scan_en          (scan_en),
    .paddr            (paddr[11:2]),
    .psel             (psel),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .pready           (pready),
    .prdata           (prdata),
    .pslverr          (pslverr),
    .request          (request),
    .acknowledge      (acknowledge),
    .hold_word        (hold_word),
    .hold_write       (hold_write),
    .hold_write_data  (hold_write_data),
    .hold_strobe_full (hold_strobe_full),
    .result_data      (result_data),
    .result_error     (result_error)
  );

  // An access starts on psel alone, so that one left in its access phase by an APB reset still completes
  logic unused_apb;

  assign unused_apb = penable ^ (^pprot) ^ (^paddr[1:0]);

  // CORE REGISTERS
  logic                      ready_next;
  logic [3:0]                table_select;
  logic                      table_write;
  logic [7:0]                table_address;
  logic [DESC_W-1:0]         table_write_data;
  logic [3:0][DESC_W-1:0]    table_read_data;
  logic [7:0][30:0]          hash_mask;
  logic [3:0]                error_opcode;
  logic [3:0]                error_noncompressible;
  logic [3:0]                ports_empty;
  logic                      crossbar_empty;
  logic                      crossbar_flush_busy;
  logic                      flush_start;
  logic                      flush_busy;
  logic                      clear_check;
  logic [7:0]                clear_surface;
  logic [LINE_ADDR_W-1:0]    clear_first;
  logic [CLEAR_COUNT_W-1:0]  clear_count;
  logic [3:0]                clear_code;
  logic                      clear_done;
  logic                      clear_refused;
  logic                      clear_busy;

  ctc_regs u_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .request               (request),
    .acknowledge           (acknowledge),
    .hold_word             (hold_word),
    .hold_write            (hold_write),
    .hold_write_data       (hold_write_data),
    .hold_strobe_full      (hold_strobe_full),
    .result_data           (result_data),
    .result_error          (result_error),
    .ready_next            (ready_next),
    .table_select          (table_select),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_read_data       (table_read_data[0]),
    .hash_mask             (hash_mask),
    .error_opcode          (error_opcode),
    .error_noncompressible (error_noncompressible),
    .ports_empty           (ports_empty),
    .crossbar_empty        (crossbar_empty),
    .crossbar_flush_busy   (crossbar_flush_busy),
    .flush_start           (flush_start),
    .flush_busy            (flush_busy),
    .clear_check           (clear_check),
    .clear_surface         (clear_surface),
    .clear_first           (clear_first),
    .clear_count           (clear_count),
    .clear_code            (clear_code),
    .clear_done            (clear_done),
    .clear_refused         (clear_refused),
    .clear_busy            (clear_busy)
  );

  // Only port 0's table answers register reads
  logic unused_table_read_data;

  assign unused_table_read_data = ^table_read_data[3:1];

  // CLIENT PORTS
  logic [3:0][3:0]      send;            // [port][slice]
  logic [3:0][XB_W-1:0] send_data;
  logic [3:0][3:0]      credit_return;   // [port][slice]

  ctc_port u_port0 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .client_valid          (cl0_valid),
    .client_ready          (cl0_ready),
    .client_request        (cl0_req),
    .ready_next            (ready_next),
    .table_select          (table_select[0]),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_read_data       (table_read_data[0]),
    .hash_mask             (hash_mask),
    .send                  (send[0]),
    .send_data             (send_data[0]),
    .credit_return         (credit_return[0]),
    .error_opcode          (error_opcode[0]),
    .error_noncompressible (error_noncompressible[0]),
    .empty                 (ports_empty[0])
  );

  ctc_port u_port1 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .client_valid          (cl1_valid),
    .client_ready          (cl1_ready),
    .client_request        (cl1_req),
    .ready_next            (ready_next),
    .table_select          (table_select[1]),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_read_data       (table_read_data[1]),
    .hash_mask             (hash_mask),
    .send                  (send[1]),
    .send_data             (send_data[1]),
    .credit_return         (credit_return[1]),
    .error_opcode          (error_opcode[1]),
    .error_noncompressible (error_noncompressible[1]),
    .empty                 (ports_empty[1])
  );

  ctc_port u_port2 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .client_valid          (cl2_valid),
    .client_ready          (cl2_ready),
    .client_request        (cl2_req),
    .ready_next            (ready_next),
    .table_select          (table_select[2]),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_read_data       (table_read_data[2]),
    .hash_mask             (hash_mask),
    .send                  (send[2]),
    .send_data             (send_data[2]),
    .credit_return         (credit_return[2]),
    .error_opcode          (error_opcode[2]),
    .error_noncompressible (error_noncompressible[2]),
    .empty                 (ports_empty[2])
  );

  ctc_port u_port3 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .client_valid          (cl3_valid),
    .client_ready          (cl3_ready),
    .client_request        (cl3_req),
    .ready_next            (ready_next),
    .table_select          (table_select[3]),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_read_data       (table_read_data[3]),
    .hash_mask             (hash_mask),
    .send                  (send[3]),
    .send_data             (send_data[3]),
    .credit_return         (credit_return[3]),
    .error_opcode          (error_opcode[3]),
    .error_noncompressible (error_noncompressible[3]),
    .empty                 (ports_empty[3])
  );

  // CROSSBAR
  logic [3:0]           xb_valid;
  logic [3:0]           xb_ready;
  logic [3:0][XB_W-1:0] xb_data;
  logic [3:0]           slice_idle;
  logic [3:0]           clear_valid;
  logic [3:0][XB_W-1:0] clear_data;
  logic [3:0]           clear_pop;
  logic [3:0]           clear_taken;

  ctc_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .send          (send),
    .send_data     (send_data),
    .credit_return (credit_return),
    .xb_valid      (xb_valid),
    .xb_ready      (xb_ready),
    .xb_data       (xb_data),
    .slice_idle    (slice_idle),
    .clear_valid   (clear_valid),
    .clear_data    (clear_data),
    .clear_pop     (clear_pop),
    .clear_taken   (clear_taken),
    .flush_start   (flush_start),
    .flush_busy    (crossbar_flush_busy),
    .empty         (crossbar_empty)
  );

  // FAST CLEAR
  if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear
    ctc_clear u_clear (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .check         (clear_check),
      .surface       (clear_surface),
      .first         (clear_first),
      .count         (clear_count),
      .code          (clear_code),
      .flush_busy    (flush_busy),
      .done          (clear_done),
      .refused       (clear_refused),
      .busy          (clear_busy),
      .descriptor    (table_read_data[0]),
      .hash_mask     (hash_mask),
      .command_valid (clear_valid),
      .command_data  (clear_data),
      .command_pop   (clear_pop),
      .command_taken (clear_taken)
    );
  end else begin : g_no_clear
    logic unused_clear;

    assign unused_clear = clear_check ^ (^clear_surface) ^ (^clear_first) ^ (^clear_count) ^ (^clear_code)
                        ^ flush_busy ^ (^clear_pop) ^ (^clear_taken);
    assign clear_done = 1'b0;
    assign clear_refused = 1'b0;
    assign clear_busy = 1'b0;
    assign clear_valid = 4'b0000;
    assign clear_data = '0;
  end

  // SLICES
  // Chain N of the top ends in chain N % 4 of slice N / 4; the top's own flops are stitched in layout.
  // Each slice's scan input is held at 0 outside shift, behind a gate that stitching keeps, so
  // the chain joined to it in layout leaves the slices' functional inputs as the RTL has them.
  logic [15:0] slice_scan_in;

  assign slice_scan_in = scan_in[15:0] & {16{scan_en}};

  ctc_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .idle              (slice_idle[0]),
    .xb_valid          (xb_valid[0]),
    .xb_ready          (xb_ready[0]),
    .xb_data           (xb_data[0]),
    .mc_cmd_valid      (mc0_cmd_valid),
    .mc_cmd            (mc0_cmd),
    .mc_cmd_credit     (mc0_cmd_credit),
    .mc_fill_req_valid (mc0_fill_req_valid),
    .mc_fill_req_ready (mc0_fill_req_ready),
    .mc_fill_req_addr  (mc0_fill_req_addr),
    .mc_fill_valid     (mc0_fill_valid),
    .mc_fill_ready     (mc0_fill_ready),
    .mc_fill_data      (mc0_fill_data),
    .mc_wb_valid       (mc0_wb_valid),
    .mc_wb_ready       (mc0_wb_ready),
    .mc_wb_addr        (mc0_wb_addr),
    .mc_wb_data        (mc0_wb_data)
  );

  ctc_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .idle              (slice_idle[1]),
    .xb_valid          (xb_valid[1]),
    .xb_ready          (xb_ready[1]),
    .xb_data           (xb_data[1]),
    .mc_cmd_valid      (mc1_cmd_valid),
    .mc_cmd            (mc1_cmd),
    .mc_cmd_credit     (mc1_cmd_credit),
    .mc_fill_req_valid (mc1_fill_req_valid),
    .mc_fill_req_ready (mc1_fill_req_ready),
    .mc_fill_req_addr  (mc1_fill_req_addr),
    .mc_fill_valid     (mc1_fill_valid),
    .mc_fill_ready     (mc1_fill_ready),
    .mc_fill_data      (mc1_fill_data),
    .mc_wb_valid       (mc1_wb_valid),
    .mc_wb_ready       (mc1_wb_ready),
    .mc_wb_addr        (mc1_wb_addr),
    .mc_wb_data        (mc1_wb_data)
  );

  ctc_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .idle              (slice_idle[2]),
    .xb_valid          (xb_valid[2]),
    .xb_ready          (xb_ready[2]),
    .xb_data           (xb_data[2]),
    .mc_cmd_valid      (mc2_cmd_valid),
    .mc_cmd            (mc2_cmd),
    .mc_cmd_credit     (mc2_cmd_credit),
    .mc_fill_req_valid (mc2_fill_req_valid),
    .mc_fill_req_ready (mc2_fill_req_ready),
    .mc_fill_req_addr  (mc2_fill_req_addr),
    .mc_fill_valid     (mc2_fill_valid),
    .mc_fill_ready     (mc2_fill_ready),
    .mc_fill_data      (mc2_fill_data),
    .mc_wb_valid       (mc2_wb_valid),
    .mc_wb_ready       (mc2_wb_ready),
    .mc_wb_addr        (mc2_wb_addr),
    .mc_wb_data        (mc2_wb_data)
  );

  ctc_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .idle              (slice_idle[3]),
    .xb_valid          (xb_valid[3]),
    .xb_ready          (xb_ready[3]),
    .xb_data           (xb_data[3]),
    .mc_cmd_valid      (mc3_cmd_valid),
    .mc_cmd            (mc3_cmd),
    .mc_cmd_credit     (mc3_cmd_credit),
    .mc_fill_req_valid (mc3_fill_req_valid),
    .mc_fill_req_ready (mc3_fill_req_ready),
    .mc_fill_req_addr  (mc3_fill_req_addr),
    .mc_fill_valid     (mc3_fill_valid),
    .mc_fill_ready     (mc3_fill_ready),
    .mc_fill_data      (mc3_fill_data),
    .mc_wb_valid       (mc3_wb_valid),
    .mc_wb_ready       (mc3_wb_ready),
    .mc_wb_addr        (mc3_wb_addr),
    .mc_wb_data        (mc3_wb_data)
  );

  // Chain 16 holds the APB flops alone
  logic unused_scan_in;

  assign unused_scan_in = scan_in[16];
  assign scan_out[16] = 1'b0;

endmodule
