--- a/rtl/top/ctc_regs.sv
+++ b/rtl/top/ctc_regs.sv
@@ -136,7 +136,10 @@
   assign status_write = decode & write & is_status;
 
   // STATUS
+  // The busy bits are registered beside idle, so a read sees all three from one cycle
   logic idle;
+  logic status_flush_busy;
+  logic status_clearing;
   logic sticky_opcode;
   logic sticky_noncompressible;
 
@@ -145,11 +148,13 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       idle <= 1'b0;
+      status_flush_busy <= 1'b0;
       flush_start <= 1'b0;
       sticky_opcode <= 1'b0;
       sticky_noncompressible <= 1'b0;
     end else begin
       idle <= (ports_empty == 4'b1111) & crossbar_empty & ~flush_busy & ~clearing;
+      status_flush_busy <= flush_busy;
       flush_start <= decode & write & is_control & write_data[0] & ~flush_busy;
 
       // A new error wins over a clear in the same cycle
@@ -190,6 +195,14 @@
     logic       clear_write;
     logic [4:0] clear_enable;
 
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        status_clearing <= 1'b0;
+      end else begin
+        status_clearing <= clearing;
+      end
+    end
+
     assign clear_write = decode & write & is_clear;
 
     for (genvar index = 0; index < 5; index++) begin : g_enable
@@ -267,6 +280,7 @@
       endcase
     end
   end else begin : g_no_clear
+    assign status_clearing = 1'b0;
     assign clear_check = 1'b0;
     assign clear_surface = 8'd0;
     assign clear_first = '0;
@@ -346,8 +360,8 @@
     if (is_status) begin
       read_value[0] = idle;
       read_value[1] = ready;
-      read_value[2] = flush_busy;
-      read_value[3] = clearing;
+      read_value[2] = status_flush_busy;
+      read_value[3] = status_clearing;
       read_value[8] = sticky_opcode;
       read_value[9] = sticky_noncompressible;
     end
@@ -389,12 +403,21 @@
   end
 
   // HANDSHAKE
+  // A core reset leaves an acknowledged access in CORE_ACK until the APB side drops its request,
+  // because the request synchronizer is not reset and the access would otherwise be taken again
+  // and its result reloaded while the APB side samples it
+  logic hold_answer;
+
+  assign hold_answer = (state == CORE_ACK) & request_sync;
+
   // The fast-clear revision holds a clear start in CORE_CLEAR until the engine has checked it
   if (ctc_variant_pkg::FAST_CLEAR) begin : g_clear_handshake
     always_ff @(posedge clk) begin
       if (!rst_n) begin
-        state <= CORE_IDLE;
-        acknowledge <= 1'b0;
+        if (!hold_answer) begin
+          state <= CORE_IDLE;
+          acknowledge <= 1'b0;
+        end
       end else begin
         case (state)
           CORE_IDLE: begin
@@ -437,8 +460,10 @@
   end else begin : g_handshake
     always_ff @(posedge clk) begin
       if (!rst_n) begin
-        state <= CORE_IDLE;
-        acknowledge <= 1'b0;
+        if (!hold_answer) begin
+          state <= CORE_IDLE;
+          acknowledge <= 1'b0;
+        end
       end else begin
         case (state)
           CORE_IDLE: begin
--- a/tb/ctc_tb.sv
+++ b/tb/ctc_tb.sv
@@ -3225,6 +3225,315 @@
       pass();
     endtask
 
+    // RUN: A CORE RESET AFTER THE ACKNOWLEDGE HAS REACHED THE APB SIDE
+    // Each kind of access is first timed without a reset, from the clk and pclk phase that every trial
+    // starts at, so that the trials follow the APB side's own latency. Its acknowledge is at the APB
+    // side's synchronizer output from two pclk edges before the access completes. In a trial rst_n
+    // falls 'offset' ns after that edge, presetn high, and stays low 3 to 9 clk periods. The access
+    // must still complete with pslverr 0 and, for a read, the data from before the reset. Kind k takes
+    // offsets from 0.25 + 0.4 (k mod 4) ns in steps of 1.6 ns, so that any four kinds in a row cover
+    // the cycle in steps of 0.4 ns.
+    //
+    // In the fast-clear revision the core handshake holds a clear start in a state of its own while
+    // the engine checks it. A clear start is reset at every point before its acknowledge reaches the
+    // APB side, where it may be refused, and must then complete and leave CLEAR_BUSY at 0. These
+    // starts find the clear registers at their reset values, since the engine checks every start.
+    localparam int ACKED_KINDS = 5;
+    localparam int ACKED_VERSION = 0;
+    localparam int ACKED_MASK_READ = 1;
+    localparam int ACKED_DESC_READ = 2;
+    localparam int ACKED_MASK_WRITE = 3;
+    localparam int ACKED_DESC_WRITE = 4;
+    localparam int ACKED_CLEAR_START = 5;
+    localparam string ACKED_KIND [6] = '{
+      "VERSION read", "hash mask read", "descriptor read", "hash mask write", "descriptor write", "clear start"};
+    localparam real EARLY_STEP = 2.0;
+    localparam int EARLY_LOW = 5;
+    localparam real PCLK_NS = 10.0;
+    localparam real ACKED_OFFSET_STEP = 1.6;
+    localparam int ACKED_LOW_FIRST = 3;
+    localparam int ACKED_LOW_LAST = 9;
+
+    int    acked_trials = 0;
+    int    acked_faults = 0;
+    string acked_first = "";
+
+    function bit acked_write(int kind);
+      return kind == ACKED_MASK_WRITE || kind == ACKED_DESC_WRITE || kind == ACKED_CLEAR_START;
+    endfunction
+
+    function logic [11:0] acked_address(int kind);
+      case (kind)
+        ACKED_VERSION: return REG_VERSION;
+        ACKED_MASK_READ: return hash_register(1, 1);
+        ACKED_DESC_READ: return desc_register(8'h5c, 1'b0);
+        ACKED_MASK_WRITE: return hash_register(2, 0);
+        ACKED_CLEAR_START: return REG_CLEAR_START;
+        default: return desc_register(8'h9d, 1'b1);
+      endcase
+    endfunction
+
+    // A register to be read holds a value other than its reset value, and a descriptor write has its
+    // low half staged. value is the data to write or the data that the read must return.
+    task acked_prepare(input int kind, output logic [31:0] value);
+      logic [63:0] entry;
+      value = {1'b0, 31'(rnd.next()) | 31'h0000_0100};
+      case (kind)
+        ACKED_VERSION: value = VERSION;
+        ACKED_MASK_READ: apb_write(acked_address(kind), value);
+        ACKED_DESC_READ: begin
+          entry = {rnd.next(), value};
+          write_descriptor(8'h5c, entry);
+        end
+        ACKED_MASK_WRITE: ;
+        default: apb_write(desc_register(8'h9d, 1'b0), rnd.next());
+      endcase
+    endtask
+
+
+    // The access starts at the first falling pclk edge of a frame. With low_cycles > 0 rst_n falls
+    // fall_ns after psel rises. done_ns is the time from psel rising to the pclk edge with pready.
+    task acked_access(input int kind, input logic [31:0] value, input int low_cycles, input real fall_ns,
+                      output real done_ns, output logic [31:0] data, output logic error);
+      bit  aborted;
+      real start_ns;
+      real now_ns;
+
+      wait_for_frame();
+      fork
+        apb_access(acked_write(kind), acked_address(kind), value, 4'hf, 1'b0, data, error, aborted);
+        begin
+          wait (psel === 1'b1);
+          now_ns = $realtime;
+          start_ns = now_ns;
+          do @(posedge pclk); while (pready !== 1'b1);
+          now_ns = $realtime;
+          done_ns = now_ns - start_ns;
+        end
+        begin
+          if (low_cycles > 0) begin
+            wait (psel === 1'b1);
+            #(fall_ns);
+            rst_n = 1'b0;
+            controllers_to_reset();
+            #(real'(low_cycles) * period_ns);
+            rst_n = 1'b1;
+            controller_reset = 1'b0;
+          end
+        end
+      join
+    endtask
+
+    task run_reset_acked();
+      real         settled_ns [ACKED_KINDS + 1];
+      real         done_ns;
+      real         offset;
+      real         fall_ns;
+      logic [31:0] value;
+      logic [31:0] data;
+      logic        error;
+      bit          flush;
+      bit          start;
+      string       label;
+      string       fault;
+
+      watchdog_limit = 400000;
+      start_bench();
+
+      // completion without a reset
+      for (int kind = 0; kind < ACKED_KINDS; kind++) begin
+        acked_prepare(kind, value);
+        acked_access(kind, value, 0, 0.0, settled_ns[kind], data, error);
+        if (error !== 1'b0) fail($sformatf("%s without a reset ended with pslverr", ACKED_KIND[kind]));
+        if (acked_write(kind)) void'(model.register_write(acked_address(kind), value, 4'hf, flush, start));
+        if (!acked_write(kind) && data !== value) begin
+          fail($sformatf("%s without a reset returned %h, expected %h", ACKED_KIND[kind], data, value));
+        end
+        $display("%s completes %0.1f ns after psel rises", ACKED_KIND[kind], settled_ns[kind]);
+      end
+
+      for (int kind = 0; kind < ACKED_KINDS; kind++) begin
+        for (int low = ACKED_LOW_FIRST; low <= ACKED_LOW_LAST; low++) begin
+          for (offset = 0.25 + 0.4 * real'(kind % 4); offset < PCLK_NS; offset += ACKED_OFFSET_STEP) begin
+            fall_ns = settled_ns[kind] - 2.0 * PCLK_NS + offset;
+            label = $sformatf("%s, rst_n low %0.2f ns after the acknowledge reached the APB side, for %0d cycles",
+                              ACKED_KIND[kind], offset, low);
+            acked_prepare(kind, value);
+            acked_access(kind, value, low, fall_ns, done_ns, data, error);
+            acked_trials++;
+            if (error !== 1'b0 || (!acked_write(kind) && data !== value)) begin
+              fault = $sformatf("%s: pslverr %b%s", label, error,
+                                acked_write(kind) ? "" : $sformatf(", read %h, expected %h", data, value));
+              $display("reset_acked fault: %s", fault);
+              if (acked_faults == 0) acked_first = fault;
+              acked_faults++;
+            end
+
+            // The monitor resets the model only for a reset of four clk edges or more
+            wait_ready();
+            clear_scoreboard();
+          end
+        end
+      end
+
+      // clear start, reset before its acknowledge reaches the APB side
+      if (HAS_CLEAR) begin
+        configure_surface(S_LOW);
+        write_clear(SURFACE_ID[S_LOW], region_of(S_LOW, mline_in_set(S_LOW, 90, 0)), 256, 4'd3);
+        if (model.start_refused()) fail("bench: the clear start would be refused");
+        void'(model.register_write(REG_CLEAR_START, 32'h0000_0001, 4'hf, flush, start));
+        if (start) on_clear_started();
+        acked_access(ACKED_CLEAR_START, 32'h0000_0001, 0, 0.0, settled_ns[ACKED_CLEAR_START], data, error);
+        if (error !== 1'b0) fail("clear start without a reset ended with pslverr");
+        clear_settled();
+        $display("clear start completes %0.1f ns after psel rises", settled_ns[ACKED_CLEAR_START]);
+
+        for (offset = EARLY_STEP; offset < settled_ns[ACKED_CLEAR_START] - 2.0 * PCLK_NS; offset += EARLY_STEP) begin
+          label = $sformatf("clear start, rst_n low %0.2f ns after psel rises, for %0d cycles", offset, EARLY_LOW);
+          acked_access(ACKED_CLEAR_START, 32'h0000_0001, EARLY_LOW, offset, done_ns, data, error);
+          acked_trials++;
+          wait_ready();
+          clear_scoreboard();
+          apb_read(REG_STATUS, data, error);
+          if (error !== 1'b0 || data[STATUS_CLEAR_BUSY] !== 1'b0) begin
+            fault = $sformatf("%s: STATUS read %h, pslverr %b", label, data, error);
+            $display("reset_acked fault: %s", fault);
+            if (acked_faults == 0) acked_first = fault;
+            acked_faults++;
+          end
+        end
+      end
+
+      if (acked_faults != 0) begin
+        fail($sformatf("%0d of %0d accesses failed across a core reset, the first: %s", acked_faults, acked_trials,
+                       acked_first));
+      end
+      check_status(1, 0);
+      pass();
+    endtask
+
+    // RUN: STATUS ONCE A FLUSH OF A QUIET BLOCK HAS ENDED
+    // No client traffic, and 0 to 3 dirty lines of one slice in its last sets, which the walk reaches
+    // last, so that each write-back after the first waits for the one before. CTRL.FLUSH is written
+    // and STATUS read back to back until FLUSH_BUSY is 0. The write-backs are held for IDLE_HOLD +
+    // 'delay' clk cycles once offered, and the reads start 'gap' pclk cycles after the write. The gaps
+    // span one read and the delays one pclk period, so that with dirty lines the walk ends in every
+    // clk cycle of a read over the sweep. Every read with FLUSH_BUSY and CLEAR_BUSY at 0 must show IDLE.
+    //
+    // A read that follows the write at once is taken at the same edge as one a cycle later, because
+    // the APB side waits for the write's acknowledge to fall, so the gaps start at 1. A hold of up to
+    // 2 cycles ends within the walk's own last cycles and moves nothing.
+    localparam int IDLE_HOLD = 4;
+
+    int    idle_flushes = 0;
+    int    idle_faults = 0;
+    string idle_first = "";
+
+    task flush_polled(input int dirty, input int gap, input int delay, input int round);
+      logic [1:0]  channel;
+      logic [35:0] line;
+      logic [4:0]  nibble;
+      logic [31:0] data;
+      logic [31:0] expected;
+      logic [31:0] exact;
+      logic        error;
+      logic        expected_error;
+      bit          aborted;
+      int          polls;
+      string       label;
+      string       fault;
+
+      channel = 2'(round % 4);
+      for (int i = 0; i < dirty; i++) begin
+        line = mline_in_set(S_WIDE, SETS - 1 - i, round % 5);
+        nibble = 5'(7 * round + 3 * i);
+        single(i, S_WIDE, channel, line, nibble, other_format(model.state_of(channel, line, nibble)), 4'b1111);
+      end
+      wait_quiet();
+
+      label = $sformatf("flush with %0d dirty lines in slice %0d, write-backs held %0d cycles", dirty, channel,
+                        dirty == 0 ? 0 : IDLE_HOLD + delay);
+      label = $sformatf("%s, reads from %0d pclk cycles after the write", label, gap);
+      idle_flushes++;
+      wb_hold = dirty == 0 ? 4'd0 : 4'hf;
+      fork
+        begin
+          apb_write(REG_CTRL, 32'h0000_0001);
+          repeat (gap) @(negedge pclk);
+          polls = 0;
+          do begin
+            apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, 1'b1, data, error, aborted);
+            polls++;
+            if (polls > 200) fail($sformatf("%s: FLUSH_BUSY still 1 after %0d reads", label, polls));
+            model.register_read(REG_STATUS, expected, exact, expected_error);
+            expected[STATUS_IDLE] = 1'b1;
+            expected[STATUS_READY] = 1'b1;
+            if (error !== 1'b0) fail($sformatf("%s: STATUS read ended with pslverr", label));
+            if (data[STATUS_READY] !== 1'b1) fail($sformatf("%s: STATUS reads %h", label, data));
+            if (data[STATUS_FLUSH_BUSY] === 1'b1 && data[STATUS_IDLE] !== 1'b0) begin
+              fail($sformatf("%s: STATUS reads %h, IDLE beside FLUSH_BUSY", label, data));
+            end
+            if (data[STATUS_FLUSH_BUSY] === 1'b0 && data[STATUS_CLEAR_BUSY] === 1'b0 && data !== expected) begin
+              fault = $sformatf("%s: read %0d shows FLUSH_BUSY 0 and reads %h, expected %h", label, polls, data,
+                                expected);
+              $display("flush_idle fault: %s", fault);
+              if (idle_faults == 0) idle_first = fault;
+              idle_faults++;
+            end
+          end while (data[STATUS_FLUSH_BUSY] !== 1'b0);
+        end
+        begin
+          if (dirty != 0) begin
+            wait (mc_wb_valid != 4'd0);
+            cycles(IDLE_HOLD + delay);
+          end
+          wb_hold = 4'd0;
+        end
+      join
+      wait_quiet();
+    endtask
+
+    task run_flush_idle();
+      logic [31:0] data;
+      logic        error;
+      bit          aborted;
+      longint      first_cycle;
+      int          gaps;
+      int          delays;
+      int          round;
+
+      watchdog_limit = 300000;
+      start_bench();
+      configure_surface(S_WIDE);
+      track_cache = 1'b1;
+
+      // length of a STATUS read back to back
+      apb_read(REG_STATUS, data, error);
+      first_cycle = apb_begin_cycle;
+      apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, 1'b1, data, error, aborted);
+      gaps = int'($ceil(real'(apb_begin_cycle - first_cycle) * period_ns / PCLK_NS - 0.01));
+      delays = int'($ceil(PCLK_NS / period_ns - 0.01));
+      $display("a STATUS read takes %0d clk cycles back to back: %0d gaps, %0d delays", apb_begin_cycle - first_cycle,
+               gaps, delays);
+
+      round = 0;
+      for (int dirty = 0; dirty <= 3; dirty++) begin
+        for (int gap = 1; gap <= gaps; gap++) begin
+          for (int delay = 0; delay < (dirty == 0 ? 1 : delays); delay++) begin
+            flush_polled(dirty, gap, delay, round);
+            round++;
+          end
+        end
+      end
+
+      if (idle_faults != 0) begin
+        fail($sformatf("%0d of %0d flushes read IDLE 0 with FLUSH_BUSY 0, the first: %s", idle_faults, idle_flushes,
+                       idle_first));
+      end
+      check_status(1, 0);
+      pass();
+    endtask
+
     // RUN: HITS STREAMED FROM ONE PORT AND FROM FOUR
     localparam int STREAM_LINES = 64;
     localparam int STREAM_REQUESTS = 1800;
@@ -5139,10 +5448,17 @@
 
   bench_sequence runs;
 
+  // Runs added after the release stand in a list of their own, so that the change that adds them
+  // also applies over the APB reset ECO's bench, which extends RUN_NAMES
+  localparam string ADDED_RUN_NAMES [2] = '{"reset_acked", "flush_idle"};
+
   function automatic bit known_run(string name);
     foreach (RUN_NAMES[i]) begin
       if (RUN_NAMES[i] == name) return 1'b1;
     end
+    foreach (ADDED_RUN_NAMES[i]) begin
+      if (ADDED_RUN_NAMES[i] == name) return 1'b1;
+    end
     return 1'b0;
   endfunction
 
@@ -5345,11 +5661,13 @@
         "registers": runs.run_registers();
         "flush": runs.run_flush();
         "core_reset": runs.run_core_reset();
+        "reset_acked": runs.run_reset_acked();
         "apb_reset": runs.run_apb_reset();
         "random": runs.run_random();
         "set_race": runs.run_set_race();
         "replay_room": runs.run_replay_room();
         "flush_miss": runs.run_flush_miss();
+        "flush_idle": runs.run_flush_idle();
         "port_stream": runs.run_port_stream();
         "clear_lines": runs.run_clear_lines();
         "clear_order": runs.run_clear_order();
