// Scan shift through every chain of a stitched slice netlist, or of the top's with CTC_TOP defined.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef CTC_TOP
  localparam int Chains = 17;
`else
  localparam int Chains = 4;
`endif
  localparam int Margin = 256;
  localparam int MaxLength = 4000;
  localparam int MaxCycles = MaxLength + Margin;
  localparam int ReportLimit = 5;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  always #5 clk = ~clk;

  // DESIGN
  // Functional inputs rest at 0 and resets stay released. Both clocks of the top run from one source.
`ifdef CTC_TOP
  ctc_top dut (
    .clk                (clk),
    .pclk               (clk),
    .rst_n              (1'b1),
    .presetn            (1'b1),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cl0_valid          (1'b0),
    .cl0_req            ('0),
    .cl1_valid          (1'b0),
    .cl1_req            ('0),
    .cl2_valid          (1'b0),
    .cl2_req            ('0),
    .cl3_valid          (1'b0),
    .cl3_req            ('0),
    .mc0_cmd_credit     (1'b0),
    .mc0_fill_req_ready (1'b0),
    .mc0_fill_valid     (1'b0),
    .mc0_fill_data      ('0),
    .mc0_wb_ready       (1'b0),
    .mc1_cmd_credit     (1'b0),
    .mc1_fill_req_ready (1'b0),
    .mc1_fill_valid     (1'b0),
    .mc1_fill_data      ('0),
    .mc1_wb_ready       (1'b0),
    .mc2_cmd_credit     (1'b0),
    .mc2_fill_req_ready (1'b0),
    .mc2_fill_valid     (1'b0),
    .mc2_fill_data      ('0),
    .mc2_wb_ready       (1'b0),
    .mc3_cmd_credit     (1'b0),
    .mc3_fill_req_ready (1'b0),
    .mc3_fill_valid     (1'b0),
    .mc3_fill_data      ('0),
    .mc3_wb_ready       (1'b0),
    .paddr              ('0),
    .psel               (1'b0),
    .penable            (1'b0),
    .pwrite             (1'b0),
    .pwdata             ('0),
    .pstrb              ('0),
    .pprot              ('0)
  );
`else
  ctc_slice dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .xb_valid          (1'b0),
    .xb_data           ('0),
    .mc_cmd_credit     (1'b0),
    .mc_fill_req_ready (1'b0),
    .mc_fill_valid     (1'b0),
    .mc_fill_data      ('0),
    .mc_wb_ready       (1'b0)
  );
`endif

  // EXPECTED LENGTHS
  int length [Chains];
  int longest = 0;

  task automatic read_lengths();
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN CHECK FAIL: no expected length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (length[chain] < 1 || length[chain] > MaxLength) begin
        $fatal(1, "SCAN CHECK FAIL: expected length %0d of chain %0d outside 1 to %0d", length[chain], chain, MaxLength);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, away from the zero-delay capture edge.
  // The bit driven at falling edge n must reach scan_out by falling edge n + length.
  bit   sent [Chains][MaxCycles];
  logic seen [Chains][MaxCycles];
  int   cycles;

  initial begin
    read_lengths();
    cycles = longest + Margin;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    judge();
    $finish;
  end

  // CHECK
  function automatic bit follows(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The polarity is taken from the first bit after the fill, and every later bit must agree with it
  task automatic judge();
    int failed = 0;
    string lengths = "";
    for (int chain = 0; chain < Chains; chain++) begin
      int unknown = 0;
      int mismatched = 0;
      bit inverted = seen[chain][length[chain]] ^ sent[chain][0];
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic expected = sent[chain][cycle - length[chain]] ^ inverted;
        if (seen[chain][cycle] !== expected) begin
          if ($isunknown(seen[chain][cycle])) begin
            unknown++;
          end else begin
            mismatched++;
          end
          if (unknown + mismatched <= ReportLimit) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen[chain][cycle], expected);
          end
        end
      end
      if (unknown + mismatched > 0) begin
        failed++;
        $error("SCAN CHECK FAIL: chain %0d, expected %0d flops: %0d unknown and %0d wrong of %0d bits after the fill",
               chain, length[chain], unknown, mismatched, cycles - length[chain]);
        diagnose(chain);
      end else begin
        $display("SCAN CHECK chain %0d: %0d flops, %s, %0d bits compared", chain, length[chain],
                 inverted ? "inverted" : "true", cycles - length[chain]);
      end
      lengths = {lengths, $sformatf(" %0d", length[chain])};
    end
    if (failed == 0) begin
      $display("SCAN CHECK PASS: %0d chains, lengths%s", Chains, lengths);
    end else begin
      $error("SCAN CHECK FAIL: %0d of %0d chains", failed, Chains);
    end
  endtask

  // Looks for the delay at which a failing chain does follow its input
  task automatic diagnose(int chain);
    for (int delay = 1; delay < cycles - Margin / 2; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (follows(chain, delay, 1'(inverted))) begin
          $display("chain %0d follows its input %s after %0d cycles", chain, inverted ? "inverted" : "true", delay);
          return;
        end
      end
    end
    $display("chain %0d follows its input at no delay from 1 to %0d cycles", chain, cycles - Margin / 2 - 1);
  endtask

endmodule
