// Four-state check that no control output of the top is unknown once reset has acted.
`timescale 1ns/1ps
module ctc_reset_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // CLIENT PORTS
  logic [3:0]  cl_valid = '0;
  logic [3:0]  cl_ready;
  logic [79:0] cl_req = '0;

  // CONTROLLER PORTS
  logic [3:0]   mc_cmd_valid;
  logic [83:0]  mc_cmd [4];
  logic [3:0]   mc_fill_req_valid;
  logic [35:0]  mc_fill_req_addr [4];
  logic [3:0]   mc_fill_ready;
  logic [3:0]   mc_wb_valid;
  logic [35:0]  mc_wb_addr [4];
  logic [127:0] mc_wb_data [4];

  // APB
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;

  logic [16:0] scan_out;

  ctc_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cl0_valid           (cl_valid[0]),
    .cl0_ready           (cl_ready[0]),
    .cl0_req             (cl_req),
    .cl1_valid           (cl_valid[1]),
    .cl1_ready           (cl_ready[1]),
    .cl1_req             (cl_req),
    .cl2_valid           (cl_valid[2]),
    .cl2_ready           (cl_ready[2]),
    .cl2_req             (cl_req),
    .cl3_valid           (cl_valid[3]),
    .cl3_ready           (cl_ready[3]),
    .cl3_req             (cl_req),
    .mc0_cmd_valid       (mc_cmd_valid[0]),
    .mc0_cmd             (mc_cmd[0]),
    .mc0_cmd_credit      (1'b0),
    .mc0_fill_req_valid  (mc_fill_req_valid[0]),
    .mc0_fill_req_ready  (1'b0),
    .mc0_fill_req_addr   (mc_fill_req_addr[0]),
    .mc0_fill_valid      (1'b0),
    .mc0_fill_ready      (mc_fill_ready[0]),
    .mc0_fill_data       ('0),
    .mc0_wb_valid        (mc_wb_valid[0]),
    .mc0_wb_ready        (1'b0),
    .mc0_wb_addr         (mc_wb_addr[0]),
    .mc0_wb_data         (mc_wb_data[0]),
    .mc1_cmd_valid       (mc_cmd_valid[1]),
    .mc1_cmd             (mc_cmd[1]),
    .mc1_cmd_credit      (1'b0),
    .mc1_fill_req_valid  (mc_fill_req_valid[1]),
    .mc1_fill_req_ready  (1'b0),
    .mc1_fill_req_addr   (mc_fill_req_addr[1]),
    .mc1_fill_valid      (1'b0),
    .mc1_fill_ready      (mc_fill_ready[1]),
    .mc1_fill_data       ('0),
    .mc1_wb_valid        (mc_wb_valid[1]),
    .mc1_wb_ready        (1'b0),
    .mc1_wb_addr         (mc_wb_addr[1]),
    .mc1_wb_data         (mc_wb_data[1]),
    .mc2_cmd_valid       (mc_cmd_valid[2]),
    .mc2_cmd             (mc_cmd[2]),
    .mc2_cmd_credit      (1'b0),
    .mc2_fill_req_valid  (mc_fill_req_valid[2]),
    .mc2_fill_req_ready  (1'b0),
    .mc2_fill_req_addr   (mc_fill_req_addr[2]),
    .mc2_fill_valid      (1'b0),
    .mc2_fill_ready      (mc_fill_ready[2]),
    .mc2_fill_data       ('0),
    .mc2_wb_valid        (mc_wb_valid[2]),
    .mc2_wb_ready        (1'b0),
    .mc2_wb_addr         (mc_wb_addr[2]),
    .mc2_wb_data         (mc_wb_data[2]),
    .mc3_cmd_valid       (mc_cmd_valid[3]),
    .mc3_cmd             (mc_cmd[3]),
    .mc3_cmd_credit      (1'b0),
    .mc3_fill_req_valid  (mc_fill_req_valid[3]),
    .mc3_fill_req_ready  (1'b0),
    .mc3_fill_req_addr   (mc_fill_req_addr[3]),
    .mc3_fill_valid      (1'b0),
    .mc3_fill_ready      (mc_fill_ready[3]),
    .mc3_fill_data       ('0),
    .mc3_wb_valid        (mc_wb_valid[3]),
    .mc3_wb_ready        (1'b0),
    .mc3_wb_addr         (mc_wb_addr[3]),
    .mc3_wb_data         (mc_wb_data[3]),
    .pclk                (pclk),
    .presetn             (presetn),
    .paddr               (12'h000),
    .psel                (1'b0),
    .penable             (1'b0),
    .pwrite              (1'b0),
    .pwdata              (32'h0),
    .pstrb               (4'h0),
    .pprot               (3'h0),
    .pready              (pready),
    .prdata              (prdata),
    .pslverr             (pslverr),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (17'h0),
    .scan_out            (scan_out)
  );

  // CONTROL OUTPUTS
  // APB4 reads pslverr only with pready, so it is judged only then
  logic [21:0] control;
  assign control = {cl_ready, mc_cmd_valid, mc_fill_req_valid, mc_fill_ready, mc_wb_valid, pready, pready & pslverr};

  int unknown_cycles = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("unknown control output at %0t ns: ready %b cmd %b fill_req %b fill_ready %b wb %b pready %b pslverr %b",
                 $time, cl_ready, mc_cmd_valid, mc_fill_req_valid, mc_fill_ready, mc_wb_valid, pready, pslverr);
      end
    end
  end

  // Judged from the fourth pclk cycle of reset, past both synchronizers
  initial begin
    #35;
    checking = 1'b1;
  end

  // Reset held 40 core cycles (four pclk cycles), then 300 cycles through the table initialization
  initial begin
    #40;
    rst_n = 1'b1;
    presetn = 1'b1;
    #300;
    if (unknown_cycles != 0) begin
      $error("RESET CHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end else if (cl_ready !== 4'b1111) begin
      $error("RESET CHECK FAIL: client ports not ready after initialization (%b)", cl_ready);
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
