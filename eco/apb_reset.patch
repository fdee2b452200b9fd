diff -ru a/rtl/top/ctc_apb.sv b/rtl/top/ctc_apb.sv
--- a/rtl/top/ctc_apb.sv
+++ b/rtl/top/ctc_apb.sv
@@ -7,6 +7,7 @@
   // APB
   input  logic [11:2] paddr,
   input  logic        psel,
+  input  logic        penable,
   input  logic        pwrite,
   input  logic [31:0] pwdata,
   input  logic [3:0]  pstrb,
@@ -37,14 +38,31 @@
   typedef enum logic [1:0] {
     APB_IDLE,
     APB_WAIT,       // request high, waiting for the acknowledge
-    APB_DONE        // pready high
+    APB_DONE,       // pready high
+    APB_DROPPED     // request high, the master has left the access
   } apb_state_t;
 
   apb_state_t state;
+  logic       offered;
+  logic       armed;          // the access phase was seen at the last edge
   logic       start;
 
-  // A new request waits for the acknowledge of the previous one to fall, also after an APB reset
-  assign start = (state == APB_IDLE) & psel & ~acknowledge_sync;
+  // An access is taken at the second edge of its access phase, once the acknowledge of the previous
+  // one has fallen, and completed only while the master still holds it. presetn reaches this logic
+  // two edges late through its synchronizer, and the master may see a short pulse one edge before
+  // this side does, so an access that began in the first cycle after such a pulse is not taken
+  // before that reset has acted here. An access that the master leaves, also for a reset that this
+  // side never sees, finishes its handshake without pready.
+  assign offered = (state == APB_IDLE) & psel & penable & ~acknowledge_sync;
+  assign start = offered & armed;
+
+  always_ff @(posedge pclk) begin
+    if (!presetn) begin
+      armed <= 1'b0;
+    end else begin
+      armed <= offered & ~armed;
+    end
+  end
 
   always_ff @(posedge pclk) begin
     if (!presetn) begin
@@ -64,10 +82,18 @@
         APB_WAIT: begin
           if (acknowledge_sync) begin
             request <= 1'b0;
-            pready <= 1'b1;
+            pready <= psel & penable;
             prdata <= result_data;
             pslverr <= result_error;
             state <= APB_DONE;
+          end else if (!(psel & penable)) begin
+            state <= APB_DROPPED;
+          end
+        end
+        APB_DROPPED: begin
+          if (acknowledge_sync) begin
+            request <= 1'b0;
+            state <= APB_IDLE;
           end
         end
         default: begin
diff -ru a/rtl/top/ctc_top.sv b/rtl/top/ctc_top.sv
--- a/rtl/top/ctc_top.sv
+++ b/rtl/top/ctc_top.sv
@@ -129,6 +129,7 @@
     .scan_en          (scan_en),
     .paddr            (paddr[11:2]),
     .psel             (psel),
+    .penable          (penable),
     .pwrite           (pwrite),
     .pwdata           (pwdata),
     .pstrb            (pstrb),
@@ -145,10 +146,9 @@
     .result_error     (result_error)
   );
 
-  // An access starts on psel alone, so that one left in its access phase by an APB reset still completes
   logic unused_apb;
 
-  assign unused_apb = penable ^ (^pprot) ^ (^paddr[1:0]);
+  assign unused_apb = (^pprot) ^ (^paddr[1:0]);
 
   // CORE REGISTERS
   logic                      ready_next;
diff -ru a/tb/ctc_tb.sv b/tb/ctc_tb.sv
--- a/tb/ctc_tb.sv
+++ b/tb/ctc_tb.sv
@@ -3440,11 +3440,11 @@
 
     // Slice c stalls: eight misses with their fills held and a ninth line behind them. Its input
     // register still takes one more transfer, so a blocked slice must be sent two clear commands.
-    task block_slice(input int channel, input int first_set);
+    task block_slice(input int channel, input int first_set, input int row = 1);
       int waited;
       fill_hold[channel] = 1'b1;
       for (int k = 0; k < 9; k++) begin
-        send_line(1 + k % 3, S_WIDE, 2'(channel), mline_in_set(S_WIDE, first_set + k, 1), 5'(k), REQ_READ, 4'b1111);
+        send_line(1 + k % 3, S_WIDE, 2'(channel), mline_in_set(S_WIDE, first_set + k, row), 5'(k), REQ_READ, 4'b1111);
       end
       waited = 0;
       while (fill_queue[channel].size() < MISS_ENTRIES) begin
@@ -4877,6 +4877,317 @@
       pass();
     endtask
 
+    // RUN: SHORT APB RESET PULSES AROUND AN ACCESS
+    // Access A is driven from negedge 0, so edge 1 is its setup edge, and B, a read of HASH_MASK_2_1,
+    // follows it. presetn falls at negedge 'position' and is low at 'length' pclk edges. The master is
+    // reset with the slave: psel and penable are 0 while presetn is low, an access in progress is
+    // dropped, and the next access goes out at the negedge at which presetn rises.
+    //
+    // A missed pulse is low from negedge 'position' to 1 ns before the next edge. No edge samples it,
+    // so the slave is never reset, but skew or a metastable first stage can let the master's own reset
+    // see it. The master then holds psel and penable at 0 for edge position + 1, drops any access on
+    // the bus, and puts the next access out at the following negedge.
+    //
+    // A late pulse is seen by the master at edge position + 1 as above, and by the slave's synchronizer
+    // one edge later, so presetn is low at edge position + 2 alone. The next access goes out while
+    // presetn is low and reaches its access phase one edge before the slave's reset acts.
+    localparam int PULSE_KINDS = 4;
+    localparam int PULSE_READ = 0;
+    localparam int PULSE_WRITE = 1;
+    localparam int PULSE_LONG_CLEAR = 2;
+    localparam int PULSE_SHORT_CLEAR = 3;
+    localparam string PULSE_KIND [PULSE_KINDS] = '{
+      "descriptor read", "hash mask write", "long clear start", "short clear start"};
+
+    bit          access_write [2];
+    logic [11:0] access_address [2];
+    logic [31:0] access_data [2];
+    bit          access_done [2];
+    bit          access_dropped [2];
+    int          access_edge [2];
+    logic [31:0] access_read [2];
+    logic        access_error [2];
+    string       pulse_label = "";
+    int          pulse_cases = 0;
+    int          pulse_faults = 0;
+    string       first_fault = "";
+    int          long_clears = 0;
+    int          short_clears = 0;
+
+    // Faults are collected over the sweep and the run fails at its end, so that one run lists every
+    // case that breaks
+    function void pulse_fault(string text);
+      $display("apb_pulse fault: %s: %s", pulse_label, text);
+      if (pulse_faults == 0) first_fault = $sformatf("%s: %s", pulse_label, text);
+      pulse_faults++;
+    endfunction
+
+    task pulse_accesses(input int length, input int position, input bit missed, input bit late);
+      int  t;
+      int  index;
+      int  phase;      // 0 no access on the bus, 1 setup, 2 access phase
+      int  waited;
+      int  first_low;
+      bit  low;
+      bit  glitch;
+      bit  hold;       // psel and penable at 0 from the master's own reset
+
+      for (int i = 0; i < 2; i++) begin
+        access_done[i] = 1'b0;
+        access_dropped[i] = 1'b0;
+        access_edge[i] = 0;
+        access_read[i] = 'x;
+        access_error[i] = 'x;
+      end
+      index = 0;
+      phase = 0;
+      waited = 0;
+      first_low = late ? position + 1 : position;
+      t = position < 0 ? position : 0;
+      @(negedge pclk);
+      while (index < 2 || t < first_low + length) begin
+        low = t >= first_low && t < first_low + length;
+        glitch = missed && t == position;
+        hold = late ? t == position : low || glitch;
+        presetn = !low;
+        if (index < 2) begin
+          if (hold) begin
+            psel = 1'b0;
+            penable = 1'b0;
+            if (phase != 0) begin
+              access_dropped[index] = 1'b1;
+              index++;
+              phase = 0;
+            end
+          end else if (phase == 1) begin
+            penable = 1'b1;
+            phase = 2;
+          end else if (phase == 0 && (t >= 0 || index > 0)) begin
+            psel = 1'b1;
+            penable = 1'b0;
+            pwrite = access_write[index];
+            paddr = access_address[index];
+            pwdata = access_write[index] ? access_data[index] : rnd.next();
+            pstrb = access_write[index] ? 4'hf : 4'h0;
+            pprot = 3'(rnd.below(8));
+            waited = 0;
+            phase = 1;
+          end
+        end
+
+        // pulse between two edges
+        if (glitch) begin
+          presetn = 1'b0;
+          #4.0 presetn = 1'b1;
+        end
+
+        @(posedge pclk);
+        if (phase == 2 && presetn) begin
+          if ($isunknown(pready)) fail($sformatf("%s: pready is unknown", pulse_label));
+          if (pready) begin
+            access_done[index] = 1'b1;
+            access_edge[index] = t + 1;
+            access_read[index] = prdata;
+            access_error[index] = pslverr;
+            if ($isunknown(pslverr) || !access_write[index] && $isunknown(prdata)) begin
+              fail($sformatf("%s: access %0d completed with unknown bits", pulse_label, index));
+            end
+            index++;
+            phase = 0;
+          end else begin
+            waited++;
+            if (waited > apb_timeout) fail($sformatf("%s: access %0d did not complete", pulse_label, index));
+          end
+        end
+        @(negedge pclk);
+        t++;
+      end
+      psel = 1'b0;
+      penable = 1'b0;
+      presetn = 1'b1;
+      if (access_dropped[1]) fail($sformatf("bench: %s: the pulse dropped the next read", pulse_label));
+    endtask
+
+    task pulse_case(input int kind, input int length, input int position, input bit missed, input bit late,
+                    output int finish);
+      request_t       probe_request;
+      clear_command_t probe;
+      logic [35:0]    line;
+      logic [31:0]    expected [2];
+      logic           expected_error [2];
+      logic [31:0]    exact;
+      logic [31:0]    old_mask;
+      logic [31:0]    data;
+      logic           error;
+      bit             flush;
+      bit             start;
+      bit             took;
+
+      if (missed) pulse_label = $sformatf("%s, pulse before edge %0d missed by the slave", PULSE_KIND[kind], position + 1);
+      else if (late) pulse_label = $sformatf("%s, pulse at edge %0d seen one edge late by the slave", PULSE_KIND[kind], position + 1);
+      else if (length == 0) pulse_label = $sformatf("%s without a pulse", PULSE_KIND[kind]);
+      else if (length == 1) pulse_label = $sformatf("%s, presetn low at edge %0d", PULSE_KIND[kind], position + 1);
+      else pulse_label = $sformatf("%s, presetn low at edges %0d and %0d", PULSE_KIND[kind], position + 1, position + 2);
+      pulse_cases++;
+
+      access_write[1] = 1'b0;
+      access_address[1] = hash_register(2, 1);
+      access_data[1] = 32'd0;
+      model.register_read(access_address[1], expected[1], exact, expected_error[1]);
+
+      // access A
+      access_write[0] = kind != PULSE_READ;
+      access_data[0] = 32'd0;
+      case (kind)
+        PULSE_READ: begin
+          access_address[0] = desc_register(SURFACE_ID[S_WIDE], 1'b0);
+          model.register_read(access_address[0], expected[0], exact, expected_error[0]);
+        end
+        PULSE_WRITE: begin
+          access_address[0] = hash_register(3, 0);
+          old_mask = {1'b0, model.hash_mask[3][0]};
+          do access_data[0] = {1'b0, 31'(rnd.next())};
+          while (access_data[0] == old_mask || access_data[0] == expected[1]);
+          expected[0] = 32'd0;
+          expected_error[0] = 1'b0;
+        end
+        default: begin
+          // every case clears lines not touched before, so no state equals the code
+          if (kind == PULSE_LONG_CLEAR) begin
+            line = mline_in_set(S_LOW, 2 * long_clears, 0);
+            block_slice(1, 9 * (long_clears % 14), 2 + long_clears / 14);
+            write_clear(SURFACE_ID[S_LOW], region_of(S_LOW, line), 256, 4'd5);
+            long_clears++;
+          end else begin
+            line = mline_in_set(S_LOW, 64 + short_clears, 0);
+            write_clear(SURFACE_ID[S_LOW], region_of(S_LOW, line) + 33'd12, 40, 4'd3);
+            short_clears++;
+          end
+          access_address[0] = REG_CLEAR_START;
+          access_data[0] = 32'h0000_0001;
+          expected[0] = 32'd0;
+          expected_error[0] = model.register_write(REG_CLEAR_START, access_data[0], 4'hf, flush, start);
+          if (expected_error[0] !== 1'b0) fail($sformatf("bench: %s would be refused", pulse_label));
+          on_clear_started();
+        end
+      endcase
+
+      pulse_accesses(length, position, missed, late);
+      finish = access_edge[0];
+
+      // results of A and B
+      for (int i = 0; i < 2; i++) begin
+        if (!access_done[i]) continue;
+        if (access_error[i] !== expected_error[i]) begin
+          pulse_fault($sformatf("%s completed with pslverr %b", i == 0 ? PULSE_KIND[kind] : "the next read",
+                                access_error[i]));
+        end else if (!access_write[i] && access_read[i] !== expected[i]) begin
+          pulse_fault($sformatf("%s of %h returned %h, expected %h", i == 0 ? PULSE_KIND[kind] : "the next read",
+                                access_address[i], access_read[i], expected[i]));
+        end
+      end
+
+      // what A changed
+      if (kind == PULSE_WRITE) begin
+        apb_read(access_address[0], data, error);
+        if (error) fail($sformatf("%s: read back of the mask ended with pslverr", pulse_label));
+        took = data === access_data[0];
+        if (!took && data !== old_mask) begin
+          pulse_fault($sformatf("the mask reads %h after a write of %h over %h", data, access_data[0], old_mask));
+        end
+        if (access_done[0] && !access_error[0] && !took) pulse_fault("the completed write left the old mask");
+        if (access_done[0] && access_error[0] && took) pulse_fault("the refused write changed the mask");
+        model.hash_mask[3][0] = data[30:0];
+      end
+
+      if (kind == PULSE_LONG_CLEAR || kind == PULSE_SHORT_CLEAR) begin
+        // Slice 1 is blocked for the long clear, so CLEAR_BUSY tells whether it started. The short
+        // one is over by then, and a read of its first data line tells.
+        status_paused = 1'b1;
+        apb_read(REG_STATUS, data, error);
+        status_paused = 1'b0;
+        if (error) fail($sformatf("%s: STATUS read ended with pslverr", pulse_label));
+        took = data[STATUS_CLEAR_BUSY];
+        if (kind == PULSE_SHORT_CLEAR && !took) begin
+          probe = model.pending_commands[0];
+          probe_request = make_request(S_LOW, probe.channel, probe.mline, probe.first, REQ_READ, 4'b1111);
+          probe_request.txn = next_txn(0);
+          probe_txn = probe_request.txn;
+          probe_command = '0;
+          send_queue[0].push_back(probe_request);
+          wait_quiet();
+          if (probe_command.txn != probe_txn) fail($sformatf("%s: the probe read got no command", pulse_label));
+          took = probe_command.state == 4'd3;
+        end
+        if (access_done[0] && !access_error[0] && !took) pulse_fault("the accepted start cleared nothing");
+        if (access_done[0] && access_error[0] && took) pulse_fault("the refused start cleared its lines");
+        if (!took) begin
+          model.clear_pending = 1'b0;
+          model.clear_busy = 1'b0;
+          model.pending_commands.delete();
+        end
+        fill_hold[1] = 1'b0;
+        if (took) wait_clear_done();
+        if (kind == PULSE_LONG_CLEAR) read_lines(S_LOW, line, 2, 0, 7);
+        else read_lines(S_LOW, line, 1, 2, 13);
+      end
+    endtask
+
+    task run_apb_pulse();
+      int kinds;
+      int finish [PULSE_KINDS];
+      int unused;
+      int missed_faults;
+      int late_faults;
+
+      watchdog_limit = 100000;
+      start_bench();
+      configure_surface(S_LOW);
+      configure_surface(S_WIDE);
+      apb_write(hash_register(2, 1), {1'b0, HASH_MASK[5]});
+      apb_write(hash_register(3, 0), {1'b0, HASH_MASK[6]});
+      read_lines(S_LOW, mline_in_set(S_LOW, 120, 0), 1, 0, 3);
+
+      // the base revision has no clear engine
+      kinds = HAS_CLEAR ? PULSE_KINDS : PULSE_LONG_CLEAR;
+      for (int kind = 0; kind < kinds; kind++) begin
+        pulse_case(kind, 0, 0, 1'b0, 1'b0, finish[kind]);
+        $display("%s completes at pclk edge %0d without a pulse", PULSE_KIND[kind], finish[kind]);
+        for (int length = 1; length <= 2; length++) begin
+          for (int position = -(length + 2); position <= finish[kind]; position++) begin
+            pulse_case(kind, length, position, 1'b0, 1'b0, unused);
+          end
+        end
+      end
+
+      // pulses missed by the slave, from the setup edge to the completion edge
+      missed_faults = pulse_faults;
+      for (int kind = 0; kind < kinds; kind++) begin
+        for (int position = 0; position < finish[kind]; position++) begin
+          pulse_case(kind, 0, position, 1'b1, 1'b0, unused);
+        end
+      end
+      missed_faults = pulse_faults - missed_faults;
+
+      // One-edge pulses that the slave sees one edge late, from the edge before setup to the completion
+      // edge. Earlier pulses leave the master idle until A's setup and repeat cases of the first sweep.
+      late_faults = pulse_faults;
+      for (int kind = 0; kind < kinds; kind++) begin
+        for (int position = -1; position < finish[kind]; position++) begin
+          pulse_case(kind, 1, position, 1'b0, 1'b1, unused);
+        end
+      end
+      late_faults = pulse_faults - late_faults;
+
+      if (pulse_faults != 0) begin
+        fail($sformatf("%0d faults in %0d cases (%0d with pulses missed by the slave, %0d with late ones), the first: %s",
+                       pulse_faults, pulse_cases, missed_faults, late_faults, first_fault));
+      end
+
+      flush_and_check();
+      pass();
+    endtask
+
     // RUN: CLEARS ALONE AND BESIDE THE SATURATED WORKLOAD (DR17)
     // A clear of 16,384 data lines of port 0's surface, 4,096 a slice, runs alone on lines that are
     // not cached and again on the same lines, now cached. The workload's saturated traffic then
@@ -5131,11 +5442,11 @@
 
   // RUN SELECTION
   // +test takes one run or a comma-separated list, which one simulation runs in turn
-  localparam int RUNS = 22;
+  localparam int RUNS = 23;
   localparam string RUN_NAMES [RUNS] = '{
     "workload", "latency", "misses", "tables", "evict", "crossbar", "opcodes", "registers", "flush", "core_reset",
     "apb_reset", "random", "set_race", "replay_room", "flush_miss", "port_stream", "clear_lines", "clear_order",
-    "clear_start", "clear_errors", "clear_reset", "clear_traffic"};
+    "clear_start", "clear_errors", "clear_reset", "clear_traffic", "apb_pulse"};
 
   bench_sequence runs;
 
@@ -5357,6 +5668,7 @@
         "clear_errors": runs.run_clear_errors();
         "clear_reset": runs.run_clear_reset();
         "clear_traffic": runs.run_clear_traffic();
+        "apb_pulse": runs.run_apb_pulse();
       endcase
     end
     $display("BENCH PASS");
