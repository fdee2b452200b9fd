`timescale 1ns/1ps

module ctc_tb;

  import ctc_ref_model::*;

  // RANDOM NUMBERS
  // Own generator, so that a reseeded $urandom does not move the traffic
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 64'd0) state = 64'd1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int count);
      bit [31:0] value;
      value = next();
      return int'(value % 32'(count));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // CLOCKS AND RESETS
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = 17'd0;
  wire  [16:0] scan_out;

  logic [3:0]  cl_valid = 4'd0;
  wire  [3:0]  cl_ready;
  logic [79:0] cl_req [4];

  wire  [3:0]   mc_cmd_valid;
  wire  [83:0]  mc_cmd [4];
  logic [3:0]   mc_cmd_credit = 4'd0;
  wire  [3:0]   mc_fill_req_valid;
  logic [3:0]   mc_fill_req_ready = 4'd0;
  wire  [35:0]  mc_fill_req_addr [4];
  logic [3:0]   mc_fill_valid = 4'd0;
  wire  [3:0]   mc_fill_ready;
  logic [127:0] mc_fill_data [4];
  wire  [3:0]   mc_wb_valid;
  logic [3:0]   mc_wb_ready = 4'd0;
  wire  [35:0]  mc_wb_addr [4];
  wire  [127:0] mc_wb_data [4];

  logic [11:0] paddr = 12'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  logic [3:0]  pstrb = 4'd0;
  logic [2:0]  pprot = 3'd0;
  wire         pready;
  wire  [31:0] prdata;
  wire         pslverr;

  ctc_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .cl0_valid           (cl_valid[0]),
    .cl0_ready           (cl_ready[0]),
    .cl0_req             (cl_req[0]),
    .cl1_valid           (cl_valid[1]),
    .cl1_ready           (cl_ready[1]),
    .cl1_req             (cl_req[1]),
    .cl2_valid           (cl_valid[2]),
    .cl2_ready           (cl_ready[2]),
    .cl2_req             (cl_req[2]),
    .cl3_valid           (cl_valid[3]),
    .cl3_ready           (cl_ready[3]),
    .cl3_req             (cl_req[3]),
    .mc0_cmd_valid       (mc_cmd_valid[0]),
    .mc0_cmd             (mc_cmd[0]),
    .mc0_cmd_credit      (mc_cmd_credit[0]),
    .mc0_fill_req_valid  (mc_fill_req_valid[0]),
    .mc0_fill_req_ready  (mc_fill_req_ready[0]),
    .mc0_fill_req_addr   (mc_fill_req_addr[0]),
    .mc0_fill_valid      (mc_fill_valid[0]),
    .mc0_fill_ready      (mc_fill_ready[0]),
    .mc0_fill_data       (mc_fill_data[0]),
    .mc0_wb_valid        (mc_wb_valid[0]),
    .mc0_wb_ready        (mc_wb_ready[0]),
    .mc0_wb_addr         (mc_wb_addr[0]),
    .mc0_wb_data         (mc_wb_data[0]),
    .mc1_cmd_valid       (mc_cmd_valid[1]),
    .mc1_cmd             (mc_cmd[1]),
    .mc1_cmd_credit      (mc_cmd_credit[1]),
    .mc1_fill_req_valid  (mc_fill_req_valid[1]),
    .mc1_fill_req_ready  (mc_fill_req_ready[1]),
    .mc1_fill_req_addr   (mc_fill_req_addr[1]),
    .mc1_fill_valid      (mc_fill_valid[1]),
    .mc1_fill_ready      (mc_fill_ready[1]),
    .mc1_fill_data       (mc_fill_data[1]),
    .mc1_wb_valid        (mc_wb_valid[1]),
    .mc1_wb_ready        (mc_wb_ready[1]),
    .mc1_wb_addr         (mc_wb_addr[1]),
    .mc1_wb_data         (mc_wb_data[1]),
    .mc2_cmd_valid       (mc_cmd_valid[2]),
    .mc2_cmd             (mc_cmd[2]),
    .mc2_cmd_credit      (mc_cmd_credit[2]),
    .mc2_fill_req_valid  (mc_fill_req_valid[2]),
    .mc2_fill_req_ready  (mc_fill_req_ready[2]),
    .mc2_fill_req_addr   (mc_fill_req_addr[2]),
    .mc2_fill_valid      (mc_fill_valid[2]),
    .mc2_fill_ready      (mc_fill_ready[2]),
    .mc2_fill_data       (mc_fill_data[2]),
    .mc2_wb_valid        (mc_wb_valid[2]),
    .mc2_wb_ready        (mc_wb_ready[2]),
    .mc2_wb_addr         (mc_wb_addr[2]),
    .mc2_wb_data         (mc_wb_data[2]),
    .mc3_cmd_valid       (mc_cmd_valid[3]),
    .mc3_cmd             (mc_cmd[3]),
    .mc3_cmd_credit      (mc_cmd_credit[3]),
    .mc3_fill_req_valid  (mc_fill_req_valid[3]),
    .mc3_fill_req_ready  (mc_fill_req_ready[3]),
    .mc3_fill_req_addr   (mc_fill_req_addr[3]),
    .mc3_fill_valid      (mc_fill_valid[3]),
    .mc3_fill_ready      (mc_fill_ready[3]),
    .mc3_fill_data       (mc_fill_data[3]),
    .mc3_wb_valid        (mc_wb_valid[3]),
    .mc3_wb_ready        (mc_wb_ready[3]),
    .mc3_wb_addr         (mc_wb_addr[3]),
    .mc3_wb_data         (mc_wb_data[3]),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .pstrb               (pstrb),
    .pprot               (pprot),
    .pready              (pready),
    .prdata              (prdata),
    .pslverr             (pslverr)
  );

  // SURFACES
  localparam int SURFACES = 9;
  localparam int S_WIDE = 4;      // compressible, metadata high in the channel's space
  localparam int S_PLAIN = 5;     // not compressible
  localparam int S_TOP = 6;       // compressible
  localparam int S_ZERO = 7;      // entry 0, left at its reset value
  localparam int S_LOW = 8;       // compressible

  localparam logic [7:0] SURFACE_ID [SURFACES] = '{
    8'h11, 8'h22, 8'h44, 8'h88, 8'ha5, 8'h5a, 8'hff, 8'h00, 8'h01};
  localparam logic [1:0] SURFACE_LAYOUT [SURFACES] = '{
    2'd0, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd0, 2'd0};
  localparam bit SURFACE_COMPRESSIBLE [SURFACES] = '{
    1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
  localparam logic [35:0] SURFACE_MLINE [SURFACES] = '{
    36'h0_0000_0000, 36'h0_0000_0040, 36'h0_0000_0080, 36'h0_0000_00c0, 36'h9_8765_4300,
    36'h0_0000_0200, 36'h5_a5a5_a500, 36'h0_0000_0000, 36'h0_0000_1000};
  localparam logic [25:0] SURFACE_HIGH [SURFACES] = '{
    26'h3e0_0000, 26'h155_5000, 26'h0aa_a000, 26'h000_0100, 26'h012_3400,
    26'h123_4000, 26'h2c0_0000, 26'h000_0000, 26'h000_0001};
  localparam logic [24:0] SURFACE_RESERVED [SURFACES] = '{
    25'h155_5555, 25'h0aa_aaaa, 25'h000_0000, 25'h1ff_ffff, 25'h123_4567,
    25'h0f0_f0f0, 25'h1e1_e1e1, 25'h000_0000, 25'h000_0001};

  // Hash masks of layouts 0 to 3, bits [32:2] of M[0] and M[1]
  localparam logic [30:0] HASH_MASK [8] = '{
    31'h2c6b_1f39, 31'h51d0_a6e5, 31'h0f0f_3c3c, 31'h7a11_96d2,
    31'h4b3d_22c1, 31'h1c9e_74a3, 31'h3333_5555, 31'h6666_0f0f};

  function automatic logic [63:0] surface_descriptor(int index);
    logic [35:0] offset;
    offset = SURFACE_MLINE[index] - {10'd0, SURFACE_HIGH[index]};
    return {SURFACE_RESERVED[index], SURFACE_COMPRESSIBLE[index], SURFACE_LAYOUT[index], offset};
  endfunction

  // Metadata line k of a surface in the given set
  function automatic logic [35:0] mline_in_set(int index, int set, int k);
    logic [35:0] base;
    logic [6:0]  step;
    base = SURFACE_MLINE[index];
    step = 7'(set) - base[6:0];
    return base + {29'd0, step} + 36'(128 * k);
  endfunction

  // BENCH STATE
  ctc_model    model;
  bench_random rnd;
  string       test_name = "workload";
  longint      cycle = 0;
  longint      watchdog_limit = 100000;
  int          apb_timeout = 400;

  typedef struct {
    route_t      route;
    int          port;
    longint      transfer_cycle;
    bit          has_previous;
    logic [23:0] previous;
    bit          measure;
    int          clear_order;    // against the pending clear: -1 before, 1 after, 0 either
  } flight_t;

  flight_t flight [bit [23:0]];
  bit [23:0] last_txn [bit [44:0]];
  int inflight_line [line_key_t];
  int inflight_data [data_line_key_t];
  int outstanding = 0;
  int transfers [4] = '{0, 0, 0, 0};
  int txn_sequence [4] = '{0, 0, 0, 0};

  // client drivers
  request_t send_queue [4][$];
  bit [3:0] fired = 4'd0;
  bit [3:0] ready_at_negedge = 4'd0;
  bit       reset_at_negedge = 1'b0;
  int       gap_percent = 0;

  // controller models
  typedef struct packed {
    logic [35:0]  mline;
    logic [127:0] data;
    logic [63:0]  due;
  } fill_t;

  fill_t  fill_queue [4][$];
  longint credit_due [4][$];
  int     credits [4] = '{16, 16, 16, 16};
  bit [3:0] credit_hold = 4'd0;
  int     credit_allow [4] = '{0, 0, 0, 0};
  int     credit_delay_min = 1;
  int     credit_delay_max = 4;
  bit [3:0] fill_hold = 4'd0;
  int     fill_allow [4] = '{0, 0, 0, 0};   // fills offered while held
  bit [3:0] fill_req_hold = 4'd0;
  bit [3:0] wb_hold = 4'd0;
  bit [3:0] fill_taken = 4'd0;
  int     fill_delay_min = 2;
  int     fill_delay_max = 10;
  int     fill_req_ready_percent = 100;
  int     wb_ready_percent = 100;
  bit     controller_reset = 1'b1;

  bit fill_open [line_key_t];
  bit cached [line_key_t];
  bit changed_line [line_key_t];
  bit expected_wb [line_key_t];
  bit track_cache = 1'b0;

  // clears: lines a clear may write back without a fill, partial clears that may fetch their line,
  // and the requests in flight when CLEAR_BUSY was seen to fall
  int clears_started = 0;
  bit clear_lines [line_key_t];
  int clear_fill_ok [line_key_t];
  bit clear_fill_dirty [line_key_t];
  bit clear_watch [bit [23:0]];
  bit status_paused = 1'b0;
  bit [23:0] probe_txn = 24'd0;
  command_t  probe_command = '0;

  // first commands of watched requests, and write-backs of each line
  bit       watch_txn [bit [23:0]];
  command_t watched [bit [23:0]];
  int       line_writebacks [line_key_t];

  // fills taken while fill_watch is set, with the cycles each was offered before it was taken
  bit fill_watch = 1'b0;
  int fill_wait_limit = 0;
  int fill_waiting [4] = '{0, 0, 0, 0};
  int fills_watched [4] = '{0, 0, 0, 0};
  int fills_delayed [4] = '{0, 0, 0, 0};
  int fill_wait_worst [4] = '{0, 0, 0, 0};

  bit [3:0]     fill_req_waiting = 4'd0;
  logic [35:0]  fill_req_held [4];
  bit [3:0]     wb_waiting = 4'd0;
  logic [35:0]  wb_addr_held [4];
  logic [127:0] wb_data_held [4];

  bit [3:0]  second_pending = 4'd0;
  command_t  second_expected [4];
  bit [3:0]  pair_next = 4'd0;              // the stall left a decompress pair waiting

  // ports in the order their requests reached a watched channel
  bit [3:0] order_watch = 4'd0;
  int       served_ports [4][$];
  logic [3:0] served_states [4][$];

  // counts
  int commands_sent [4] = '{0, 0, 0, 0};
  int fill_requests [4] = '{0, 0, 0, 0};
  int max_fills_open [4] = '{0, 0, 0, 0};
  int writebacks [4] = '{0, 0, 0, 0};
  bit measure_latency = 1'b0;
  int worst_latency = 0;
  int latency_samples = 0;
  longint window_start = 0;
  longint window_end = 0;
  int window_count [4] = '{0, 0, 0, 0};
  int window_transfers [4] = '{0, 0, 0, 0};

  // transfer and command cycles of the requests answered while clear_sampling is set
  bit     clear_sampling = 1'b0;
  longint sample_transfer [$];
  longint sample_command [$];
  int     sample_channel [$];

  // reset tracking
  int     reset_edges = 0;
  bit     judging = 1'b0;
  bit     scoreboard_cleared = 1'b0;
  longint reset_rise_cycle = 0;
  bit     ready_seen = 1'b0;
  int     init_cycles_seen = 0;

  // FAILURE
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $time);
    $fatal(1, "%s", reason);
  endfunction

  function automatic string show_command(command_t cmd);
    return $sformatf("opcode %0d state %0d sectors %b addr %h surface %h txn %h",
                     cmd.opcode, cmd.state, cmd.sectors, cmd.addr, cmd.surface, cmd.txn);
  endfunction

  // SCOREBOARD
  function automatic void on_transfer(int port, request_t raw);
    flight_t   record;
    bit [44:0] order_key;
    if ($isunknown(raw)) fail($sformatf("port %0d transferred an unknown request", port));
    record.route = model.route(raw);
    model.accept(record.route);
    record.port = port;
    record.transfer_cycle = cycle;
    record.measure = measure_latency;
    record.has_previous = 1'b0;
    record.previous = 24'd0;
    record.clear_order = model.clear_pending && !model.clear_busy ? 1 : 0;
    order_key = {2'(port), data_line_key(record.route)};
    if (last_txn.exists(order_key) && flight.exists(last_txn[order_key])) begin
      record.has_previous = 1'b1;
      record.previous = last_txn[order_key];
    end
    last_txn[order_key] = raw.txn;
    if (flight.exists(raw.txn)) fail($sformatf("txn %h reused while in flight", raw.txn));
    flight[raw.txn] = record;
    if (record.route.compressible) begin
      inflight_line[line_key(record.route.channel, record.route.mline)] += 1;
      inflight_data[data_line_key(record.route)] += 1;
    end
    outstanding++;
    transfers[port]++;
    if (cycle >= window_start && cycle < window_end) window_transfers[port]++;
  endfunction

  function automatic void complete(bit [23:0] txn);
    flight_t record;
    line_key_t key;
    data_line_key_t data_key;
    record = flight[txn];
    if (record.route.compressible) begin
      key = line_key(record.route.channel, record.route.mline);
      data_key = data_line_key(record.route);
      inflight_line[key] -= 1;
      if (inflight_line[key] == 0) inflight_line.delete(key);
      inflight_data[data_key] -= 1;
      if (inflight_data[data_key] == 0) inflight_data.delete(data_key);
    end
    flight.delete(txn);
    outstanding--;
    if (clear_watch.exists(txn)) begin
      clear_watch.delete(txn);
      if (clear_watch.size() == 0) model.settle_clear();
    end
  endfunction

  // CLEARS
  // The slices can act on a clear before its start access completes, so its lines are
  // registered first
  function automatic void on_clear_started();
    clear_command_t command;
    line_key_t      key;
    bit             victim_valid;
    bit             victim_dirty;
    bit [35:0]      victim_line;
    int             way;
    int             set;
    clears_started++;
    foreach (model.pending_commands[i]) begin
      command = model.pending_commands[i];
      key = line_key(command.channel, command.mline);
      clear_lines[key] = 1'b1;
      if (!whole_line(command)) clear_fill_ok[key] += 1;
      if (!track_cache) continue;
      set = int'(command.mline[6:0]);
      way = model.find_way(command.channel, command.mline);
      if (way >= 0) begin
        model.touch(command.channel, set, way);
        model.way_dirty[command.channel][set][way] = 1'b1;
      end else if (whole_line(command)) begin
        way = model.install(command.channel, command.mline, victim_valid, victim_dirty, victim_line);
        if (victim_dirty) expected_wb[line_key(command.channel, victim_line)] = 1'b1;
        model.way_dirty[command.channel][set][way] = 1'b1;
      end else begin
        clear_fill_dirty[key] = 1'b1;
      end
    end
  endfunction

  // CLEAR_BUSY read 0: requests transferred from now on see the code, and the clear settles once
  // the requests in flight now have completed
  function automatic void on_clear_fell();
    model.clear_busy = 1'b0;
    if (!model.clear_pending) return;
    clear_watch.delete();
    foreach (flight[txn]) clear_watch[txn] = 1'b1;
    if (clear_watch.size() == 0) model.settle_clear();
  endfunction

  function automatic void observe_status(logic [31:0] data);
    if (!data[STATUS_FLUSH_BUSY]) model.flush_busy = 1'b0;
    if (HAS_CLEAR && model.clear_busy && !data[STATUS_CLEAR_BUSY]) on_clear_fell();
  endfunction

  function automatic void on_command(int channel, command_t cmd);
    flight_t  record;
    command_t first;
    command_t second;
    bit       changed;
    int       count;
    int       latency;
    int       way;
    int       set;

    if ($isunknown(cmd)) fail($sformatf("channel %0d sent a command with unknown bits", channel));
    if (credits[channel] <= 0) fail($sformatf("channel %0d sent a command without a credit", channel));
    credits[channel]--;
    credit_due[channel].push_back(cycle + rnd.between(credit_delay_min, credit_delay_max));
    commands_sent[channel]++;
    if (cycle >= window_start && cycle < window_end && cmd.opcode != CMD_DECOMPRESS) begin
      window_count[channel]++;
    end

    if (second_pending[channel]) begin
      if (cmd !== second_expected[channel]) begin
        fail($sformatf("channel %0d: after a decompress expected %s, got %s", channel,
                       show_command(second_expected[channel]), show_command(cmd)));
      end
      second_pending[channel] = 1'b0;
      complete(cmd.txn);
      return;
    end

    if (!flight.exists(cmd.txn)) begin
      fail($sformatf("channel %0d sent a command for no request in flight: %s", channel, show_command(cmd)));
    end
    if (pair_next[channel] && cmd.opcode != CMD_DECOMPRESS) begin
      fail($sformatf("channel %0d stopped one credit short of %0d without a decompress pair waiting", channel,
                     CMD_CREDITS));
    end
    pair_next[channel] = 1'b0;
    record = flight[cmd.txn];
    if (record.route.channel != 2'(channel)) begin
      fail($sformatf("txn %h went to channel %0d, expected %0d", cmd.txn, channel, record.route.channel));
    end
    // the watching run keeps all four ports waiting, so the next port is fixed
    if (order_watch[channel]) begin
      if (served_ports[channel].size() != 0
          && record.port != next_port(served_ports[channel][$], 4'b1111)) begin
        fail($sformatf("channel %0d took port %0d after port %0d with all four ports waiting", channel, record.port,
                       served_ports[channel][$]));
      end
      served_ports[channel].push_back(record.port);
      served_states[channel].push_back(cmd.state);
    end
    if (record.has_previous && flight.exists(record.previous)) begin
      fail($sformatf("txn %h of port %0d passed the earlier txn %h to the same data line",
                     cmd.txn, record.port, record.previous));
    end

    if (cmd.txn == probe_txn) probe_command = cmd;
    if (watch_txn.exists(cmd.txn)) watched[cmd.txn] = cmd;
    if (!model.issue(record.route, cmd, record.clear_order, count, first, second, changed)) begin
      fail($sformatf("channel %0d: expected %s, got %s", channel, show_command(first), show_command(cmd)));
    end

    if (clear_sampling) begin
      sample_transfer.push_back(record.transfer_cycle);
      sample_command.push_back(cycle);
      sample_channel.push_back(channel);
    end

    latency = int'(cycle - record.transfer_cycle);
    if (record.measure) begin
      latency_samples++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency != HIT_LATENCY) begin
        fail($sformatf("hit latency of txn %h was %0d cycles, expected %0d", cmd.txn, latency, HIT_LATENCY));
      end
    end

    if (record.route.compressible) begin
      if (changed) changed_line[line_key(channel[1:0], record.route.mline)] = 1'b1;
      if (track_cache) begin
        way = model.find_way(channel[1:0], record.route.mline);
        set = int'(record.route.mline[6:0]);
        if (way < 0) begin
          fail($sformatf("channel %0d answered txn %h from line %h, which it cannot hold", channel, cmd.txn,
                         record.route.mline));
        end
        model.touch(channel[1:0], set, way);
        if (changed) model.way_dirty[channel][set][way] = 1'b1;
      end
    end

    if (count == 2) begin
      second_pending[channel] = 1'b1;
      second_expected[channel] = second;
    end else begin
      complete(cmd.txn);
    end
  endfunction

  function automatic void on_fill_request(int channel, logic [35:0] mline);
    line_key_t key;
    fill_t     entry;
    longint    due;
    key = line_key(channel[1:0], mline);
    if (!inflight_line.exists(key) && !clear_fill_ok.exists(key)) begin
      fail($sformatf("channel %0d requested line %h, which no request in flight or partial clear needs", channel,
                     mline));
    end
    if (clear_fill_ok.exists(key)) begin
      clear_fill_ok[key] -= 1;
      if (clear_fill_ok[key] == 0) clear_fill_ok.delete(key);
    end
    if (fill_open.exists(key)) begin
      fail($sformatf("channel %0d requested line %h again before its fill", channel, mline));
    end
    if (fill_queue[channel].size() >= MISS_ENTRIES) begin
      fail($sformatf("channel %0d has more than %0d fills outstanding", channel, MISS_ENTRIES));
    end
    if (track_cache && model.find_way(channel[1:0], mline) >= 0) begin
      fail($sformatf("channel %0d missed on line %h, which it holds", channel, mline));
    end
    due = cycle + rnd.between(fill_delay_min, fill_delay_max);
    if (fill_queue[channel].size() != 0 && 64'(due) < fill_queue[channel][$].due) begin
      due = longint'(fill_queue[channel][$].due);
    end
    entry.mline = mline;
    entry.data = model.memory_line(channel[1:0], mline);
    entry.due = 64'(due);
    fill_queue[channel].push_back(entry);
    fill_open[key] = 1'b1;
    fill_requests[channel]++;
    if (fill_queue[channel].size() > max_fills_open[channel]) max_fills_open[channel] = fill_queue[channel].size();
  endfunction

  function automatic void on_fill_accept(int channel);
    fill_t     entry;
    line_key_t key;
    bit        victim_valid;
    bit        victim_dirty;
    bit [35:0] victim_line;
    int        way;
    if (fill_queue[channel].size() == 0) fail($sformatf("channel %0d took a fill that was not offered", channel));
    entry = fill_queue[channel].pop_front();
    key = line_key(channel[1:0], entry.mline);
    fill_open.delete(key);
    cached[key] = 1'b1;
    changed_line[key] = 1'b0;
    fill_taken[channel] = 1'b1;
    if (track_cache) begin
      way = model.install(channel[1:0], entry.mline, victim_valid, victim_dirty, victim_line);
      if (victim_dirty) expected_wb[line_key(channel[1:0], victim_line)] = 1'b1;
      if (clear_fill_dirty.exists(key)) begin
        model.way_dirty[channel][entry.mline[6:0]][way] = 1'b1;
        clear_fill_dirty.delete(key);
      end
    end
  endfunction

  function automatic void on_writeback(int channel, logic [35:0] mline, logic [127:0] data);
    line_key_t      key;
    bit [31:0]      skip;
    string          error;
    key = line_key(channel[1:0], mline);
    if (!cached.exists(key) && !clear_lines.exists(key)) begin
      fail($sformatf("channel %0d wrote back line %h, which it never filled", channel, mline));
    end
    if (!inflight_line.exists(key) && !changed_line[key] && !clear_lines.exists(key)) begin
      fail($sformatf("channel %0d wrote back line %h, which no request changed", channel, mline));
    end
    for (int n = 0; n < 32; n++) skip[n] = inflight_data.exists({channel[1:0], mline, 5'(n)});
    error = model.writeback_error(channel[1:0], mline, data, skip);
    if (error != "") fail($sformatf("channel %0d wrote back line %h with %s", channel, mline, error));
    if (track_cache) begin
      if (!expected_wb.exists(key)) fail($sformatf("channel %0d wrote back line %h out of turn", channel, mline));
      expected_wb.delete(key);
    end
    model.memory_write(channel[1:0], mline, data);
    line_writebacks[key] += 1;
    cached.delete(key);
    changed_line.delete(key);
    writebacks[channel]++;
  endfunction

  // Core reset has acted: traffic in flight is lost and dirty lines with it
  function automatic void clear_scoreboard();
    flight.delete();
    last_txn.delete();
    inflight_line.delete();
    inflight_data.delete();
    outstanding = 0;
    for (int c = 0; c < 4; c++) begin
      credits[c] = CMD_CREDITS;
      credit_due[c].delete();
      fill_queue[c].delete();
    end
    second_pending = 4'd0;
    pair_next = 4'd0;
    fill_req_waiting = 4'd0;
    wb_waiting = 4'd0;
    fill_open.delete();
    cached.delete();
    changed_line.delete();
    expected_wb.delete();
    clear_lines.delete();
    clear_fill_ok.delete();
    clear_fill_dirty.delete();
    clear_watch.delete();
    model.reset_core();
  endfunction

  // MONITOR
  function automatic void observe_channel(int c);
    bit wb_fire;
    if ($isunknown({mc_cmd_valid[c], mc_fill_req_valid[c], mc_fill_ready[c], mc_wb_valid[c]})) begin
      fail($sformatf("channel %0d has an unknown valid or ready", c));
    end

    if (rst_n && second_pending[c] && !mc_cmd_valid[c]) begin
      fail($sformatf("channel %0d left the slot after a decompress empty", c));
    end
    if (mc_cmd_valid[c]) on_command(c, mc_cmd[c]);
    if (mc_cmd_credit[c] && rst_n) credits[c]++;

    wb_fire = mc_wb_valid[c] && mc_wb_ready[c];
    if (mc_wb_valid[c] && $isunknown({mc_wb_addr[c], mc_wb_data[c]})) begin
      fail($sformatf("channel %0d offers a write-back with unknown bits", c));
    end
    if (wb_fire) on_writeback(c, mc_wb_addr[c], mc_wb_data[c]);

    if (mc_fill_req_valid[c]) begin
      if ($isunknown(mc_fill_req_addr[c])) fail($sformatf("channel %0d requests an unknown line", c));
      // A fill request at the edge where the line's write-back transfers is early as well
      if (mc_wb_valid[c] && mc_wb_addr[c] == mc_fill_req_addr[c]) begin
        fail($sformatf("channel %0d requested line %h before handing over its write-back", c, mc_fill_req_addr[c]));
      end
      if (mc_fill_req_ready[c]) on_fill_request(c, mc_fill_req_addr[c]);
    end

    if (fill_watch && mc_fill_valid[c]) begin
      if (mc_fill_ready[c]) begin
        if (fill_waiting[c] > fill_wait_limit) begin
          fail($sformatf("channel %0d took a fill %0d cycles after it was offered, limit %0d", c, fill_waiting[c],
                         fill_wait_limit));
        end
        fills_watched[c]++;
        if (fill_waiting[c] != 0) fills_delayed[c]++;
        if (fill_waiting[c] > fill_wait_worst[c]) fill_wait_worst[c] = fill_waiting[c];
        fill_waiting[c] = 0;
      end else begin
        fill_waiting[c]++;
      end
    end
    if (mc_fill_valid[c] && mc_fill_ready[c]) on_fill_accept(c);

    // a valid/ready source holds its transfer until it is taken
    if (rst_n) begin
      if (fill_req_waiting[c] && (mc_fill_req_valid[c] !== 1'b1 || mc_fill_req_addr[c] !== fill_req_held[c])) begin
        fail($sformatf("channel %0d dropped or changed a fill request before it was taken", c));
      end
      if (wb_waiting[c] && (mc_wb_valid[c] !== 1'b1 || mc_wb_addr[c] !== wb_addr_held[c]
                            || mc_wb_data[c] !== wb_data_held[c])) begin
        fail($sformatf("channel %0d dropped or changed a write-back before it was taken", c));
      end
    end
    fill_req_waiting[c] = rst_n && mc_fill_req_valid[c] && !mc_fill_req_ready[c];
    fill_req_held[c] = mc_fill_req_addr[c];
    wb_waiting[c] = rst_n && mc_wb_valid[c] && !mc_wb_ready[c];
    wb_addr_held[c] = mc_wb_addr[c];
    wb_data_held[c] = mc_wb_data[c];
  endfunction

  function automatic void observe_port(int p);
    if ($isunknown(cl_ready[p])) fail($sformatf("cl%0d_ready is unknown", p));
    if (rst_n && reset_at_negedge && cl_ready[p] !== ready_at_negedge[p]) begin
      fail($sformatf("cl%0d_ready changed between clock edges", p));
    end
    if (cl_valid[p] && cl_ready[p]) begin
      on_transfer(p, request_t'(cl_req[p]));
      fired[p] = 1'b1;
    end
  endfunction

  function automatic void check_reset_outputs();
    if (cl_ready !== 4'd0 || mc_cmd_valid !== 4'd0 || mc_fill_req_valid !== 4'd0 || mc_fill_ready !== 4'd0
        || mc_wb_valid !== 4'd0) begin
      fail($sformatf("outputs active %0d cycles into core reset: ready %b cmd %b fill_req %b fill_ready %b wb %b",
                     reset_edges - 1, cl_ready, mc_cmd_valid, mc_fill_req_valid, mc_fill_ready, mc_wb_valid));
    end
  endfunction

  function automatic void check_ready_rise();
    if (ready_seen) return;
    if (cl_ready === 4'd0) return;
    if (cl_ready !== 4'b1111) fail($sformatf("client ports became ready apart: %b", cl_ready));
    init_cycles_seen = int'(cycle - reset_rise_cycle);
    if (init_cycles_seen < INIT_CYCLES + 2 || init_cycles_seen > INIT_CYCLES + 3) begin
      fail($sformatf("client ports became ready %0d cycles after core reset", init_cycles_seen));
    end
    ready_seen = 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_limit) fail("watchdog: the run did not finish in time");
    if (!rst_n) begin
      reset_edges = reset_edges + 1;
      ready_seen = 1'b0;
      if (reset_edges >= 4) begin
        if (!scoreboard_cleared) begin
          clear_scoreboard();
          scoreboard_cleared = 1'b1;
          judging = 1'b1;
        end
        check_reset_outputs();
      end else if (judging) begin
        for (int c = 0; c < 4; c++) observe_channel(c);
        for (int p = 0; p < 4; p++) observe_port(p);
      end
    end else begin
      if (reset_edges != 0) begin
        reset_rise_cycle = cycle;
        reset_edges = 0;
        scoreboard_cleared = 1'b0;
      end
      if (judging) begin
        for (int c = 0; c < 4; c++) observe_channel(c);
        for (int p = 0; p < 4; p++) observe_port(p);
        if (!ready_seen && cl_ready === 4'd0 && mc_cmd_valid !== 4'd0) fail("command before initialization ended");
        check_ready_rise();
      end
    end
  end

  // DRIVERS
  function automatic void drive_port(int p);
    ready_at_negedge[p] = cl_ready[p];
    if (cl_valid[p] && !fired[p]) return;
    fired[p] = 1'b0;
    if (send_queue[p].size() != 0 && !rnd.chance(gap_percent)) begin
      cl_req[p] = send_queue[p].pop_front();
      cl_valid[p] = 1'b1;
    end else begin
      cl_valid[p] = 1'b0;
      cl_req[p] = {rnd.next(), rnd.next(), rnd.next()};
    end
  endfunction

  function automatic void drive_controller(int c);
    if (controller_reset) return;

    mc_cmd_credit[c] = 1'b0;
    if (credit_due[c].size() != 0 && credit_due[c][0] <= cycle && (!credit_hold[c] || credit_allow[c] > 0)) begin
      mc_cmd_credit[c] = 1'b1;
      void'(credit_due[c].pop_front());
      if (credit_hold[c]) credit_allow[c]--;
    end

    mc_fill_req_ready[c] = !fill_req_hold[c] && rnd.chance(fill_req_ready_percent);

    if (!mc_fill_valid[c] || fill_taken[c]) begin
      fill_taken[c] = 1'b0;
      if ((!fill_hold[c] || fill_allow[c] > 0) && fill_queue[c].size() != 0
          && fill_queue[c][0].due <= 64'(cycle)) begin
        mc_fill_valid[c] = 1'b1;
        mc_fill_data[c] = fill_queue[c][0].data;
        if (fill_hold[c]) fill_allow[c]--;
      end else begin
        mc_fill_valid[c] = 1'b0;
        mc_fill_data[c] = {rnd.next(), rnd.next(), rnd.next(), rnd.next()};
      end
    end

    mc_wb_ready[c] = !wb_hold[c] && rnd.chance(wb_ready_percent);
  endfunction

  always @(negedge clk) begin
    reset_at_negedge = rst_n;
    for (int p = 0; p < 4; p++) drive_port(p);
    for (int c = 0; c < 4; c++) drive_controller(c);
  end

  // APB MASTER
  // One process drives the bus and the tasks below hand it one access at a time
  bit          apb_start = 1'b0;
  bit          apb_at_once = 1'b0;
  bit          apb_write_access = 1'b0;
  logic [11:0] apb_address = 12'd0;
  logic [31:0] apb_data = 32'd0;
  logic [3:0]  apb_strobe = 4'd0;
  logic [31:0] apb_read_data = 32'd0;
  logic        apb_error = 1'b0;
  bit          apb_aborted = 1'b0;
  longint      apb_begin_cycle = 0;     // clk edges counted when psel rose
  longint      apb_end_cycle = 0;       // and at the pclk edge that took pready

  // An access starts at a falling pclk edge, at once when the caller stands on one
  initial begin
    int waited;
    forever begin
      wait (apb_start);
      if (!apb_at_once) @(negedge pclk);
      psel = 1'b1;
      apb_begin_cycle = cycle;
      penable = 1'b0;
      pwrite = apb_write_access;
      paddr = apb_address;
      pwdata = apb_write_access ? apb_data : rnd.next();
      pstrb = apb_write_access ? apb_strobe : 4'b0000;
      pprot = 3'(rnd.below(8));
      @(negedge pclk);
      penable = 1'b1;
      waited = 0;
      apb_aborted = 1'b0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if ($isunknown(pready)) fail("pready is unknown during an access");
        if (pready) begin
          apb_end_cycle = cycle;
          break;
        end
        waited++;
        if (waited > apb_timeout) fail($sformatf("APB access to %h did not complete", apb_address));
      end
      apb_read_data = prdata;
      apb_error = pslverr;
      if (!apb_aborted) begin
        if ($isunknown(pslverr)) fail("pslverr is unknown");
        if (!apb_write_access && $isunknown(prdata)) fail($sformatf("read of %h returned unknown bits", apb_address));
        if (!apb_write_access && pslverr && prdata !== 32'd0) begin
          fail($sformatf("failed read of %h returned %h", apb_address, prdata));
        end
      end
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      apb_start = 1'b0;
    end
  end

  // SEQUENCES
  // The run sequences live in a class so that the simulator keeps one copy of each task
  class bench_sequence;

    // TRAFFIC HELPERS
    function logic [23:0] next_txn(int port);
      logic [21:0] scrambled;
      scrambled = 22'(txn_sequence[port]) * 22'h2c_b3a5 ^ 22'h15_5a3c;
      txn_sequence[port]++;
      return {2'(port), scrambled};
    endfunction

    function logic [3:0] partial_sectors();
      logic [3:0] sectors;
      sectors = 4'(rnd.below(15));
      return sectors;
    endfunction

    function request_t make_request(int surface, logic [1:0] channel, logic [35:0] mline,
                                              logic [4:0] nibble, logic [3:0] opcode, logic [3:0] sectors);
      request_t req;
      if (!configured(surface)) fail($sformatf("bench: surface %0d is used before it is configured", surface));
      if (!model.fits(SURFACE_ID[surface], mline)) fail($sformatf("line %h is outside surface %0d", mline, surface));
      req.addr = model.address_for(SURFACE_ID[surface], channel, mline, nibble, 7'(rnd.next()));
      req.surface = SURFACE_ID[surface];
      req.sectors = sectors;
      req.opcode = opcode;
      req.txn = 24'd0;
      return req;
    endfunction

    // Entry 0 stays at its reset value, and a run writes only the surfaces it uses
    function bit configured(int surface);
      logic [1:0] layout;
      if (surface == S_ZERO) return 1'b1;
      layout = SURFACE_LAYOUT[surface];
      return model.descriptor[SURFACE_ID[surface]] == surface_descriptor(surface)
             && model.hash_mask[layout][0] == HASH_MASK[2 * layout]
             && model.hash_mask[layout][1] == HASH_MASK[2 * layout + 1];
    endfunction

    function void send(int port, request_t req);
      req.txn = next_txn(port);
      send_queue[port].push_back(req);
    endfunction

    function void send_line(int port, int surface, logic [1:0] channel, logic [35:0] mline,
                                      logic [4:0] nibble, logic [3:0] opcode, logic [3:0] sectors);
      send(port, make_request(surface, channel, mline, nibble, opcode, sectors));
    endfunction

    // A compressed write format that differs from the state s
    function logic [3:0] other_format(logic [3:0] s);
      logic [3:0] format;
      format = 4'(8 + rnd.below(8));
      if (format == s) format = {1'b1, format[2:0] + 3'd1};
      return format;
    endfunction

    // Random operation: opcode and sectors
    function void random_operation(int reserved_percent, output logic [3:0] opcode,
                                             output logic [3:0] sectors);
      int pick;
      sectors = 4'(rnd.below(16));
      pick = rnd.below(100);
      if (pick < reserved_percent) begin
        opcode = 4'(rnd.between(2, 7));
      end else begin
        case (rnd.below(6))
          0, 1: opcode = REQ_READ;
          2: begin
            opcode = REQ_WRITE;
            sectors = 4'b1111;
          end
          3, 4: begin
            opcode = REQ_WRITE;
            sectors = partial_sectors();
          end
          default: opcode = 4'(8 + rnd.below(8));
        endcase
      end
    endfunction

    // WAITING
    task cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    function bit traffic_done();
      for (int p = 0; p < 4; p++) begin
        if (send_queue[p].size() != 0) return 1'b0;
      end
      if (cl_valid != 4'd0 || outstanding != 0 || second_pending != 4'd0) return 1'b0;
      return 1'b1;
    endfunction

    function bit controllers_done();
      for (int c = 0; c < 4; c++) begin
        if (fill_queue[c].size() != 0 || credit_due[c].size() != 0) return 1'b0;
      end
      if (mc_wb_valid != 4'd0 || mc_fill_req_valid != 4'd0 || mc_cmd_valid != 4'd0) return 1'b0;
      if (track_cache && expected_wb.size() != 0) return 1'b0;
      return 1'b1;
    endfunction

    task wait_quiet(int limit = 30000, int settle = 12);
      int waited;
      int calm;
      waited = 0;
      calm = 0;
      while (calm < settle) begin
        @(negedge clk);
        if (traffic_done() && controllers_done()) calm++;
        else calm = 0;
        waited++;
        if (waited > limit) begin
          fail($sformatf("no quiet after %0d cycles: %0d requests outstanding, %0d predicted write-backs missing",
                         limit, outstanding, expected_wb.size()));
        end
      end
    endtask

    task wait_sent(int limit = 20000);
      int waited;
      waited = 0;
      while (!(send_queue[0].size() == 0 && send_queue[1].size() == 0 && send_queue[2].size() == 0
               && send_queue[3].size() == 0 && cl_valid == 4'd0)) begin
        @(negedge clk);
        waited++;
        if (waited > limit) fail("client requests not taken");
      end
    endtask

    task wait_outstanding(int count, int limit = 2000);
      int waited;
      waited = 0;
      while (outstanding > count || second_pending != 4'd0) begin
        @(negedge clk);
        waited++;
        if (waited > limit) fail($sformatf("%0d requests still outstanding, expected %0d", outstanding, count));
      end
    endtask

    // Commands sent on held credits: all of them, or one fewer where a decompress pair needs two
    function void check_credit_stall(int channel, int sent, int allowed);
      if (sent == allowed) return;
      if (sent == allowed - 1 && !second_pending[channel]) begin
        pair_next[channel] = 1'b1;
        return;
      end
      fail($sformatf("channel %0d sent %0d commands on %0d credits", channel, sent, allowed));
    endfunction

    // RACES WITH A HELD FILL
    // The read misses and its fill is held until race_fill lets it through
    task hold_miss(input int port, input int surface, input logic [1:0] channel, input logic [35:0] mline,
                   input logic [4:0] nibble);
      fill_hold[channel] = 1'b1;
      send_line(port, surface, channel, mline, nibble, REQ_READ, 4'b1111);
      while (fill_queue[channel].size() == 0) cycles(1);
      cycles(10);
    endtask

    // The requests go out 8 cycles from now and the fill 8 + offset cycles from now
    task race_fill(input int port, input logic [1:0] channel, input request_t first, input request_t second,
                   input int count, input int offset);
      fork
        begin
          cycles(8 + offset);
          fill_hold[channel] = 1'b0;
        end
        begin
          cycles(8);
          send(port, first);
          if (count == 2) send(port, second);
        end
      join
    endtask

    task wait_ready(int limit = 600);
      int waited;
      waited = 0;
      while (!ready_seen) begin
        @(negedge clk);
        waited++;
        if (waited > limit) fail("client ports never became ready after reset");
      end
    endtask

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit at_once, output logic [31:0] read_data,
                              output logic error, output bit aborted);
      apb_write_access = write;
      apb_address = address;
      apb_data = data;
      apb_strobe = strobe;
      apb_at_once = at_once;
      apb_start = 1'b1;
      wait (!apb_start);
      read_data = apb_read_data;
      error = apb_error;
      aborted = apb_aborted;
      if (!write && {address[11:2], 2'b00} == REG_STATUS && !error && !aborted && !status_paused) begin
        observe_status(read_data);
      end
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
      bit aborted;
      apb_access(1'b0, address, 32'd0, 4'd0, 1'b0, data, error, aborted);
    endtask

    task apb_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic error);
      logic [31:0] unused;
      bit aborted;
      apb_access(1'b1, address, data, strobe, 1'b0, unused, error, aborted);
    endtask

    // The whole cache is written back and invalidated
    function void on_flush_written();
      if (!track_cache) return;
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (model.way_valid[c][s][w] && model.way_dirty[c][s][w]) begin
              expected_wb[line_key(2'(c), model.way_line[c][s][w])] = 1'b1;
            end
          end
        end
      end
      model.invalidate_all();
    endfunction

    task apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
      logic error;
      logic expected_error;
      bit   flush;
      bit   start;

      if (HAS_CLEAR && {address[11:2], 2'b00} == REG_CLEAR_START && data[0] && strobe == 4'hf) begin
        if (model.clear_pending && !model.start_refused()) fail("bench: a clear started before the last one settled");
        expected_error = model.register_write(address, data, strobe, flush, start);
        if (start) on_clear_started();
        apb_write_raw(address, data, strobe, error);
      end else begin
        // The walk can start before the access completes
        if ({address[11:2], 2'b00} == REG_CTRL && data[0] && strobe == 4'hf && !model.clear_busy) on_flush_written();
        apb_write_raw(address, data, strobe, error);
        expected_error = model.register_write(address, data, strobe, flush, start);
      end
      if (error !== expected_error) begin
        fail($sformatf("write of %h to %h (strobe %b) ended with pslverr %b", data, address, strobe, error));
      end
    endtask

    task check_register(input logic [11:0] address);
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] exact;
      logic        error;
      logic        expected_error;
      apb_read(address, data, error);
      model.register_read(address, expected, exact, expected_error);
      if (error !== expected_error) fail($sformatf("read of %h ended with pslverr %b", address, error));
      if ((data & exact) !== (expected & exact)) begin
        fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
      end
    endtask

    // idle and flush_busy: 0 or 1, or -1 where they may be either
    task check_status(input int idle, input int flush_busy, input bit errors = 1'b1);
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] exact;
      logic        error;
      logic        expected_error;
      apb_read(REG_STATUS, data, error);
      model.register_read(REG_STATUS, expected, exact, expected_error);
      if (!errors) exact[STATUS_ERR_NONCOMP:STATUS_ERR_OPCODE] = 2'b00;
      if (error) fail("STATUS read ended with pslverr");
      if ((data & exact) !== (expected & exact)) fail($sformatf("STATUS read %h, expected %h", data, expected));
      if (data[STATUS_READY] !== 1'b1) fail("STATUS.READY is 0 after initialization");
      if (idle >= 0 && data[STATUS_IDLE] !== idle[0]) fail($sformatf("STATUS.IDLE is %b", data[STATUS_IDLE]));
      if (flush_busy >= 0 && data[STATUS_FLUSH_BUSY] !== flush_busy[0]) begin
        fail($sformatf("STATUS.FLUSH_BUSY is %b", data[STATUS_FLUSH_BUSY]));
      end
    endtask

    task wait_flush_done(int polls = 200);
      logic [31:0] data;
      logic        error;
      for (int i = 0; i < polls; i++) begin
        apb_read(REG_STATUS, data, error);
        if (error) fail("STATUS read ended with pslverr");
        if (!data[STATUS_FLUSH_BUSY]) return;
      end
      fail("flush did not finish");
    endtask

    task write_descriptor(input logic [7:0] entry, input logic [63:0] value);
      apb_write(desc_register(entry, 1'b0), value[31:0]);
      apb_write(desc_register(entry, 1'b1), value[63:32]);
    endtask

    task configure();
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) apb_write(hash_register(l, k), {1'b0, HASH_MASK[2 * l + k]});
      end
      for (int i = 0; i < SURFACES; i++) begin
        if (i != S_ZERO) write_descriptor(SURFACE_ID[i], surface_descriptor(i));
      end
    endtask

    // RESETS
    task controllers_to_reset();
      controller_reset = 1'b1;
      for (int c = 0; c < 4; c++) begin
        mc_fill_valid[c] = 1'b0;
        mc_fill_req_ready[c] = 1'b0;
        mc_wb_ready[c] = 1'b0;
        mc_cmd_credit[c] = 1'b0;
        fill_queue[c].delete();
        credit_due[c].delete();
      end
      fill_taken = 4'd0;
      for (int p = 0; p < 4; p++) send_queue[p].delete();
      cl_valid = 4'd0;
      fired = 4'd0;
    endtask

    // Core reset alone; first[p] is presented in the first cycle after it when present[p] is set
    task core_reset(input int hold, input bit credit_noise, input bit [3:0] present,
                              input request_t first [4]);
      @(negedge clk);
      rst_n = 1'b0;
      controllers_to_reset();
      for (int i = 0; i < hold; i++) begin
        @(negedge clk);
        for (int c = 0; c < 4; c++) mc_cmd_credit[c] = credit_noise && reset_edges >= 4 && rnd.chance(50);
      end
      mc_cmd_credit = 4'd0;
      rst_n = 1'b1;
      controller_reset = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (present[p]) begin
          cl_req[p] = first[p];
          cl_valid[p] = 1'b1;
          fired[p] = 1'b0;
        end
      end
    endtask

    task start_bench();
      rst_n = 1'b0;
      presetn = 1'b0;
      controllers_to_reset();
      fork
        begin
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
        end
        begin
          repeat (24) @(negedge clk);
          rst_n = 1'b1;
          controller_reset = 1'b0;
        end
      join
      wait_ready();
    endtask

    // END OF A RUN
    task check_memory();
      bit [127:0] stored;
      bit [127:0] expected;
      int count;
      count = 0;
      if (model.clear_pending) fail("bench: memory checked with a clear still pending");
      foreach (model.lines[key]) begin
        stored = model.memory_line(key[37:36], key[35:0]);
        expected = model.lines[key];
        for (int n = 0; n < 32; n++) begin
          if (!model.allows({key, 5'(n)}, expected[4*n +: 4], stored[4*n +: 4])) begin
            fail($sformatf("after the flush channel %0d line %h holds %h, expected %h", key[37:36], key[35:0], stored,
                           expected));
          end
        end
        count++;
      end
      if (count == 0) fail("no metadata line was touched");
    endtask

    task flush_and_check();
      if (clears_started != 0) begin
        wait_clear_done();
        wait_quiet();
      end
      apb_write(REG_CTRL, 32'h0000_0001);
      wait_flush_done();
      wait_quiet();
      if (clears_started != 0) flush_closes_clears();
      check_status(1, 0);
      check_memory();
    endtask

    // BENCH PASS follows the last run of the list
    task pass();
      string counts;
      counts = $sformatf("%0d requests, %0d commands, %0d fill requests, %0d write-backs", transfers.sum(),
                         commands_sent.sum(), fill_requests.sum(), writebacks.sum());
      $display("%s: %s in %0d cycles, ready %0d cycles after core reset", test_name, counts, cycle, init_cycles_seen);
    endtask

    // RUN: WORKLOAD
    localparam int WARM_LINES = 64;
    localparam int STEADY_REQUESTS = 2600;
    localparam int WINDOW_CYCLES = 2000;

    task run_workload();
      logic [3:0] predicted [data_line_key_t];
      data_line_key_t key;
      request_t req;
      route_t   r;
      logic [3:0] s;
      int pick;
      int fills_before;
      real gbps;
      real total;

      watchdog_limit = 40000;
      start_bench();
      configure();

      credit_delay_min = 1;
      credit_delay_max = 4;
      fill_delay_min = 4;
      fill_delay_max = 12;
      gap_percent = 0;

      // warm-up: every metadata line of each port's surface on every channel
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < WARM_LINES; j++) begin
          for (int c = 0; c < 4; c++) begin
            send_line(p, p, 2'(c), SURFACE_MLINE[p] + 36'(j), 5'(rnd.below(32)), REQ_READ, 4'b1111);
          end
        end
      end
      wait_quiet();

      // steady hits: each port walks its own surface line by line
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < STEADY_REQUESTS; i++) begin
          req.addr = {SURFACE_HIGH[p], 14'd0} + 40'(i) * 40'd128 + 40'(rnd.below(128));
          req.surface = SURFACE_ID[p];
          req.txn = 24'd0;
          r = model.route(req);
          key = data_line_key(r);
          if (!predicted.exists(key)) predicted[key] = model.state_of(r.channel, r.mline, r.nibble);
          s = predicted[key];
          pick = rnd.below(200);
          req.sectors = 4'(rnd.below(16));
          if (pick == 0) begin
            req.opcode = REQ_WRITE;
            req.sectors = partial_sectors();
            s = 4'd0;
          end else begin
            case (pick % 20)
              9, 10, 11: begin
                req.opcode = REQ_WRITE;
                req.sectors = 4'b1111;
                s = 4'd0;
              end
              12, 13, 14, 15: begin
                req.opcode = 4'(8 + rnd.below(8));
                s = req.opcode;
              end
              16, 17, 18, 19: begin
                if (s == 4'd0) begin
                  req.opcode = REQ_WRITE;
                  req.sectors = partial_sectors();
                end else begin
                  req.opcode = REQ_READ;
                end
              end
              default: req.opcode = REQ_READ;
            endcase
          end
          predicted[key] = s;
          send(p, req);
        end
      end
      fills_before = fill_requests.sum();
      window_start = cycle + 200;
      window_end = window_start + WINDOW_CYCLES;
      wait_quiet();
      if (cycle < window_end) fail("the steady traffic ended inside the window");
      if (fill_requests.sum() != fills_before) fail("a request of the steady window missed");
      for (int p = 0; p < 4; p++) begin
        $display("port %0d: %0d requests in %0d cycles", p, window_transfers[p], WINDOW_CYCLES);
        if (window_transfers[p] < WINDOW_CYCLES * 97 / 100) fail($sformatf("port %0d fell behind", p));
      end

      total = 0.0;
      for (int c = 0; c < 4; c++) begin
        $display("slice %0d: %0d requests in %0d cycles", c, window_count[c], WINDOW_CYCLES);
        total += real'(window_count[c]);
      end
      gbps = total / 4.0 / real'(WINDOW_CYCLES) * 128.0;
      $display("FIGURE slice_gbps %0.2f", gbps);
      if (gbps < 126.7) fail($sformatf("sustained hit rate %0.2f GB/s per slice, below 126.7", gbps));

      flush_and_check();
      pass();
    endtask

    // RUN: LATENCY
    task run_latency();
      logic [35:0] mline [4][4];
      logic [4:0]  nibble [4][4];
      logic [3:0]  s;
      logic [3:0]  opcode;
      logic [3:0]  sectors;

      watchdog_limit = 30000;
      start_bench();
      configure();
      track_cache = 1'b1;

      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          mline[p][c] = SURFACE_MLINE[p] + 36'(4 * c + p + 7);
          nibble[p][c] = 5'(rnd.below(32));
          send_line(p, p, 2'(c), mline[p][c], nibble[p][c], REQ_READ, 4'b1111);
        end
      end
      wait_quiet();
      check_status(1, 0);

      measure_latency = 1'b1;
      for (int round = 0; round < 6; round++) begin
        for (int p = 0; p < 4; p++) begin
          for (int c = 0; c < 4; c++) begin
            s = model.state_of(2'(c), mline[p][c], nibble[p][c]);
            sectors = partial_sectors();
            case (round)
              0: opcode = REQ_READ;
              1: opcode = other_format(s);
              2: opcode = REQ_WRITE;
              3: opcode = 4'(rnd.between(2, 7));
              4: opcode = other_format(s);
              default: opcode = REQ_WRITE;
            endcase
            if (round == 2) sectors = 4'b1111;
            send_line(p, p, 2'(c), mline[p][c], nibble[p][c], opcode, sectors);
            wait_quiet();
          end
        end
      end
      measure_latency = 1'b0;

      if (latency_samples != 96) fail($sformatf("%0d latency samples", latency_samples));
      $display("FIGURE hit_latency_cycles %0d", worst_latency);
      flush_and_check();
      pass();
    endtask

    // RUN: MISSES, FILLS AND WRITE-BACKS HELD BACK
    task run_misses();
      logic [35:0] line [8];
      logic [4:0]  nibble [8];
      int          sent_before;
      int          victim;
      logic [3:0]  s;
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      logic [35:0] evicted;
      int          set;

      watchdog_limit = 60000;
      start_bench();
      configure_surface(S_WIDE);
      configure_surface(S_TOP);
      configure_surface(S_LOW);

      // fill requests held, then fills held
      fill_req_hold = 4'hf;
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 2; k++) begin
          send_line(k + 2 * (c % 2), S_WIDE, 2'(c), mline_in_set(S_WIDE, 10 + c, k), 5'(rnd.below(32)), REQ_READ,
                    4'(rnd.below(16)));
        end
      end
      cycles(80);
      if (mc_fill_req_valid !== 4'hf) fail($sformatf("fill requests held back are not all offered: %b", mc_fill_req_valid));
      if (outstanding != 8) fail("requests held behind their fills completed");
      check_status(0, 0, 1'b0);
      fill_hold = 4'hf;
      fill_req_hold = 4'd0;
      cycles(100);
      if (outstanding != 8) fail("requests completed before their fills");
      check_status(0, 0, 1'b0);
      fill_hold = 4'd0;
      wait_quiet();
      check_status(1, 0);

      // a dirty victim held in the write-back port, and a request for it
      track_cache = 1'b1;
      set = 9;
      for (int k = 0; k < 4; k++) begin
        line[k] = mline_in_set(S_TOP, set, k);
        nibble[k] = 5'(3 * k + 1);
        send_line(k, S_TOP, 2'd2, line[k], nibble[k], REQ_READ, 4'b1111);
        wait_quiet();
      end
      for (int k = 0; k < 4; k++) begin
        s = model.state_of(2'd2, line[k], nibble[k]);
        send_line(k, S_TOP, 2'd2, line[k], nibble[k], other_format(s), 4'b1111);
        wait_quiet();
      end
      victim = model.victim_way(2'd2, set);
      evicted = model.way_line[2][set][victim];
      wb_hold = 4'hf;
      send_line(0, S_TOP, 2'd2, mline_in_set(S_TOP, set, 4), 5'd0, REQ_READ, 4'b1111);
      cycles(60);
      if (mc_wb_valid[2] !== 1'b1 || mc_wb_addr[2] !== evicted) begin
        fail($sformatf("write-back of line %h is not offered", evicted));
      end
      check_status(0, 0, 1'b0);
      for (int k = 0; k < 4; k++) begin
        if (line[k] == evicted) send_line(1, S_TOP, 2'd2, line[k], nibble[k], REQ_READ, 4'b1111);
      end
      cycles(60);
      wb_hold = 4'd0;
      wait_quiet();
      track_cache = 1'b0;

      // credits at zero
      for (int k = 0; k < 6; k++) begin
        line[k] = mline_in_set(S_LOW, 30 + k, 0);
        nibble[k] = 5'(rnd.below(32));
        send_line(k % 4, S_LOW, 2'd1, line[k], nibble[k], REQ_READ, 4'b1111);
      end
      wait_quiet();
      credit_hold[1] = 1'b1;
      sent_before = commands_sent[1];
      for (int i = 0; i < 24; i++) begin
        random_operation(5, opcode, sectors);
        send_line(i % 4, S_LOW, 2'd1, line[i % 6], nibble[i % 6], opcode, sectors);
      end
      cycles(150);
      check_credit_stall(1, commands_sent[1] - sent_before, CMD_CREDITS);
      check_status(0, 0, 1'b0);
      credit_allow[1] = 3;
      cycles(60);
      check_credit_stall(1, commands_sent[1] - sent_before, CMD_CREDITS + 3);
      credit_hold[1] = 1'b0;
      wait_quiet();

      // misses and evictions with every controller port stalling
      fill_req_ready_percent = 50;
      wb_ready_percent = 40;
      fill_delay_min = 1;
      fill_delay_max = 40;
      credit_delay_max = 20;
      gap_percent = 20;
      for (int i = 0; i < 400; i++) begin
        random_operation(3, opcode, sectors);
        send_line(rnd.below(4), S_WIDE, 2'(rnd.below(4)), mline_in_set(S_WIDE, 40 + rnd.below(2), rnd.below(7)),
                  5'(rnd.below(4) * 8 + 1), opcode, sectors);
      end
      wait_quiet();
      fill_req_ready_percent = 100;
      wb_ready_percent = 100;
      flush_and_check();
      pass();
    endtask

    // RUN: FULL PENDING AND MISS TABLES
    // A later request of one port and data line parks in a lower pending entry than an
    // earlier one, and a single fill releases both
    task replay_order();
      logic [35:0] first_line;
      logic [35:0] second_line;
      logic [35:0] third_line;
      int          fills_before;

      first_line = mline_in_set(S_TOP, 60, 0);
      second_line = mline_in_set(S_TOP, 61, 0);
      third_line = mline_in_set(S_TOP, 62, 0);
      fill_hold[0] = 1'b1;
      fill_allow[0] = 0;
      fills_before = fill_requests[0];

      // entries 0 to 6 on the first line, 7 to 12 on the second
      for (int i = 0; i < 7; i++) send_line(0, S_TOP, 2'd0, first_line, 5'd3, REQ_READ, 4'(i));
      for (int i = 0; i < 6; i++) send_changing(second_line, i);
      wait_sent();
      cycles(60);
      if (fill_requests[0] - fills_before != 2) fail("channel 0 did not request both lines once");
      if (outstanding != 13) fail("requests completed before their fills");

      // the first fill frees entries 0 to 6
      fill_allow[0] = 1;
      wait_outstanding(6);

      // entries 0 to 5 on the third line, then 6 and 13 on the second
      for (int i = 0; i < 6; i++) send_line(0, S_TOP, 2'd0, third_line, 5'd11, REQ_READ, 4'(i));
      for (int i = 6; i < 8; i++) send_changing(second_line, i);
      wait_sent();
      cycles(60);
      if (fill_requests[0] - fills_before != 3) fail("channel 0 did not request the third line");
      if (outstanding != 14) fail("requests completed before their fills");

      // the second line replays in arrival order, the third waits
      fill_allow[0] = 1;
      wait_outstanding(6);
      fill_hold[0] = 1'b0;
      wait_quiet();
    endtask

    function void send_changing(logic [35:0] line, int index);
      logic [3:0] opcode;
      logic [3:0] sectors;
      sectors = 4'b1111;
      case (index % 3)
        0: opcode = 4'(8 + index);
        1: opcode = REQ_READ;
        default: begin
          opcode = REQ_WRITE;
          sectors = 4'(index);
        end
      endcase
      send_line(0, S_TOP, 2'd0, line, 5'd7, opcode, sectors);
    endfunction

    // The slice's own table size, which the specification leaves open
    localparam int PENDING_ENTRIES = 20;

    // Reads of line A park while its fill is held, then line B of the same set arrives with the
    // pending table full or nearly so. B must wait at the slice's input and not miss.
    task pending_table_full(input int waiters);
      logic [35:0] a_line;
      logic [35:0] b_line;
      int          fills_before;
      int          sent_before;
      int          stalled;
      int          waited;

      a_line = mline_in_set(S_WIDE, 20 + 2 * waiters, 0);
      b_line = mline_in_set(S_WIDE, 20 + 2 * waiters, 1);
      fill_hold[2] = 1'b1;
      fills_before = fill_requests[2];
      sent_before = commands_sent[2];
      for (int i = 0; i < waiters; i++) send_line(0, S_WIDE, 2'd2, a_line, 5'(i), REQ_READ, 4'(i));
      for (int i = 0; i < 24; i++) send_line(0, S_WIDE, 2'd2, b_line, 5'(i), REQ_READ, 4'b1111);

      stalled = 0;
      waited = 0;
      while (stalled < 40) begin
        cycles(1);
        stalled = (cl_valid[0] && !cl_ready[0]) ? stalled + 1 : 0;
        waited++;
        if (waited > 2000) fail("port 0 never stalled behind a full pending table");
      end
      if (waiters >= PENDING_ENTRIES && fill_requests[2] - fills_before != 1) begin
        fail($sformatf("channel 2 requested line %h with %0d reads of line %h parked", b_line, waiters, a_line));
      end
      if (fill_requests[2] - fills_before < 1 || fill_requests[2] - fills_before > 2) begin
        fail($sformatf("channel 2 made %0d fill requests for two lines", fill_requests[2] - fills_before));
      end
      if (commands_sent[2] != sent_before) fail("channel 2 answered a request whose fill is held back");
      fill_hold[2] = 1'b0;
      wait_quiet();
    endtask

    // A second read and a compressed write to line A arrive back to back around the replay of
    // the first read of A
    task replay_races_write(input int trial, input int offset);
      logic [35:0] line;
      logic [4:0]  nibble;
      logic [3:0]  s;
      request_t    read_request;
      request_t    write_request;

      line = mline_in_set(S_TOP, 2 * trial, 0);
      nibble = 5'(trial);
      hold_miss(0, S_TOP, 2'd2, line, nibble);
      s = model.state_of(2'd2, line, nibble);
      read_request = make_request(S_TOP, 2'd2, line, nibble, REQ_READ, 4'b1111);
      write_request = make_request(S_TOP, 2'd2, line, nibble, other_format(s), 4'b1111);
      race_fill(0, 2'd2, read_request, write_request, 2, offset);
      wait_quiet();
      single(0, S_TOP, 2'd2, line, nibble, REQ_READ, 4'b1111);
    endtask

    // Decompress pairs fill the command queue without credits when the fill of line B releases
    // its waiter, and the credits for one pair come back offset cycles after the fill
    task replay_behind_full_queue(input int offset);
      logic [35:0] line;
      logic [35:0] b_line;
      logic [3:0]  s;
      int          sent_before;
      int          outstanding_before;

      line = mline_in_set(S_LOW, 100, 0);
      b_line = mline_in_set(S_LOW, 104 + offset, 0);
      for (int n = 0; n < 14; n++) begin
        s = model.state_of(2'd2, line, 5'(n));
        if (s == 4'd0) send_line(n % 4, S_LOW, 2'd2, line, 5'(n), other_format(s), 4'b1111);
      end
      wait_quiet();

      credit_hold[2] = 1'b1;
      credit_allow[2] = 0;
      sent_before = commands_sent[2];
      hold_miss(1, S_LOW, 2'd2, b_line, 5'(offset));
      for (int n = 0; n < 14; n++) send_line(0, S_LOW, 2'd2, line, 5'(n), REQ_WRITE, partial_sectors());
      cycles(60);
      check_credit_stall(2, commands_sent[2] - sent_before, CMD_CREDITS);

      outstanding_before = outstanding;
      fork
        fill_hold[2] = 1'b0;
        begin
          cycles(offset);
          credit_allow[2] = 2;
        end
      join
      cycles(60);
      check_credit_stall(2, commands_sent[2] - sent_before, CMD_CREDITS + 2);
      if (outstanding_before - outstanding > 1) fail("channel 2 completed requests on held credits");
      credit_hold[2] = 1'b0;
      wait_quiet();
    endtask

    // Every mask bit set, so that each of addr[39:9] alone moves both channel bits
    task hash_every_bit();
      logic [39:0] addr;
      check_status(1, 0);
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) apb_write(hash_register(l, k), 32'h7fff_ffff);
      end
      for (int position = 9; position < 40; position++) begin
        for (int surface = 0; surface < 4; surface++) begin
          for (int p = 0; p < 4; p++) begin
            addr = 40'd1 << position;
            addr[8:0] = 9'(rnd.next());
            send(p, '{txn: 24'd0, opcode: REQ_READ, sectors: 4'b1111, surface: SURFACE_ID[surface], addr: addr});
          end
        end
      end
      wait_quiet();
    endtask

    task run_tables();
      int sent_before;
      int fills_before;
      logic [3:0] opcode;
      logic [3:0] sectors;
      logic [35:0] line;
      logic [3:0] s;

      watchdog_limit = 60000;
      start_bench();
      configure();

      // back-to-back misses to twelve lines while fills are held
      fill_hold[1] = 1'b1;
      fills_before = fill_requests[1];
      sent_before = commands_sent[1];
      for (int k = 0; k < 12; k++) begin
        send_line(k % 4, S_WIDE, 2'd1, mline_in_set(S_WIDE, 3 * k, 0), 5'(k), REQ_READ, 4'b1111);
      end
      for (int i = 0; i < 48; i++) begin
        random_operation(5, opcode, sectors);
        send_line(i % 4, S_WIDE, 2'd1, mline_in_set(S_WIDE, 3 * (i % 12), 0), 5'(rnd.below(32)), opcode, sectors);
      end
      cycles(300);
      if (fill_requests[1] - fills_before != MISS_ENTRIES) begin
        fail($sformatf("channel 1 made %0d fill requests with its fills held back", fill_requests[1] - fills_before));
      end
      if (commands_sent[1] != sent_before) fail("channel 1 answered a request whose fill is held back");
      check_status(0, 0, 1'b0);
      fill_delay_min = 1;
      fill_delay_max = 6;
      fill_hold[1] = 1'b0;
      wait_quiet();
      if (max_fills_open[1] != MISS_ENTRIES) fail($sformatf("at most %0d fills outstanding", max_fills_open[1]));

      // two lines, many waiters: the pending entries run out
      fill_hold[0] = 1'b1;
      fills_before = fill_requests[0];
      for (int i = 0; i < 64; i++) begin
        random_operation(0, opcode, sectors);
        send_line(i % 4, S_TOP, 2'd0, mline_in_set(S_TOP, 50 + (i % 2), 2), 5'(rnd.below(32)), opcode, sectors);
      end
      cycles(300);
      if (fill_requests[0] - fills_before != 2) begin
        fail($sformatf("channel 0 made %0d fill requests for two lines", fill_requests[0] - fills_before));
      end
      fill_hold[0] = 1'b0;
      wait_quiet();

      // pending entries reused out of arrival order
      replay_order();

      // command queue full of decompress pairs while credits are held
      for (int k = 0; k < 8; k++) begin
        line = mline_in_set(S_LOW, 70 + k, 1);
        send_line(k % 4, S_LOW, 2'd3, line, 5'(k), 4'(8 + k), 4'b1111);
      end
      wait_quiet();
      credit_hold[3] = 1'b1;
      sent_before = commands_sent[3];
      for (int i = 0; i < 48; i++) begin
        line = mline_in_set(S_LOW, 70 + (i % 8), 1);
        s = model.state_of(2'd3, line, 5'(i % 8));
        if (i % 3 == 2) send_line(i % 4, S_LOW, 2'd3, line, 5'(i % 8), other_format(s), partial_sectors());
        else send_line(i % 4, S_LOW, 2'd3, line, 5'(i % 8), REQ_WRITE, partial_sectors());
      end
      for (int i = 0; i < 8; i++) begin
        send_line(i % 4, S_LOW, 2'd3, mline_in_set(S_LOW, 90 + i, 2), 5'(i), REQ_WRITE, partial_sectors());
      end
      cycles(300);
      check_credit_stall(3, commands_sent[3] - sent_before, CMD_CREDITS);
      credit_hold[3] = 1'b0;
      wait_quiet();

      // a full pending table with the fill held
      for (int waiters = PENDING_ENTRIES - 3; waiters <= PENDING_ENTRIES + 1; waiters++) pending_table_full(waiters);

      // a replay in flight with a read and a compressed write behind it
      for (int offset = -6; offset <= 2; offset++) replay_races_write(offset + 6, offset);

      // a replay behind a command queue that waits for credits
      for (int offset = 0; offset <= 8; offset++) replay_behind_full_queue(offset);

      // each address bit alone, from every port in every layout
      hash_every_bit();

      flush_and_check();
      pass();
    endtask

    // RUN: EVICTION AND A STATE CHANGE RACING A FILL
    // A lone request leaves nothing in flight once its commands and write-backs are out, so the
    // requests of a sequence need a shorter quiet spell between them than the end of a phase.
    localparam int SINGLE_SETTLE = 2;

    task single(input int port, input int surface, input logic [1:0] channel, input logic [35:0] mline,
                          input logic [4:0] nibble, input logic [3:0] opcode, input logic [3:0] sectors);
      send_line(port, surface, channel, mline, nibble, opcode, sectors);
      wait_quiet(30000, SINGLE_SETTLE);
    endtask

    // Lines 0 to 3 fill ways 0 to 3, and after the hit on line 0 the misses evict ways 2, 1, 3 and 0
    localparam int LRU_ORDER [9] = '{0, 1, 2, 3, 0, 4, 5, 6, 7};

    // Lines 0 to 3 of a set of channel 2 are cached clean in ways 0 to 3, and a compressed write
    // to line 0 races the fill of line 4. Line 0 is the victim, or with partner set line 2 is
    // instead, and after the race lines 5 to 8 evict the whole set.
    task write_races_fill(input int set, input bit partner, input int offset);
      logic [35:0] line [9];
      logic [4:0]  nibble;
      logic [3:0]  s;
      request_t    write_request;

      for (int j = 0; j < 9; j++) line[j] = mline_in_set(S_LOW, set, j);
      nibble = 5'(set % 32);
      track_cache = 1'b1;
      for (int j = 0; j < 4; j++) single(j, S_LOW, 2'd2, line[j], nibble, REQ_READ, 4'b1111);
      if (partner) single(0, S_LOW, 2'd2, line[0], nibble, REQ_READ, 4'b1111);
      track_cache = 1'b0;

      hold_miss(2, S_LOW, 2'd2, line[4], nibble);
      s = model.state_of(2'd2, line[0], nibble);
      write_request = make_request(S_LOW, 2'd2, line[0], nibble, other_format(s), 4'b1111);
      race_fill(1, 2'd2, write_request, write_request, 1, offset);
      wait_quiet();

      for (int j = 5; j < 9; j++) single(3, S_LOW, 2'd2, line[j], 5'd0, REQ_READ, 4'b1111);
      single(0, S_LOW, 2'd2, line[0], nibble, REQ_READ, 4'b1111);
    endtask

    // The fill of line 4 takes way 0, which holds line 0, while a read of line 0 follows it. The
    // nibble read differs between the two lines where it can.
    task read_races_fill(input int set, input int offset);
      logic [35:0] line [5];
      logic [4:0]  nibble;
      request_t    read_request;

      for (int j = 0; j < 5; j++) line[j] = mline_in_set(S_LOW, set, j);
      track_cache = 1'b1;
      for (int j = 0; j < 4; j++) single(j, S_LOW, 2'd2, line[j], 5'(j), REQ_READ, 4'b1111);
      track_cache = 1'b0;
      nibble = 5'd0;
      for (int n = 31; n >= 0; n--) begin
        if (model.state_of(2'd2, line[0], 5'(n)) != model.state_of(2'd2, line[4], 5'(n))) nibble = 5'(n);
      end

      hold_miss(2, S_LOW, 2'd2, line[4], 5'd31);
      read_request = make_request(S_LOW, 2'd2, line[0], nibble, REQ_READ, 4'b1111);
      race_fill(1, 2'd2, read_request, read_request, 1, offset);
      wait_quiet();
      single(0, S_LOW, 2'd2, line[0], nibble, REQ_READ, 4'b1111);
    endtask

    // Reads of a line gap cycles after a compressed write to it, on one port
    task read_after_write(input int set, input int gap);
      logic [35:0] line;
      logic [4:0]  nibble;
      logic [3:0]  s;

      line = mline_in_set(S_LOW, set, 0);
      nibble = 5'(2 * gap);
      single(0, S_LOW, 2'd2, line, nibble, REQ_READ, 4'b1111);
      s = model.state_of(2'd2, line, nibble);
      send_line(0, S_LOW, 2'd2, line, nibble, other_format(s), 4'b1111);
      cycles(gap);
      send_line(0, S_LOW, 2'd2, line, nibble, REQ_READ, 4'b1111);
      s = model.state_of(2'd2, line, nibble ^ 5'd1);
      send_line(0, S_LOW, 2'd2, line, nibble ^ 5'd1, other_format(s), 4'b1111);
      send_line(0, S_LOW, 2'd2, line, nibble ^ 5'd1, REQ_READ, 4'b1111);
      send_line(0, S_LOW, 2'd2, line, nibble, REQ_READ, 4'b1111);
      wait_quiet();
    endtask

    task run_evict();
      logic [35:0] line [9];
      logic [35:0] mline;
      logic [4:0]  nibble;
      logic [4:0]  compressed_nibble;
      logic [3:0]  s;
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      int          set;
      int          fill_delay;
      int          write_delay;
      int          k;

      watchdog_limit = 90000;
      start_bench();
      configure_surface(S_WIDE);
      configure_surface(S_LOW);
      track_cache = 1'b1;
      credit_delay_max = 3;
      fill_delay_min = 2;
      fill_delay_max = 6;

      // every set of every channel through a fixed order of lines, each access a state change
      // One request a set at a time keeps the replacement exact, and port c feeds only channel c.
      foreach (LRU_ORDER[i]) begin
        k = LRU_ORDER[i];
        for (int c = 0; c < 4; c++) begin
          for (set = 0; set < SETS; set++) begin
            mline = mline_in_set(S_WIDE, set, k);
            s = model.state_of(2'(c), mline, 5'(k));
            send_line(c, S_WIDE, 2'(c), mline, 5'(k), other_format(s), 4'b1111);
          end
        end
        wait_quiet();
      end
      apb_write(REG_CTRL, 32'h0000_0001);
      wait_flush_done();
      wait_quiet();
      check_memory();

      // replacement, one request at a time
      for (int round = 0; round < 2; round++) begin
        set = round == 0 ? 3 : 127;
        for (int j = 0; j < 7; j++) line[j] = mline_in_set(S_WIDE, set, j);
        for (int j = 0; j < 4; j++) single(j, S_WIDE, 2'(3 * round), line[j], 5'(j), REQ_READ, 4'b1111);
        for (int j = 0; j < 4; j++) begin
          s = model.state_of(2'(3 * round), line[j], 5'(j));
          single(j, S_WIDE, 2'(3 * round), line[j], 5'(j), other_format(s), 4'b1111);
        end
        for (int step = 0; step < 40; step++) begin
          k = rnd.below(7);
          nibble = 5'(rnd.below(4));
          s = model.state_of(2'(3 * round), line[k], nibble);
          case (rnd.below(5))
            0: begin
              opcode = s == 4'd0 ? REQ_WRITE : s;
              sectors = 4'b1111;
            end
            1: begin
              opcode = other_format(s);
              sectors = 4'b1111;
            end
            default: begin
              random_operation(5, opcode, sectors);
            end
          endcase
          single(step % 4, S_WIDE, 2'(3 * round), line[k], nibble, opcode, sectors);
        end
      end
      apb_write(REG_CTRL, 32'h0000_0001);
      wait_flush_done();
      wait_quiet();
      check_memory();

      // a partial write to a compressed line racing a fill into its set
      for (int trial = 0; trial < 9; trial++) begin
        set = 20 + 3 * trial;
        for (int j = 0; j < 9; j++) line[j] = mline_in_set(S_LOW, set, j);
        compressed_nibble = 5'd0;
        for (int n = 31; n >= 0; n--) begin
          if (model.state_of(2'd1, line[0], 5'(n)) != 4'd0) compressed_nibble = 5'(n);
        end
        track_cache = 1'b1;
        for (int j = 0; j < 4; j++) single(j, S_LOW, 2'd1, line[j], 5'(j + 1), REQ_READ, 4'b1111);
        for (int j = 1; j < 4; j++) begin
          s = model.state_of(2'd1, line[j], 5'(j + 1));
          single(j, S_LOW, 2'd1, line[j], 5'(j + 1), other_format(s), 4'b1111);
        end
        single(0, S_LOW, 2'd1, line[0], 5'd1, REQ_READ, 4'b1111);
        single(2, S_LOW, 2'd1, line[2], 5'd3, REQ_READ, 4'b1111);

        track_cache = 1'b0;
        fill_hold[1] = 1'b1;
        send_line(2, S_LOW, 2'd1, line[4], 5'd9, REQ_READ, 4'b1111);
        while (fill_queue[1].size() == 0) cycles(1);
        cycles(10);
        fill_delay = 10;
        write_delay = 10 + trial - 7;
        fork
          begin
            cycles(fill_delay);
            fill_hold[1] = 1'b0;
          end
          begin
            cycles(write_delay);
            send_line(1, S_LOW, 2'd1, line[0], compressed_nibble, REQ_WRITE, 4'b0110);
          end
        join
        wait_quiet();

        for (int j = 5; j < 9; j++) single(3, S_LOW, 2'd1, line[j], 5'd0, REQ_READ, 4'b1111);
        single(0, S_LOW, 2'd1, line[0], compressed_nibble, REQ_READ, 4'b1111);
        track_cache = 1'b0;
      end

      // a compressed write racing a fill, beside the victim and to the victim
      for (int offset = 0; offset <= 8; offset++) write_races_fill(offset, 1'b1, offset);
      for (int offset = 0; offset <= 8; offset++) write_races_fill(offset + 16, 1'b0, offset);

      // a read of the victim's line racing the fill that replaces it
      for (int offset = 0; offset <= 8; offset++) read_races_fill(offset + 32, offset);

      // reads right behind compressed writes
      for (int gap = 0; gap <= 8; gap++) read_after_write(48 + gap, gap);

      flush_and_check();
      pass();
    endtask

    // RUN: CROSSBAR QUEUES AND TWO PORTS ON ONE LINE
    // All four ports read one data line of slice 0 while its credits are held, so every port waits through
    // the stall; the credits return delay cycles after the ports have stalled
    task round_robin_stall(input logic [35:0] mline, input int delay);
      int stalled;
      int waited;
      credit_hold[0] = 1'b1;
      served_ports[0].delete();
      order_watch[0] = 1'b1;
      for (int i = 0; i < 20; i++) begin
        for (int p = 0; p < 4; p++) send_line(p, S_TOP, 2'd0, mline, 5'd0, REQ_READ, 4'b1111);
      end
      stalled = 0;
      waited = 0;
      while (stalled < 30) begin
        cycles(1);
        stalled = (cl_valid == 4'b1111 && cl_ready == 4'b0000) ? stalled + 1 : 0;
        waited++;
        if (waited > 1000) fail("the four ports never stalled behind slice 0");
      end
      cycles(delay);
      credit_hold[0] = 1'b0;
      wait_quiet();
      order_watch[0] = 1'b0;

      if (served_ports[0].size() != 80) fail($sformatf("slice 0 served %0d of 80 requests", served_ports[0].size()));
    endtask

    task run_crossbar();
      logic [35:0] line [4][8];
      bit [23:0]   watched [$];
      int          stalled;
      int          sent_before;
      int          waited;
      bit          busy;
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      logic [35:0] shared;
      logic [4:0]  shared_nibble;

      watchdog_limit = 60000;
      start_bench();
      configure_surface(S_TOP);
      configure_surface(S_WIDE);

      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 8; j++) begin
          line[c][j] = mline_in_set(S_TOP, 8 * c + j, 1);
          send_line(j % 4, S_TOP, 2'(c), line[c][j], 5'(j), REQ_READ, 4'b1111);
        end
      end
      wait_quiet();

      // slice 0 out of credits and full; port 1 stuck behind it
      credit_hold[0] = 1'b1;
      sent_before = commands_sent[0];
      for (int i = 0; i < 80; i++) send_line(1, S_TOP, 2'd0, line[0][i % 8], 5'(i % 8), REQ_READ, 4'(i));
      stalled = 0;
      waited = 0;
      while (stalled < 40) begin
        cycles(1);
        stalled = (cl_valid[1] && !cl_ready[1]) ? stalled + 1 : 0;
        waited++;
        if (waited > 2000) fail("port 1 never stalled behind slice 0");
      end
      if (commands_sent[0] - sent_before != CMD_CREDITS) fail("slice 0 sent commands without credits");

      // port 0: one more request for slice 0, then traffic for the other slices
      send_line(0, S_TOP, 2'd0, line[0][0], 5'd0, REQ_READ, 4'b1111);
      for (int i = 0; i < 48; i++) begin
        random_operation(0, opcode, sectors);
        send_line(0, S_TOP, 2'(1 + i % 3), line[1 + i % 3][i % 8], 5'(i % 8), opcode, sectors);
        watched.push_back(send_queue[0][$].txn);
      end
      for (int i = 0; i < 40; i++) begin
        random_operation(0, opcode, sectors);
        send_line(2 + i % 2, S_TOP, 2'(1 + i % 3), line[1 + i % 3][(i + 3) % 8], 5'((i + 3) % 8), opcode, sectors);
      end
      waited = 0;
      busy = 1'b1;
      while (busy) begin
        cycles(1);
        busy = send_queue[0].size() > 0;
        foreach (watched[i]) begin
          if (flight.exists(watched[i])) busy = 1'b1;
        end
        waited++;
        if (waited > 1500) fail("port 0 traffic for slices 1 to 3 blocked behind slice 0");
      end
      if (commands_sent[0] - sent_before != CMD_CREDITS) fail("slice 0 sent commands without credits");
      credit_hold[0] = 1'b0;
      wait_quiet();

      // three ports on one data line, its neighbours in the word and line
      credit_delay_max = 20;
      gap_percent = 30;
      for (int round = 0; round < 2; round++) begin
        shared = mline_in_set(S_WIDE, 100 + round, 0);
        shared_nibble = 5'(7 + 8 * round);
        for (int i = 0; i < 120; i++) begin
          random_operation(5, opcode, sectors);
          case (rnd.below(4))
            0: send_line(i % 3, S_WIDE, 2'd2, shared, shared_nibble + 5'd1, opcode, sectors);
            1: send_line(i % 3, S_WIDE, 2'd2, shared, shared_nibble + 5'd16, opcode, sectors);
            default: send_line(i % 3, S_WIDE, 2'd2, shared, shared_nibble, opcode, sectors);
          endcase
        end
        wait_quiet();
      end
      gap_percent = 0;

      // round robin kept across a stall, which ends in each phase of the four ports
      credit_delay_max = 4;
      for (int delay = 0; delay < 4; delay++) round_robin_stall(line[0][0], delay);

      flush_and_check();
      pass();
    endtask

    // RUN: CLIENT OPCODES
    task run_opcodes();
      logic [35:0] line [4][4];
      logic [3:0]  s;

      watchdog_limit = 40000;
      start_bench();
      configure_surface(S_TOP);
      configure_surface(S_PLAIN);
      track_cache = 1'b1;

      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          line[p][c] = mline_in_set(S_TOP, 4 * p + c + 60, 0);
          send_line(p, S_TOP, 2'(c), line[p][c], 5'(p + c), REQ_READ, 4'b1111);
        end
      end
      wait_quiet();
      check_status(1, 0);

      // reserved, clear and flush codes go on as reads
      for (int opcode = 2; opcode <= 7; opcode++) begin
        for (int p = 0; p < 4; p++) begin
          for (int c = 0; c < 4; c++) send_line(p, S_TOP, 2'(c), line[p][c], 5'(p + c), 4'(opcode), 4'(rnd.below(16)));
        end
      end
      wait_quiet();
      cycles(100);
      if (writebacks[0] + writebacks[1] + writebacks[2] + writebacks[3] != 0) fail("a client opcode wrote lines back");
      check_status(1, 0);

      apb_write(REG_STATUS, 32'h0000_0200);
      check_status(1, 0);
      apb_write(REG_STATUS, 32'h0000_0000);
      check_status(1, 0);
      apb_write(REG_STATUS, 32'h0000_0107);
      check_status(1, 0);

      // compressed writes with partial sector masks
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          s = model.state_of(2'(c), line[p][c], 5'(p + c));
          send_line(p, S_TOP, 2'(c), line[p][c], 5'(p + c), other_format(s), partial_sectors());
        end
      end
      wait_quiet();
      check_status(1, 0);

      // surfaces without compression: looked up nowhere, state 0
      for (int i = 0; i < 48; i++) begin
        send_line(i % 4, i % 2 ? S_PLAIN : S_ZERO, 2'(i / 4 % 4), mline_in_set(i % 2 ? S_PLAIN : S_ZERO, i, 0),
                  5'(i), i % 3 == 0 ? 4'(8 + i % 8) : 4'(i % 2), 4'(i));
      end
      wait_quiet();
      check_status(1, 0);
      apb_write(REG_STATUS, 32'h0000_0100);
      check_status(1, 0);
      apb_write(REG_STATUS, 32'h0000_0200);
      check_status(1, 0);

      for (int p = 0; p < 4; p++) send_line(p, S_PLAIN, 2'(p), mline_in_set(S_PLAIN, 3, 1), 5'(p), 4'(2 + p), 4'd5);
      wait_quiet();
      check_status(1, 0);
      apb_write(REG_STATUS, 32'hffff_ffff);
      check_status(1, 0);

      flush_and_check();
      pass();
    endtask

    // RUN: REGISTERS
    task run_registers();
      logic [63:0] value;
      int          entries [12] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 170, 85};
      logic [11:0] unmapped [10] = '{12'h00c, 12'h010, 12'h03c, 12'h080, 12'h0fc, 12'h120, 12'h124, 12'h200,
                                     12'h400, 12'h7fc};
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      int          surface;

      watchdog_limit = 80000;
      start_bench();

      // reset values
      check_status(1, 0);
      check_register(REG_CTRL);
      check_register(REG_VERSION);
      for (logic [11:0] a = REG_CLEAR_BASE; a <= REG_CLEAR_TOP; a += 12'd4) check_register(a);
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) check_register(hash_register(l, k));
      end
      foreach (entries[i]) begin
        check_register(desc_register(entries[i], 1'b0));
        check_register(desc_register(entries[i], 1'b1));
      end

      // addresses outside the map
      foreach (unmapped[i]) begin
        check_register(unmapped[i]);
        apb_write(unmapped[i], 32'hffff_ffff);
      end

      // hash masks
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) apb_write(hash_register(l, k), 32'h8000_0000 | (32'h1 << (4 * l + 2 * k)));
      end
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) check_register(hash_register(l, k));
      end
      apb_write(hash_register(2, 1), 32'h7fff_ffff);
      apb_write(hash_register(2, 1) | 12'h003, 32'h5555_aaaa);
      check_register(hash_register(2, 1) | 12'h002);
      apb_write(hash_register(1, 0), 32'h1234_5678, 4'b0111);
      apb_write(hash_register(1, 0), 32'h1234_5678, 4'b1110);
      apb_write(hash_register(1, 0), 32'h1234_5678, 4'b0000);
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) check_register(hash_register(l, k));
      end

      // descriptors: the low half is staged until the high half is written
      foreach (entries[i]) begin
        value = {rnd.next(), rnd.next()};
        apb_write(desc_register(entries[i], 1'b0), value[31:0]);
        check_register(desc_register(entries[i], 1'b0));
        apb_write(desc_register(entries[i], 1'b1), value[63:32]);
        check_register(desc_register(entries[i], 1'b0));
        check_register(desc_register(entries[i], 1'b1));
      end
      apb_write(desc_register(2, 1'b0), 32'hdead_beef);
      apb_write(desc_register(2, 1'b1), 32'h0bad_cafe, 4'b1011);
      check_register(desc_register(2, 1'b0));
      check_register(desc_register(2, 1'b1));
      foreach (entries[i]) begin
        check_register(desc_register(entries[i], 1'b0));
        check_register(desc_register(entries[i], 1'b1));
      end

      // read-only and reserved registers
      apb_write(REG_VERSION, 32'hffff_ffff);
      check_register(REG_VERSION);

      // the fast-clear window: its fields in the fast-clear revision, zeros in the base
      for (logic [11:0] a = REG_CLEAR_BASE; a <= REG_CLEAR_CODE; a += 12'd4) apb_write(a, 32'hffff_ffff);
      apb_write(REG_CLEAR_START + 12'd4, 32'hffff_ffff);
      apb_write(REG_CLEAR_TOP, 32'hffff_ffff);
      for (logic [11:0] a = REG_CLEAR_BASE; a <= REG_CLEAR_START + 12'd4; a += 12'd4) check_register(a);
      check_register(REG_CLEAR_TOP);
      apb_write(REG_CLEAR_SURFACE, 32'h1234_56a5);
      apb_write(REG_CLEAR_FIRST_LO, 32'h89ab_cdef);
      apb_write(REG_CLEAR_FIRST_HI, 32'hffff_fffe);
      apb_write(REG_CLEAR_COUNT, 32'h0000_0000);
      apb_write(REG_CLEAR_CODE, 32'h5a5a_5a53);
      apb_write(REG_CLEAR_COUNT, 32'h0bad_f00d, 4'b0111);
      apb_write(REG_CLEAR_CODE, 32'h0000_0004, 4'b1110);
      apb_write(REG_CLEAR_START, 32'hffff_fffe);
      apb_write(REG_CLEAR_START, 32'h0000_0001);
      for (logic [11:0] a = REG_CLEAR_BASE; a <= REG_CLEAR_START; a += 12'd4) check_register(a);
      check_status(1, 0);
      apb_write(REG_CTRL, 32'hffff_fffe);
      check_register(REG_CTRL);
      apb_write(REG_STATUS, 32'hffff_ffff);
      check_status(1, 0);
      apb_write(REG_CTRL, 32'h0000_0001, 4'b0001);
      check_status(1, 0);

      // the tables the ports use agree with what reads back
      for (int i = 0; i < 160; i++) begin
        random_operation(4, opcode, sectors);
        send(rnd.below(4), '{txn: 24'd0, opcode: opcode, sectors: sectors, surface: 8'(entries[rnd.below(12)]),
                             addr: {rnd.next(), rnd.next()}});
      end
      wait_quiet();
      write_descriptor(8'h00, 64'd0);
      configure();
      for (int i = 0; i < 200; i++) begin
        random_operation(4, opcode, sectors);
        surface = rnd.below(SURFACES);
        send_line(rnd.below(4), surface, 2'(rnd.below(4)), mline_in_set(surface, rnd.below(128), rnd.below(3)),
                  5'(rnd.below(32)), opcode, sectors);
      end
      wait_quiet();
      check_status(1, 0);
      apb_write(REG_STATUS, 32'h0000_0300);
      check_status(1, 0);

      flush_and_check();
      check_register(REG_CTRL);
      pass();
    endtask

    // RUN: FLUSH
    // A dirty line in the last set of channel 0 is flushed with its write-back held, and a read
    // of it waits behind the flush. The write-back is let through offset cycles after it is
    // offered, and the read must miss and fetch the line as written back.
    task flush_races_fill(input int offset);
      logic [35:0] line;
      logic [4:0]  nibble;
      logic [3:0]  s;
      int          fills_before;
      int          waited;

      line = mline_in_set(S_WIDE, 127, 2 + offset);
      nibble = 5'(3 * offset);
      single(offset % 4, S_WIDE, 2'd0, line, nibble, REQ_READ, 4'b1111);
      s = model.state_of(2'd0, line, nibble);
      single(offset % 4, S_WIDE, 2'd0, line, nibble, other_format(s), 4'b1111);

      fills_before = fill_requests[0];
      wb_hold[0] = 1'b1;
      apb_write(REG_CTRL, 32'h0000_0001);
      cycles(20);
      send_line(1, S_WIDE, 2'd0, line, nibble, REQ_READ, 4'b1111);
      waited = 0;
      while (!(mc_wb_valid[0] && mc_wb_addr[0] == line)) begin
        cycles(1);
        waited++;
        if (waited > 3000) fail($sformatf("channel 0 never offered the write-back of line %h", line));
      end
      cycles(offset);
      wb_hold[0] = 1'b0;
      wait_flush_done();
      wait_quiet();
      if (fill_requests[0] - fills_before != 1) fail($sformatf("the read of line %h behind the flush did not miss", line));
    endtask

    // One line in every set of every channel, every other one made dirty. After a flush each of
    // them must miss, so that a set the flush left valid shows as a hit.
    task flush_every_set();
      logic [35:0] line;
      logic [4:0]  nibble;
      logic [3:0]  s;
      int          fills_before [4];

      for (int set = 0; set < SETS; set++) begin
        line = mline_in_set(S_WIDE, set, 16);
        for (int c = 0; c < 4; c++) begin
          nibble = 5'(set + 7 * c);
          if ((set + c) % 2 == 1) begin
            s = model.state_of(2'(c), line, nibble);
            send_line(c, S_WIDE, 2'(c), line, nibble, other_format(s), 4'b1111);
          end else begin
            send_line(c, S_WIDE, 2'(c), line, nibble, REQ_READ, 4'b1111);
          end
        end
      end
      wait_quiet();
      apb_write(REG_CTRL, 32'h0000_0001);
      wait_flush_done();
      wait_quiet();

      fills_before = fill_requests;
      for (int set = 0; set < SETS; set++) begin
        line = mline_in_set(S_WIDE, set, 16);
        for (int c = 0; c < 4; c++) send_line(c, S_WIDE, 2'(c), line, 5'(set + 7 * c), REQ_READ, 4'b1111);
      end
      wait_quiet();
      for (int c = 0; c < 4; c++) begin
        if (fill_requests[c] - fills_before[c] != SETS) begin
          fail($sformatf("channel %0d: %0d of %0d flushed lines missed", c, fill_requests[c] - fills_before[c], SETS));
        end
      end
    endtask

    task run_flush();
      logic [35:0] line [24];
      logic [4:0]  nibble [24];
      logic [3:0]  s;
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      logic        error;
      int          wb_before;
      int          fills_before;
      logic [35:0] missing;
      int          surface;

      watchdog_limit = 80000;
      start_bench();
      configure_surface(S_WIDE);
      configure_surface(S_TOP);
      track_cache = 1'b1;

      for (int i = 0; i < 24; i++) begin
        line[i] = mline_in_set(S_WIDE, 5 * i, i % 3);
        nibble[i] = 5'(rnd.below(32));
        send_line(i % 4, S_WIDE, 2'(i % 4), line[i], nibble[i], REQ_READ, 4'b1111);
      end
      wait_quiet();
      for (int i = 0; i < 16; i++) begin
        s = model.state_of(2'(i % 4), line[i], nibble[i]);
        send_line(i % 4, S_WIDE, 2'(i % 4), line[i], nibble[i], other_format(s), 4'b1111);
      end
      wait_quiet();

      // writing 0 starts nothing
      wb_before = writebacks[0] + writebacks[1] + writebacks[2] + writebacks[3];
      apb_write(REG_CTRL, 32'h0000_0000);
      cycles(200);
      if (writebacks[0] + writebacks[1] + writebacks[2] + writebacks[3] != wb_before) fail("CTRL = 0 started a flush");
      check_status(1, 0);

      // flush with write-backs held; a second flush while it runs
      wb_hold = 4'hf;
      apb_write(REG_CTRL, 32'h0000_0001);
      check_status(0, 1);
      for (int i = 16; i < 24; i++) begin
        s = model.state_of(2'(i % 4), line[i], nibble[i]);
        send_line(i % 4, S_WIDE, 2'(i % 4), line[i], nibble[i], other_format(s), 4'b1111);
      end
      cycles(40);
      apb_write_raw(REG_CTRL, 32'h0000_0001, 4'hf, error);
      if (error !== 1'b0) fail("second flush ended with pslverr");
      check_status(0, 1);
      wb_hold = 4'd0;
      wait_flush_done();
      wait_quiet();
      cycles(300);
      wait_quiet();
      check_status(1, 0);
      for (int i = 0; i < 24; i++) send_line(i % 4, S_WIDE, 2'(i % 4), line[i], nibble[i], REQ_READ, 4'b1111);
      wait_quiet();
      flush_every_set();
      track_cache = 1'b0;

      // flush behind a miss whose fill is held
      for (int i = 0; i < 12; i += 4) begin
        s = model.state_of(2'd0, line[i], nibble[i]);
        send_line(0, S_WIDE, 2'd0, line[i], nibble[i], other_format(s), 4'b1111);
      end
      wait_quiet();
      missing = mline_in_set(S_WIDE, 91, 1);
      fill_hold[0] = 1'b1;
      wb_before = writebacks[0];
      for (int i = 0; i < 8; i++) begin
        case (i % 4)
          0: send_line(i % 4, S_WIDE, 2'd0, missing, 5'(i % 3), 4'(9 + i), 4'b1111);
          1: send_line(i % 4, S_WIDE, 2'd0, missing, 5'(i % 3), REQ_WRITE, partial_sectors());
          default: send_line(i % 4, S_WIDE, 2'd0, missing, 5'(i % 3), REQ_READ, 4'(i));
        endcase
      end
      wait_sent();
      while (fill_queue[0].size() == 0) cycles(1);
      apb_write(REG_CTRL, 32'h0000_0001);
      cycles(150);
      if (writebacks[0] != wb_before) fail("channel 0 flushed a line while a miss was outstanding");
      if (outstanding != 8) fail("requests completed before their fill");
      check_status(0, 1);
      fill_hold[0] = 1'b0;
      wait_flush_done();
      wait_quiet();
      check_memory();
      fills_before = fill_requests[0];
      send_line(0, S_WIDE, 2'd0, missing, 5'd0, REQ_READ, 4'b1111);
      for (int i = 0; i < 12; i += 4) send_line(1, S_WIDE, 2'd0, line[i], nibble[i], REQ_READ, 4'b1111);
      wait_quiet();
      if (fill_requests[0] - fills_before != 4) fail("a line flushed on channel 0 did not miss");

      // a read behind a flush whose write-back of the same line is held
      for (int offset = 0; offset <= 8; offset++) flush_races_fill(offset);

      // flushes in the middle of traffic
      gap_percent = 10;
      wb_ready_percent = 70;
      credit_delay_max = 10;
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 300; i++) begin
          random_operation(2, opcode, sectors);
          surface = i % 2 ? S_WIDE : S_TOP;
          send_line(rnd.below(4), surface, 2'(rnd.below(4)), mline_in_set(surface, rnd.below(6), rnd.below(6)),
                    5'(rnd.below(32)), opcode, sectors);
        end
        cycles(100 + 50 * round);
        apb_write(REG_CTRL, 32'h0000_0001);
        if (round == 1) apb_write(REG_CTRL, 32'h0000_0001);
        wait_sent();
        wait_flush_done();
        wait_quiet();
      end
      wb_ready_percent = 100;

      flush_and_check();
      pass();
    endtask

    // RUN: CORE RESET ALONE
    task run_core_reset();
      request_t    first [4];
      logic [31:0] data;
      logic [31:0] expected;
      logic        error;
      bit          aborted;
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      longint      done_cycle;
      longint      rise_cycle;
      int          surface;
      int          sent_before;

      watchdog_limit = 90000;
      start_bench();
      // the masks of layout 2 come with S_PLAIN, for the hash mask reads across the resets
      configure_surface(S_LOW);
      configure_surface(S_WIDE);
      configure_surface(S_PLAIN);

      for (int trial = 0; trial < 5; trial++) begin
        gap_percent = 15;
        wb_ready_percent = 70;
        for (int i = 0; i < 240; i++) begin
          random_operation(2, opcode, sectors);
          surface = i % 3 == 0 ? S_LOW : S_WIDE;
          send_line(rnd.below(4), surface, 2'(rnd.below(4)), mline_in_set(surface, rnd.below(8), rnd.below(6)),
                    5'(rnd.below(32)), opcode, sectors);
        end
        cycles(150 + 37 * trial);

        // a read of a known register in flight as the core resets
        for (int p = 0; p < 4; p++) begin
          first[p].addr = {rnd.next(), rnd.next()};
          first[p].surface = SURFACE_ID[S_ZERO];
          first[p].sectors = 4'(rnd.below(16));
          first[p].txn = next_txn(p);
        end
        first[0].opcode = REQ_READ;
        first[1].opcode = REQ_WRITE;
        first[2].opcode = 4'(9 + trial);
        first[3].opcode = 4'(2 + trial);
        expected = {1'b0, HASH_MASK[trial]};
        fork
          apb_access(1'b0, hash_register(trial / 2, trial % 2), 32'd0, 4'd0, 1'b0, data, error, aborted);
          begin
            #(period_ns * (3 + 4 * trial) + 1.3 * trial);
            core_reset(10, 1'b1, 4'hf, first);
          end
        join
        if (error === 1'b0 && data !== expected) fail($sformatf("read across core reset returned %h, expected %h", data, expected));

        // an access that meets the core in reset or initialization
        apb_access(1'b1, hash_register(0, 0), 32'h1357_9bdf, 4'hf, 1'b0, data, error, aborted);
        if (error !== 1'b1) fail("write during initialization ended without pslverr");
        wait_ready();
        wb_ready_percent = 100;
        wait_quiet();
        check_register(hash_register(0, 0));
        check_status(1, 0);
        apb_write(REG_STATUS, 32'h0000_0300);
        configure_surface(S_LOW);
        configure_surface(S_WIDE);
        configure_surface(S_PLAIN);
      end

      // an access waits out a long core reset
      @(negedge clk);
      rst_n = 1'b0;
      controllers_to_reset();
      fork
        begin
          repeat (2) @(negedge pclk);
          apb_access(1'b0, REG_VERSION, 32'd0, 4'd0, 1'b1, data, error, aborted);
          done_cycle = cycle;
        end
        begin
          for (int i = 0; i < 60; i++) begin
            @(negedge clk);
            for (int c = 0; c < 4; c++) mc_cmd_credit[c] = reset_edges >= 4 && rnd.chance(50);
          end
          mc_cmd_credit = 4'd0;
          rst_n = 1'b1;
          controller_reset = 1'b0;
          rise_cycle = cycle;
        end
      join
      if (done_cycle <= rise_cycle) fail("an APB access completed while the core was in reset");
      if (error !== 1'b1) fail("an access that met the core in reset ended without pslverr");
      wait_ready();
      configure_surface(S_LOW);

      // credit pulses in reset were ignored: exactly 16 commands
      credit_hold[3] = 1'b1;
      sent_before = commands_sent[3];
      for (int i = 0; i < 24; i++) send_line(i % 4, S_LOW, 2'd3, mline_in_set(S_LOW, i, 0), 5'(i), REQ_READ, 4'hf);
      cycles(400);
      if (commands_sent[3] - sent_before != CMD_CREDITS) begin
        fail($sformatf("channel 3 sent %0d commands after reset with credits held", commands_sent[3] - sent_before));
      end
      credit_hold[3] = 1'b0;
      wait_quiet();

      flush_and_check();
      pass();
    endtask

    // RUN: APB RESET ALONE
    // A STATUS read driven on the bus by hand. With cut > 0, presetn falls before pclk edge cut (edge 1 is the
    // setup edge) and stays low for three edges, with psel and penable held, so that only the reset can keep
    // pready at 0. done is the edge at which pready was 1, or 0.
    task status_read_cut(input int cut, output int done);
      int position;
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = REG_STATUS;
      pstrb = 4'd0;
      done = 0;
      position = 0;
      while (done == 0 && (cut == 0 || position < cut + 2)) begin
        if (position == 1) penable = 1'b1;
        if (position + 1 == cut) presetn = 1'b0;
        @(posedge pclk);
        position++;
        if ($isunknown(pready)) fail("pready is unknown during an access");
        if (cut > 0 && position > cut && pready) begin
          fail($sformatf("pready is 1 at the pclk edge %0d after presetn fell in test mode", position - cut));
        end
        if (presetn && position > 1 && pready) done = position;
        if (position > apb_timeout) fail("STATUS read did not complete");
        @(negedge pclk);
      end
      presetn = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
    endtask

    task run_apb_reset();
      logic [31:0] data;
      logic [31:0] low;
      logic [31:0] unused;
      logic        error;
      bit          aborted;
      logic        write_error;
      bit          write_aborted;
      logic [63:0] old_value;
      logic [63:0] new_value;
      logic [7:0]  entry;
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      int          surface;
      int          due;
      int          done;
      int          cut_reads;

      watchdog_limit = 80000;
      start_bench();
      configure();
      send_line(0, S_LOW, 2'd0, mline_in_set(S_LOW, 0, 0), 5'd0, 4'd4, 4'd0);
      wait_quiet();

      for (int trial = 0; trial < 6; trial++) begin
        gap_percent = 10;
        for (int i = 0; i < 200; i++) begin
          random_operation(0, opcode, sectors);
          surface = rnd.below(4);
          send_line(rnd.below(4), surface, 2'(rnd.below(4)), mline_in_set(surface, rnd.below(64), 0),
                    5'(rnd.below(32)), opcode, sectors);
        end
        cycles(100);

        // a descriptor write cut by APB reset, then an access in the first cycle after it
        entry = 8'hc0 + 8'(trial);
        old_value = model.descriptor[entry];
        new_value = {rnd.next(), rnd.next()};
        new_value[63:39] = 25'(rnd.next());
        apb_write(desc_register(entry, 1'b0), new_value[31:0]);
        fork
          begin
            apb_access(1'b1, desc_register(entry, 1'b1), new_value[63:32], 4'hf, 1'b0, unused, write_error,
                       write_aborted);
            if (!write_aborted && write_error !== 1'b0) fail("descriptor write ended with pslverr");
          end
          begin
            repeat (1 + trial) @(negedge pclk);
            presetn = 1'b0;
            psel = 1'b0;
            penable = 1'b0;
            repeat (3) @(negedge pclk);
            presetn = 1'b1;
            apb_access(1'b0, desc_register(entry, 1'b1), 32'd0, 4'd0, 1'b1, data, error, aborted);
          end
        join
        if (error !== 1'b0) fail("first read after APB reset ended with pslverr");
        apb_read(desc_register(entry, 1'b0), low, error);
        if ({data, low} === old_value) begin
          model.descriptor[entry] = old_value;
        end else if ({data, low} === {new_value[63:32], model.staging}) begin
          model.descriptor[entry] = {data, low};
        end else begin
          fail($sformatf("descriptor %h reads %h after an interrupted write of %h over %h", entry, {data, low},
                         new_value, old_value));
        end

        // every port's table agrees
        for (int p = 0; p < 4; p++) begin
          random_operation(0, opcode, sectors);
          send(p, '{txn: 24'd0, opcode: opcode, sectors: sectors, surface: entry, addr: {rnd.next(), rnd.next()}});
        end
        wait_quiet();
        check_status(1, 0);
      end

      // APB reset while idle, then an access in its first cycle
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
      apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, 1'b1, data, error, aborted);
      if (error !== 1'b0 || data[STATUS_ERR_OPCODE] !== 1'b1 || data[STATUS_READY] !== 1'b1) begin
        fail($sformatf("STATUS reads %h after APB reset", data));
      end
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) check_register(hash_register(l, k));
      end
      for (int i = 0; i < SURFACES; i++) begin
        check_register(desc_register(SURFACE_ID[i], 1'b0));
        check_register(desc_register(SURFACE_ID[i], 1'b1));
      end

      // test mode: presetn cuts a read one and two edges before it would complete
      @(negedge pclk);
      test_mode = 1'b1;
      status_read_cut(0, due);
      if (due < 3) fail($sformatf("STATUS read completed at pclk edge %0d", due));
      cut_reads = 0;
      for (int back = 1; back <= 2; back++) begin
        status_read_cut(due - back, done);
        if (done == 0) cut_reads++;
        check_status(1, 0);
      end
      if (cut_reads == 0) fail("no read was cut by presetn in test mode");
      @(negedge pclk);
      test_mode = 1'b0;

      flush_and_check();
      pass();
    endtask

    // RUN: CONSTRAINED RANDOM
    task run_random();
      logic [3:0] opcode;
      logic [3:0] sectors;
      int         surface;
      int         set;

      watchdog_limit = 90000;
      start_bench();
      configure_surface(S_PLAIN);
      configure_surface(S_WIDE);
      configure_surface(S_TOP);
      gap_percent = 25;
      fill_req_ready_percent = 70;
      wb_ready_percent = 60;
      fill_delay_min = 1;
      fill_delay_max = 30;
      credit_delay_min = 1;
      credit_delay_max = 25;

      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 500; i++) begin
          random_operation(3, opcode, sectors);
          case (rnd.below(10))
            0: surface = S_PLAIN;
            1, 2, 3, 4: surface = S_WIDE;
            default: surface = S_TOP;
          endcase
          set = rnd.below(2) * 77 + 5;
          send_line(rnd.below(4), surface, 2'(rnd.below(4)), mline_in_set(surface, set, rnd.below(6)),
                    5'(rnd.below(2) * 15 + rnd.below(2) * 16), opcode, sectors);
        end
        for (int i = 0; i < 8; i++) begin
          cycles(60);
          credit_hold = 4'(rnd.below(16));
        end
        credit_hold = 4'd0;
        if (round == 2) apb_write(REG_CTRL, 32'h0000_0001);
        wait_quiet();
      end
      fill_req_ready_percent = 100;
      wb_ready_percent = 100;

      flush_and_check();
      pass();
    endtask

    // RUN: A STATE CHANGE JUST AHEAD OF A FILL OR A FLUSH WALK
    // Lines 0 to 3 of a set of channel 3 are cached clean in ways 0 to 3, so way 0 is the victim
    // of the fill of line 4. A write to line 0 is queued and the held fill is let through delay
    // cycles later. Lines 5 to 8 then evict the whole set, and line 0 must reach memory as written.
    task write_ahead_of_fill(input int set, input int delay, input bit partial, output bit hit);
      logic [35:0]  line [9];
      logic [4:0]   nibble;
      logic [3:0]   s;
      logic [3:0]   opcode;
      logic [3:0]   sectors;
      logic [3:0]   written;
      logic [127:0] stored;
      request_t     write_request;
      int           fills_before;

      for (int j = 0; j < 9; j++) line[j] = mline_in_set(S_TOP, set, j);
      track_cache = 1'b1;
      for (int j = 0; j < 4; j++) single(j, S_TOP, 2'd3, line[j], 5'(j), REQ_READ, 4'b1111);
      if (model.victim_way(2'd3, set) != 0 || model.way_line[3][set][0] != line[0]) begin
        fail($sformatf("set %0d of channel 3 does not hold line %h as its victim", set, line[0]));
      end
      track_cache = 1'b0;

      // a partial write needs a compressed nibble, a compressed write any other format
      nibble = 5'(set % 32);
      if (partial) begin
        for (int n = 31; n >= 0; n--) begin
          if (model.state_of(2'd3, line[0], 5'(n)) != 4'd0) nibble = 5'(n);
        end
      end
      s = model.state_of(2'd3, line[0], nibble);
      opcode = other_format(s);
      sectors = 4'b1111;
      if (partial && s != 4'd0) begin
        opcode = REQ_WRITE;
        sectors = 4'b0101;
      end
      write_request = make_request(S_TOP, 2'd3, line[0], nibble, opcode, sectors);

      hold_miss(2, S_TOP, 2'd3, line[4], 5'd31);
      fills_before = fill_requests[3];
      race_fill(1, 2'd3, write_request, write_request, 1, delay);
      wait_quiet();
      hit = fill_requests[3] == fills_before;
      written = model.state_of(2'd3, line[0], nibble);
      if (written == s) fail($sformatf("the write to line %h changed no state", line[0]));

      for (int j = 5; j < 9; j++) single(3, S_TOP, 2'd3, line[j], 5'd0, REQ_READ, 4'b1111);
      stored = model.memory_line(2'd3, line[0]);
      if (stored[4 * nibble +: 4] !== written) begin
        fail($sformatf("write to line %h (opcode %0d, fill delay %0d) was lost: memory holds state %h, expected %h",
                       line[0], opcode, delay, stored[4 * nibble +: 4], written));
      end
      single(0, S_TOP, 2'd3, line[0], nibble, REQ_READ, 4'b1111);
    endtask

    // Lines 2k and 2k + 1 of a set are cached, the second dirty. A flush is written on the APB at a
    // falling pclk edge, and a compressed write to the first line is queued gap cycles after that
    // edge (gap may be as low as -50). Returns the cycles from the flush write to the offer of each
    // line's write-back, or -1 where none was offered.
    task write_ahead_of_flush(input int set, input int k, input bit write, input int gap, output int line0_wb,
                              output int line1_wb);
      logic [35:0] line [2];
      logic [4:0]  nibble;
      logic [3:0]  s;
      logic [31:0] unused;
      logic        error;
      logic        expected_error;
      bit          aborted;
      bit          flush;
      bit          started;
      bit          done;
      longint      start;
      int          fills_before;

      for (int j = 0; j < 2; j++) line[j] = mline_in_set(S_TOP, set, 2 * k + j);
      nibble = 5'(k);
      s = model.state_of(2'd3, line[1], nibble);
      send_line(0, S_TOP, 2'd3, line[0], nibble, REQ_READ, 4'b1111);
      send_line(1, S_TOP, 2'd3, line[1], nibble, other_format(s), 4'b1111);
      wait_quiet();
      s = model.state_of(2'd3, line[0], nibble);

      line0_wb = -1;
      line1_wb = -1;
      done = 1'b0;
      if (gap < -50) fail($sformatf("flush gap %0d out of range", gap));
      fills_before = fill_requests[3];
      @(negedge pclk);
      start = cycle + 50;
      fork
        begin
          repeat (5) @(negedge pclk);
          apb_access(1'b1, REG_CTRL, 32'h0000_0001, 4'hf, 1'b1, unused, error, aborted);
          expected_error = model.register_write(REG_CTRL, 32'h0000_0001, 4'hf, flush, started);
          if (error !== expected_error) fail("flush write ended with pslverr");
          wait_flush_done();
          wait_quiet();
          done = 1'b1;
        end
        begin
          if (write) begin
            cycles(50 + gap);
            send_line(1, S_TOP, 2'd3, line[0], nibble, other_format(s), 4'b1111);
          end
        end
        begin
          while (!done) begin
            cycles(1);
            if (mc_wb_valid[3] && mc_wb_addr[3] == line[0] && line0_wb < 0) line0_wb = int'(cycle - start);
            if (mc_wb_valid[3] && mc_wb_addr[3] == line[1] && line1_wb < 0) line1_wb = int'(cycle - start);
          end
        end
      join
      if (line1_wb < 0) fail($sformatf("the flush wrote back no dirty line %h", line[1]));

      // A write taken after the walk misses, so a write neither written back nor refetched was lost
      if (write && line0_wb < 0 && fill_requests[3] == fills_before) begin
        fail($sformatf("write to line %h at flush gap %0d was neither written back by the walk nor refetched after it",
                       line[0], gap));
      end
      single(2, S_TOP, 2'd3, line[0], nibble, REQ_READ, 4'b1111);
    endtask

    task run_set_race();
      int first_set;
      int first_wb;
      int last_wb;
      int line0_wb;
      int line1_wb;
      int ahead;
      int trials;
      int hits;
      bit hit;

      watchdog_limit = 150000;
      start_bench();
      configure_surface(S_TOP);
      credit_delay_max = 3;
      fill_delay_min = 2;
      fill_delay_max = 6;

      // the sweep must see the write both ahead of the fill and behind it
      for (int partial = 0; partial < 2; partial++) begin
        hits = 0;
        for (int delay = 0; delay <= 12; delay++) begin
          write_ahead_of_fill(16 * partial + delay, delay, partial[0], hit);
          hits += hit;
        end
        $display("fill sweep, %s write: the write hit line 0 in %0d of 13 trials", partial ? "partial" : "compressed",
                 hits);
        if (hits == 0 || hits == 13) fail("the fill sweep does not cross the write");
      end

      // the walk's first set, from the write-backs of sets 0 and 127 with no write queued
      write_ahead_of_flush(0, 0, 1'b0, 0, line0_wb, first_wb);
      write_ahead_of_flush(127, 0, 1'b0, 0, line0_wb, last_wb);
      first_set = first_wb <= last_wb ? 0 : 127;
      if (first_wb > last_wb) first_wb = last_wb;
      $display("flush write to the first write-back of the walk: %0d cycles, from set %0d", first_wb, first_set);

      // the write lands on either side of the walk's read of its set
      ahead = 0;
      trials = 0;
      for (int gap = first_wb - 24; gap <= first_wb + 2; gap++) begin
        write_ahead_of_flush(first_set, trials + 1, 1'b1, gap, line0_wb, line1_wb);
        if (line0_wb >= 0) ahead++;
        trials++;
      end
      $display("flush sweep: the walk wrote back the written line in %0d of %0d trials", ahead, trials);
      if (ahead == 0 || ahead == trials) fail("the flush sweep does not cross the walk");

      flush_and_check();
      pass();
    endtask

    // RUN: REPLAYS AND DECOMPRESS PAIRS WITHOUT CREDITS
    // Requests park on one missing line of channel 1 while credits are held, the fill is let
    // through, and credits return only later. Every request must get its commands, none twice.
    task replay_without_credits(input logic [35:0] line, input bit writes, input bit spent,
                                input logic [35:0] hit_line);
      int sent_before;
      int fills_before;
      int expected;
      int waited;
      int count;
      int port;
      int taken;
      logic [3:0] s;

      wait_quiet();
      credit_hold[1] = 1'b1;
      credit_allow[1] = 0;
      sent_before = commands_sent[1];
      if (spent) begin
        for (int i = 0; i < CMD_CREDITS; i++) send_line(3, S_LOW, 2'd1, hit_line, 5'(i), REQ_READ, 4'b1111);
        wait_sent();
        wait_outstanding(0);
        if (commands_sent[1] - sent_before != CMD_CREDITS) fail("channel 1 did not spend its credits on hits");
      end

      // 20 requests to distinct data lines, then reads of the first twelve behind them on the same port
      fill_hold[1] = 1'b1;
      fills_before = fill_requests[1];
      expected = 0;
      for (int i = 0; i < 32; i++) begin
        port = writes ? 0 : i % 20 % 3;
        if (writes && i < 20) begin
          s = model.state_of(2'd1, line, 5'(i));
          if (s == 4'd0) fail($sformatf("nibble %0d of line %h is not compressed", i, line));
          send_line(port, S_LOW, 2'd1, line, 5'(i), REQ_WRITE, 4'(1 + i % 14));
          expected += 2;
        end else begin
          send_line(port, S_LOW, 2'd1, line, 5'(i % 20), REQ_READ, 4'(i));
          expected += 1;
        end
      end
      waited = 0;
      while (fill_queue[1].size() == 0) begin
        cycles(1);
        waited++;
        if (waited > 500) fail($sformatf("channel 1 never requested line %h", line));
      end
      cycles(80);
      count = commands_sent[1] - sent_before - (spent ? CMD_CREDITS : 0);
      if (count != 0) fail($sformatf("channel 1 sent %0d commands with the fill of line %h held", count, line));

      // fill let through, credits still held
      taken = outstanding;
      fill_hold[1] = 1'b0;
      cycles(200);
      count = commands_sent[1] - sent_before;
      $display("line %h, %s, %0d credits: %0d of 32 requests taken, %0d commands before the credits returned", line,
               writes ? "partial writes" : "reads", spent ? 0 : CMD_CREDITS, taken, count - (spent ? CMD_CREDITS : 0));
      if (spent && count != CMD_CREDITS) begin
        fail($sformatf("channel 1 sent %0d commands on no credits", count - CMD_CREDITS));
      end
      if (!spent) check_credit_stall(1, count, CMD_CREDITS);
      if (fill_requests[1] - fills_before != 1) fail($sformatf("channel 1 requested line %h %0d times", line,
                                                                fill_requests[1] - fills_before));

      credit_hold[1] = 1'b0;
      wait_quiet();
      count = commands_sent[1] - sent_before - (spent ? CMD_CREDITS : 0);
      if (count != expected) fail($sformatf("channel 1 sent %0d commands for requests that need %0d", count, expected));
      check_status(1, 0);
    endtask

    task run_replay_room();
      logic [35:0] hit_line;
      logic [35:0] read_line [2];
      logic [35:0] write_line [2];

      watchdog_limit = 40000;
      start_bench();
      configure_surface(S_LOW);
      credit_delay_max = 3;

      // two lines with 20 compressed nibbles each, written back and no longer cached
      for (int k = 0; k < 2; k++) begin
        read_line[k] = mline_in_set(S_LOW, 20 + k, 0);
        write_line[k] = mline_in_set(S_LOW, 30 + k, 0);
        for (int n = 0; n < 20; n++) begin
          send_line(n % 4, S_LOW, 2'd1, write_line[k], 5'(n), 4'(8 + (n + k) % 8), 4'b1111);
        end
      end
      wait_quiet();
      apb_write(REG_CTRL, 32'h0000_0001);
      wait_flush_done();
      wait_quiet();
      hit_line = mline_in_set(S_LOW, 10, 0);
      single(3, S_LOW, 2'd1, hit_line, 5'd0, REQ_READ, 4'b1111);

      replay_without_credits(read_line[0], 1'b0, 1'b1, hit_line);
      replay_without_credits(read_line[1], 1'b0, 1'b0, hit_line);
      replay_without_credits(write_line[0], 1'b1, 1'b1, hit_line);
      replay_without_credits(write_line[1], 1'b1, 1'b0, hit_line);

      flush_and_check();
      pass();
    endtask

    // RUN: A FLUSH BEHIND A PARKED COMPRESSED WRITE
    // A compressed write misses with its fill held, a flush is written, and the fill is let through
    // delay cycles after the flush write starts. Once FLUSH_BUSY reads 0 the line must be in memory:
    // a core reset then discards the cache, and a read must still carry the written state.
    task flush_behind_miss(input int trial, input int delay);
      logic [1:0]   channel;
      logic [35:0]  line;
      logic [4:0]   nibble;
      logic [3:0]   written;
      logic [127:0] stored;
      logic [31:0]  data;
      logic         error;
      request_t     first [4];
      int           wb_before;
      int           polls;
      int           waited;

      channel = 2'(trial % 4);
      line = mline_in_set(S_WIDE, 30 + trial, trial % 3);
      nibble = 5'(7 * trial % 32);
      written = other_format(model.state_of(channel, line, nibble));
      wb_before = writebacks[channel];

      fill_hold[channel] = 1'b1;
      send_line(trial % 4, S_WIDE, channel, line, nibble, written, 4'b1111);
      waited = 0;
      while (fill_queue[channel].size() == 0) begin
        cycles(1);
        waited++;
        if (waited > 500) fail($sformatf("channel %0d never requested line %h", channel, line));
      end
      cycles(5);
      fork
        apb_write(REG_CTRL, 32'h0000_0001);
        begin
          cycles(delay);
          fill_hold[channel] = 1'b0;
        end
      join

      polls = 0;
      do begin
        apb_read(REG_STATUS, data, error);
        if (error) fail("STATUS read ended with pslverr");
        polls++;
        if (polls > 200) fail("flush did not finish");
      end while (data[STATUS_FLUSH_BUSY]);
      if (!data[STATUS_IDLE]) fail("STATUS.IDLE is 0 once FLUSH_BUSY has fallen");
      stored = model.memory_line(channel, line);
      if (writebacks[channel] - wb_before != 1 || stored[4 * nibble +: 4] !== written) begin
        fail($sformatf("flush done with line %h of channel %0d not written back (fill delay %0d, %0d write-backs, %s)",
                       line, channel, delay, writebacks[channel] - wb_before,
                       $sformatf("state %h in memory, %h written", stored[4 * nibble +: 4], written)));
      end

      // nothing cached survives a core reset
      core_reset(10, 1'b0, 4'd0, first);
      wait_ready();
      configure_surface(S_WIDE);
      single(trial % 4, S_WIDE, channel, line, nibble, REQ_READ, 4'b1111);
      if (model.state_of(channel, line, nibble) !== written) begin
        fail($sformatf("line %h reads state %h after the flush and a core reset, written %h", line,
                       model.state_of(channel, line, nibble), written));
      end
    endtask

    task configure_surface(input int index);
      for (int k = 0; k < 2; k++) begin
        apb_write(hash_register(SURFACE_LAYOUT[index], k), {1'b0, HASH_MASK[2 * SURFACE_LAYOUT[index] + k]});
      end
      write_descriptor(SURFACE_ID[index], surface_descriptor(index));
    endtask

    localparam int FLUSH_FILL_DELAY [17] = '{0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20, 25, 30, 40, 60, 100, 400};

    task run_flush_miss();
      watchdog_limit = 120000;
      start_bench();
      configure_surface(S_WIDE);

      for (int trial = 0; trial < 17; trial++) flush_behind_miss(trial, FLUSH_FILL_DELAY[trial]);

      flush_and_check();
      pass();
    endtask

    // RUN: HITS STREAMED FROM ONE PORT AND FROM FOUR
    localparam int STREAM_LINES = 64;
    localparam int STREAM_REQUESTS = 1800;
    localparam int STREAM_WINDOW = 1000;

    // Consecutive line indices take the four ways of a set in turn, so state changes never pile up in one way
    function logic [35:0] stream_line(int surface, int first_set, int index);
      return mline_in_set(surface, first_set + index / 4, index % 4);
    endfunction

    // Port p streams to channel target[p] where stream[p] is set; returns the lowest slice's GB/s
    task stream_hits(input bit [3:0] stream, input int target [4], input int first_set, output real worst,
                     output string shortfall);
      logic [3:0] opcode;
      logic [3:0] sectors;
      int         fills_before;
      int         channel;
      real        gbps;

      for (int p = 0; p < 4; p++) begin
        if (!stream[p]) continue;
        for (int i = 0; i < STREAM_LINES; i++) begin
          send_line(p, p, 2'(target[p]), stream_line(p, first_set, i), 5'd0, REQ_READ, 4'b1111);
        end
      end
      wait_quiet();

      // reads, full writes and compressed writes, never a decompress
      for (int p = 0; p < 4; p++) begin
        if (!stream[p]) continue;
        for (int i = 0; i < STREAM_REQUESTS; i++) begin
          sectors = 4'(rnd.below(16));
          case (rnd.below(10))
            6, 7: begin
              opcode = 4'(8 + rnd.below(8));
              sectors = 4'b1111;
            end
            8, 9: begin
              opcode = REQ_WRITE;
              sectors = 4'b1111;
            end
            default: opcode = REQ_READ;
          endcase
          send_line(p, p, 2'(target[p]), stream_line(p, first_set, i % STREAM_LINES), 5'(i / STREAM_LINES), opcode,
                    sectors);
        end
      end
      fills_before = fill_requests.sum();
      window_count = '{0, 0, 0, 0};
      window_transfers = '{0, 0, 0, 0};
      window_start = cycle + 300;
      window_end = window_start + STREAM_WINDOW;
      while (cycle < window_end) cycles(1);
      for (int p = 0; p < 4; p++) begin
        if (stream[p] && send_queue[p].size() == 0) fail($sformatf("port %0d ran dry inside the window", p));
      end
      wait_quiet();
      if (fill_requests.sum() != fills_before) fail("a streamed request missed");

      worst = 1000.0;
      shortfall = "";
      for (int p = 0; p < 4; p++) begin
        if (!stream[p]) continue;
        channel = target[p];
        gbps = real'(window_count[channel]) / real'(STREAM_WINDOW) * 128.0;
        $display("port %0d to slice %0d: %0d requests taken, %0d sent on in %0d cycles, %0.2f GB/s", p, channel,
                 window_transfers[p], window_count[channel], STREAM_WINDOW, gbps);
        if (gbps < worst) worst = gbps;
        if (gbps < 126.7) begin
          shortfall = {shortfall, $sformatf(" slice %0d at %0.2f GB/s from port %0d;", channel, gbps, p)};
        end
      end
      window_start = 0;
      window_end = 0;
    endtask

    task run_port_stream();
      int    target [4];
      real   one_port;
      real   four_ports;
      string one_shortfall;
      string four_shortfall;

      watchdog_limit = 40000;
      start_bench();
      configure();
      credit_delay_min = 1;
      credit_delay_max = 4;
      fill_delay_min = 4;
      fill_delay_max = 12;
      gap_percent = 0;

      target = '{0, 0, 0, 0};
      stream_hits(4'b0001, target, 0, one_port, one_shortfall);
      $display("FIGURE one_port_gbps %0.2f", one_port);

      target = '{1, 2, 3, 0};
      stream_hits(4'b1111, target, 32, four_ports, four_shortfall);
      $display("FIGURE four_port_gbps %0.2f", four_ports);

      if (one_shortfall != "" || four_shortfall != "") begin
        fail($sformatf("hit stream below 126.7 GB/s:%s%s", one_shortfall, four_shortfall));
      end
      flush_and_check();
      pass();
    endtask


    // FAST CLEAR TASKS
    int clear_reads = 0;
    int start_cycles = 0;

    // First data line (addr[39:7]) of the 16 KB region that a metadata line of a surface covers
    function logic [32:0] region_of(int surface, logic [35:0] mline);
      logic [35:0] high;
      high = mline - model.descriptor[SURFACE_ID[surface]][35:0];
      return {high[25:0], 7'd0};
    endfunction

    // Only the registers that change are written
    task write_clear(input logic [7:0] surface, input logic [32:0] first, input logic [31:0] count,
                     input logic [3:0] code);
      if (!HAS_CLEAR || model.clear_surface != surface) apb_write(REG_CLEAR_SURFACE, {24'd0, surface});
      if (!HAS_CLEAR || model.clear_first[31:0] != first[31:0]) apb_write(REG_CLEAR_FIRST_LO, first[31:0]);
      if (!HAS_CLEAR || model.clear_first[32] != first[32]) apb_write(REG_CLEAR_FIRST_HI, {31'd0, first[32]});
      if (!HAS_CLEAR || model.clear_count != count) apb_write(REG_CLEAR_COUNT, count);
      if (!HAS_CLEAR || model.clear_code != code) apb_write(REG_CLEAR_CODE, {28'd0, code});
    endtask

    task start_accepted(input logic [7:0] surface, input logic [32:0] first, input logic [31:0] count,
                        input logic [3:0] code);
      write_clear(surface, first, count, code);
      if (model.start_refused()) fail($sformatf("bench: the clear of %0d lines from %h would be refused", count, first));
      apb_write(REG_CLEAR_START, 32'h0000_0001);
    endtask

    task wait_clear_done(int polls = 60);
      logic [31:0] data;
      logic        error;
      for (int i = 1; i <= polls; i++) begin
        apb_read(REG_STATUS, data, error);
        if (error) fail("STATUS read ended with pslverr");
        if (!data[STATUS_CLEAR_BUSY]) begin
          clear_reads = i;
          return;
        end
      end
      fail($sformatf("CLEAR_BUSY still 1 after %0d reads", polls));
    endtask

    task wait_idle(int polls = 40);
      logic [31:0] data;
      logic        error;
      for (int i = 0; i < polls; i++) begin
        apb_read(REG_STATUS, data, error);
        if (error) fail("STATUS read ended with pslverr");
        if (data[STATUS_IDLE]) return;
      end
      fail($sformatf("STATUS.IDLE still 0 after %0d reads", polls));
    endtask

    // CLEAR_BUSY and IDLE read now
    task check_clear_busy(input bit busy, input int idle = -1);
      logic [31:0] data;
      logic        error;
      apb_read(REG_STATUS, data, error);
      if (error) fail("STATUS read ended with pslverr");
      if (data[STATUS_CLEAR_BUSY] !== busy) fail($sformatf("STATUS.CLEAR_BUSY is %b", data[STATUS_CLEAR_BUSY]));
      if (idle >= 0 && data[STATUS_IDLE] !== idle[0]) fail($sformatf("STATUS.IDLE is %b", data[STATUS_IDLE]));
    endtask

    // A clear and the write-backs and fills it causes are over
    task clear_settled();
      wait_clear_done();
      wait_quiet();
      wait_idle();
      wait_quiet(30000, SINGLE_SETTLE);
    endtask

    // The whole cache is written back: every word a clear wrote has reached memory
    function void flush_closes_clears();
      model.close_clears();
      clear_lines.delete();
      clear_fill_ok.delete();
      clear_fill_dirty.delete();
    endfunction

    // Reads of nibbles first to last of lines metadata lines from mline on every channel
    task read_lines(input int surface, input logic [35:0] mline, input int lines = 1, input int first = 0,
                    input int last = 31);
      for (int k = 0; k < lines; k++) begin
        for (int c = 0; c < 4; c++) begin
          for (int n = first; n <= last; n++) begin
            send_line((c + n) % 4, surface, 2'(c), mline + 36'(k), 5'(n), REQ_READ, 4'b1111);
          end
        end
      end
      wait_quiet();
    endtask

    // Compressed writes to a few nibbles of each line on every channel, so lines are dirty and differ
    // from memory
    task dirty_lines(input int surface, input logic [35:0] mline, input int lines, input int writes);
      for (int k = 0; k < lines; k++) begin
        for (int c = 0; c < 4; c++) begin
          for (int i = 0; i < writes; i++) begin
            send_line(i % 4, surface, 2'(c), mline + 36'(k), 5'(rnd.below(32)), 4'(8 + rnd.below(8)), 4'b1111);
          end
        end
      end
      wait_quiet();
    endtask

    // Slice c stalls: eight misses with their fills held and a ninth line behind them. Its input
    // register still takes one more transfer, so a blocked slice must be sent two clear commands.
    task block_slice(input int channel, input int first_set);
      int waited;
      fill_hold[channel] = 1'b1;
      for (int k = 0; k < 9; k++) begin
        send_line(1 + k % 3, S_WIDE, 2'(channel), mline_in_set(S_WIDE, first_set + k, 1), 5'(k), REQ_READ, 4'b1111);
      end
      waited = 0;
      while (fill_queue[channel].size() < MISS_ENTRIES) begin
        cycles(1);
        waited++;
        if (waited > 500) fail($sformatf("channel %0d requested %0d of 8 lines", channel, fill_queue[channel].size()));
      end
      cycles(40);
    endtask

    // The base revision has no clear engine: the window reads 0, a start does nothing, and
    // STATUS.CLEAR_BUSY stays 0
    task base_clear_checks();
      logic [35:0] line;
      line = mline_in_set(S_LOW, 5, 0);
      configure_surface(S_LOW);
      for (int c = 0; c < 4; c++) send_line(c, S_LOW, 2'(c), line, 5'(3 * c), REQ_READ, 4'b1111);
      wait_quiet();
      write_clear(SURFACE_ID[S_LOW], region_of(S_LOW, line), 128, 4'd5);
      apb_write(REG_CLEAR_START, 32'h0000_0001);
      for (logic [11:0] a = REG_CLEAR_BASE; a <= REG_CLEAR_START; a += 12'd4) check_register(a);
      check_status(1, 0);
      for (int c = 0; c < 4; c++) send_line(c, S_LOW, 2'(c), line, 5'(3 * c), REQ_READ, 4'b1111);
      wait_quiet();
      flush_and_check();
      pass();
    endtask

    // RUN: CLEARS OF WHOLE AND PARTIAL METADATA LINES
    // Lines 0 to 3 of a set are cached dirty on every channel, so line 0 is the victim. A clear of
    // line 0 hits and makes line 2 the victim, which the miss of line 4 then evicts. A whole-line
    // clear of line 5 misses, installs without a fill and writes back line 1, and as a fill it
    // makes line 3 the victim of the miss of line 6.
    task whole_line_clears();
      logic [35:0] line [7];
      logic [3:0]  s;
      int          fills;
      int          written;
      int          sent;

      for (int j = 0; j < 7; j++) line[j] = mline_in_set(S_LOW, 10, j);
      track_cache = 1'b1;
      for (int j = 0; j < 4; j++) begin
        for (int c = 0; c < 4; c++) send_line(c, S_LOW, 2'(c), line[j], 5'(j), REQ_READ, 4'b1111);
        wait_quiet(30000, SINGLE_SETTLE);
      end
      for (int j = 0; j < 4; j++) begin
        for (int c = 0; c < 4; c++) begin
          s = model.state_of(2'(c), line[j], 5'(j + 8));
          send_line(c, S_LOW, 2'(c), line[j], 5'(j + 8), other_format(s), 4'b1111);
        end
        wait_quiet(30000, SINGLE_SETTLE);
      end

      fills = fill_requests.sum();
      written = writebacks.sum();
      sent = commands_sent.sum();
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line[0]), 128, 4'd3);
      clear_settled();
      if (fill_requests.sum() != fills || writebacks.sum() != written || commands_sent.sum() != sent) begin
        fail("a clear of cached lines fetched, wrote back or sent a command");
      end
      for (int c = 0; c < 4; c++) send_line(c, S_LOW, 2'(c), line[4], 5'd1, REQ_READ, 4'b1111);
      wait_quiet();

      fills = fill_requests.sum();
      written = writebacks.sum();
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line[5]), 128, 4'd6);
      clear_settled();
      if (fill_requests.sum() != fills) fail("a whole-line clear that missed requested its line");
      if (writebacks.sum() - written != 4) fail($sformatf("%0d dirty victims written back for 4 installs",
                                                          writebacks.sum() - written));
      for (int c = 0; c < 4; c++) send_line(c, S_LOW, 2'(c), line[6], 5'd2, REQ_READ, 4'b1111);
      wait_quiet();
      fills = fill_requests.sum();
      read_lines(S_LOW, line[5]);
      read_lines(S_LOW, line[0]);
      if (fill_requests.sum() != fills) fail("a line that a clear left cached missed");
      track_cache = 1'b0;
    endtask

    // A clear of a line whose write-back waits in the port. A whole-line clear installs the line
    // without a fill, a clear of word 0 requests it only after the write-back has gone. A flush
    // then queues the cleared line's write-back behind the waiting one, and memory must end with
    // the cleared line.
    task clear_behind_writeback(input bit whole, input int set);
      logic [35:0]  line [5];
      logic [35:0]  evicted;
      logic [3:0]   s;
      logic [127:0] stored;
      int           fills;
      int           waited;

      for (int j = 0; j < 5; j++) line[j] = mline_in_set(S_LOW, set, j);
      track_cache = 1'b1;
      for (int j = 0; j < 4; j++) single(j, S_LOW, 2'd1, line[j], 5'(j), REQ_READ, 4'b1111);
      for (int j = 0; j < 4; j++) begin
        s = model.state_of(2'd1, line[j], 5'(j));
        single(j, S_LOW, 2'd1, line[j], 5'(j), other_format(s), 4'b1111);
      end
      evicted = model.way_line[1][set][model.victim_way(2'd1, set)];
      track_cache = 1'b0;

      wb_hold[1] = 1'b1;
      send_line(0, S_LOW, 2'd1, line[4], 5'd0, REQ_READ, 4'b1111);
      waited = 0;
      while (!(mc_wb_valid[1] && mc_wb_addr[1] == evicted)) begin
        cycles(1);
        waited++;
        if (waited > 500) fail($sformatf("channel 1 never offered the write-back of line %h", evicted));
      end
      fills = fill_requests[1];
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, evicted), whole ? 128 : 64, 4'd5);
      wait_clear_done();
      apb_write(REG_CTRL, 32'h0000_0001);
      cycles(60);
      if (fill_requests[1] != fills) fail($sformatf("channel 1 requested line %h before its write-back", evicted));
      wb_hold[1] = 1'b0;
      wait_flush_done();
      wait_quiet();
      if (fill_requests[1] - fills != (whole ? 0 : 1)) begin
        fail($sformatf("channel 1 requested line %h %0d times for a %s clear", evicted, fill_requests[1] - fills,
                       whole ? "whole-line" : "partial"));
      end
      stored = model.memory_line(2'd1, evicted);
      if (stored !== model.line(2'd1, evicted)) begin
        fail($sformatf("line %h of channel 1 holds %h after the flush, expected %h", evicted, stored,
                       model.line(2'd1, evicted)));
      end
      read_lines(S_LOW, evicted, 1, 0, 7);
    endtask

    // A partial clear waits for its held fill after CLEAR_BUSY has fallen: IDLE stays 0 until the
    // fill is let through
    task clear_holds_idle();
      logic [35:0] line;
      line = mline_in_set(S_LOW, 16, 0);
      fill_hold = 4'hf;
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line) + 33'd8, 8, 4'd7);
      for (int c = 0; c < 4; c++) begin
        for (int waited = 0; fill_queue[c].size() == 0; waited++) begin
          if (waited > 500) fail($sformatf("channel %0d never requested line %h for a partial clear", c, line));
          cycles(1);
        end
      end
      wait_clear_done();
      cycles(60);
      check_clear_busy(1'b0, 0);
      fill_hold = 4'd0;
      clear_settled();
      read_lines(S_LOW, line, 1, 0, 3);
    endtask

    // A clear of count lines from line offset of mline's region. With cached set, the lines it
    // touches are cached and dirtied first. Each line that a partial command missed is fetched once,
    // and every nibble of the lines and of the next one is read back on every channel.
    task range_clear(input logic [35:0] mline, input int offset, input int count, input bit cached,
                     input logic [3:0] code);
      clear_command_t command;
      bit             fetched [line_key_t];
      int             lines;
      int             fills [4];
      int             expected [4];

      lines = (offset + count - 1) / 128 + 1;
      if (cached) begin
        for (int k = 0; k < lines; k++) begin
          for (int c = 0; c < 4; c++) send_line(c, S_LOW, 2'(c), mline + 36'(k), 5'(rnd.below(32)), REQ_READ, 4'b1111);
        end
        wait_quiet();
        dirty_lines(S_LOW, mline, lines, 6);
      end
      fills = fill_requests;
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, mline) + 33'(offset), 32'(count), code);
      expected = '{0, 0, 0, 0};
      foreach (model.pending_commands[i]) begin
        command = model.pending_commands[i];
        if (!cached && !whole_line(command) && !fetched.exists(line_key(command.channel, command.mline))) begin
          fetched[line_key(command.channel, command.mline)] = 1'b1;
          expected[command.channel]++;
        end
      end
      clear_settled();
      for (int c = 0; c < 4; c++) begin
        if (fill_requests[c] - fills[c] != expected[c]) begin
          fail($sformatf("clear of %0d lines from %0d: channel %0d made %0d fill requests, expected %0d", count, offset,
                         c, fill_requests[c] - fills[c], expected[c]));
        end
      end
      read_lines(S_LOW, mline, lines + 1);
    endtask

    // The first command of a request just queued on a port is recorded
    function bit [23:0] watch_last(int port);
      bit [23:0] txn;
      txn = send_queue[port][$].txn;
      watch_txn[txn] = 1'b1;
      return txn;
    endfunction

    function command_t watched_command(bit [23:0] txn);
      if (!watched.exists(txn)) fail($sformatf("txn %h got no command", txn));
      return watched[txn];
    endfunction

    // A clear of FAIR_LINES lines that are not cached installs them one after another at every
    // slice, while each port keeps one read that misses in flight to its own slice and the
    // controller returns each fill within two cycles. Installs and fills take turns, so every fill
    // is taken soon after it is offered, and the clear still finishes while the reads go on.
    localparam int FAIR_LINES = 48;

    // A waiting fill lets at most one install go ahead of it (interface, Fast clear, At the slice).
    // An install is one pass of a line through the slice's pipeline, which a hit crosses together
    // with the port and the crossbar within the latency limit of 11 cycles. The install ahead may
    // itself have waited for the fill before, so we allow two such passes.
    localparam int FILL_TURN_LIMIT = 2 * 11;

    task fills_beside_installs();
      logic [35:0] line;
      bit          reading;
      bit          started [4];
      bit [23:0]   read_txn [4];
      int          reads [4];
      int          during [4];

      line = mline_in_set(S_LOW, 0, 2);
      write_clear(SURFACE_ID[S_LOW], region_of(S_LOW, line), FAIR_LINES * 128, 4'd4);
      fill_delay_min = 1;
      fill_delay_max = 2;
      fill_watch = 1'b1;
      fill_wait_limit = FILL_TURN_LIMIT;
      reads = '{0, 0, 0, 0};
      started = '{0, 0, 0, 0};
      reading = 1'b1;
      fork
        begin
          while (reading) begin
            for (int c = 0; c < 4; c++) begin
              if (started[c] && (send_queue[c].size() != 0 || cl_valid[c] || flight.exists(read_txn[c]))) continue;
              send_line(c, S_LOW, 2'(c), mline_in_set(S_LOW, 64 + reads[c] % 64, 3), 5'(c), REQ_READ, 4'b1111);
              read_txn[c] = send_queue[c][$].txn;
              started[c] = 1'b1;
              reads[c]++;
            end
            cycles(1);
          end
        end
        begin
          start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line), FAIR_LINES * 128, 4'd4);
          wait_clear_done();
          during = fills_watched;
          reading = 1'b0;
        end
      join
      wait_quiet();
      fill_watch = 1'b0;
      fill_delay_min = 2;
      fill_delay_max = 8;

      for (int c = 0; c < 4; c++) begin
        $display("fills beside installs, channel %0d: %0d fills, %0d before CLEAR_BUSY read 0, %0d waited, %s",
                 c, fills_watched[c], during[c], fills_delayed[c], $sformatf("worst %0d cycles", fill_wait_worst[c]));
        if (during[c] < 3) fail($sformatf("channel %0d took only %0d fills while the clear was busy", c, during[c]));
      end

      // one nibble of every cleared line on every channel
      for (int j = 0; j < FAIR_LINES; j++) begin
        for (int c = 0; c < 4; c++) begin
          send_line((c + j) % 4, S_LOW, 2'(c), line + 36'(j), 5'((j + 5 * c) % 32), REQ_READ, 4'b1111);
        end
      end
      wait_quiet();
    endtask

    // DR22: a whole-line clear that hits on every channel, between partial clears of the lines
    // before and after it. Line 0 of the set and both neighbours are the first lines of fresh sets,
    // so they sit in way 0 with two more lines of other sets, and lines 1 to 3 of the set fill ways
    // 1 to 3. Port 0 sends partial and compressed writes to the other lines of way 0 and port 1
    // reads them, so a write and a read of way 0 follow the clear at once in the round robin.
    // Ports 2 and 3 write and read the other ways of the set. Port 1 also reads one data line of
    // the cleared line, so each slice shows where it took the clear, and every state is read back.
    localparam int BEHIND_REQUESTS = 64;

    task writes_behind_clear();
      logic [35:0] line [4];
      logic [35:0] way_zero [4];
      logic [32:0] first;
      logic [3:0]  code;
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      logic [1:0]  channel;
      logic [1:0]  probe_channel [bit [23:0]];
      int          old_seen [4];
      int          code_seen [4];
      int          fills;
      int          written;

      for (int k = 0; k < 4; k++) line[k] = mline_in_set(S_LOW, 112, k);
      way_zero[0] = line[0] - 36'd1;
      way_zero[1] = line[0] + 36'd1;
      way_zero[2] = mline_in_set(S_LOW, 115, 0);
      way_zero[3] = mline_in_set(S_LOW, 116, 0);
      code = 4'd2;
      first = region_of(S_LOW, way_zero[0]) + 33'd100;

      // way 0 first, then the other ways of the set, and everything dirty
      fork
        write_clear(SURFACE_ID[S_LOW], first, 28 + 128 + 40, code);
        begin
          for (int c = 0; c < 4; c++) begin
            send_line(c, S_LOW, 2'(c), line[0], 5'(rnd.below(32)), REQ_READ, 4'b1111);
            for (int j = 0; j < 4; j++) send_line(j, S_LOW, 2'(c), way_zero[j], 5'(rnd.below(32)), REQ_READ, 4'b1111);
          end
          wait_quiet();
          for (int c = 0; c < 4; c++) begin
            for (int k = 1; k < 4; k++) send_line(k, S_LOW, 2'(c), line[k], 5'(rnd.below(32)), REQ_READ, 4'b1111);
          end
          wait_quiet();
          for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < 3; i++) begin
              for (int k = 0; k < 4; k++) begin
                send_line(k, S_LOW, 2'(c), line[k], 5'(rnd.below(32)), 4'(8 + rnd.below(8)), 4'b1111);
                send_line(k, S_LOW, 2'(c), way_zero[k], 5'(rnd.below(32)), 4'(8 + rnd.below(8)), 4'b1111);
              end
            end
          end
          wait_quiet();
        end
      join

      fills = fill_requests.sum();
      written = writebacks.sum();
      for (int i = 0; i < BEHIND_REQUESTS; i++) begin
        for (int p = 0; p < 4; p++) begin
          channel = 2'((i + p) % 4);
          case (p)
            0: begin
              if (rnd.chance(50)) opcode = REQ_WRITE;
              else opcode = 4'(8 + rnd.below(8));
              send_line(0, S_LOW, channel, way_zero[rnd.below(4)], 5'(rnd.below(32)), opcode, partial_sectors());
            end
            1: begin
              if ((i / 4) % 2 == 0) begin
                send_line(1, S_LOW, channel, line[0], 5'(7 + channel), REQ_READ, 4'b1111);
                probe_channel[watch_last(1)] = channel;
              end else begin
                send_line(1, S_LOW, channel, way_zero[rnd.below(4)], 5'(rnd.below(32)), REQ_READ, 4'b1111);
              end
            end
            2: begin
              random_operation(0, opcode, sectors);
              send_line(2, S_LOW, channel, line[1 + rnd.below(3)], 5'(rnd.below(32)), opcode, sectors);
            end
            default: begin
              send_line(3, S_LOW, channel, rnd.chance(50) ? line[1 + rnd.below(3)] : way_zero[rnd.below(4)],
                        5'(rnd.below(32)), REQ_READ, 4'b1111);
            end
          endcase
        end
      end
      cycles(4);
      start_accepted(SURFACE_ID[S_LOW], first, 28 + 128 + 40, code);
      wait_clear_done();
      wait_quiet();
      if (fill_requests.sum() != fills || writebacks.sum() != written) begin
        fail("requests and clears of cached lines fetched or wrote back");
      end

      old_seen = '{0, 0, 0, 0};
      code_seen = '{0, 0, 0, 0};
      foreach (probe_channel[txn]) begin
        if (watched_command(txn).state == code) code_seen[probe_channel[txn]]++;
        else old_seen[probe_channel[txn]]++;
      end
      for (int c = 0; c < 4; c++) begin
        $display("clear behind writes: slice %0d took the clear after %0d of %0d reads of its line", c, old_seen[c],
                 old_seen[c] + code_seen[c]);
        if (old_seen[c] == 0 || code_seen[c] == 0) fail($sformatf("the requests did not meet the clear at slice %0d", c));
      end

      for (int c = 0; c < 4; c++) begin
        for (int n = 0; n < 32; n++) begin
          for (int k = 0; k < 4; k++) begin
            send_line((c + n + k) % 4, S_LOW, 2'(c), line[k], 5'(n), REQ_READ, 4'b1111);
            send_line((c + n + k + 1) % 4, S_LOW, 2'(c), way_zero[k], 5'(n), REQ_READ, 4'b1111);
          end
        end
      end
      wait_quiet();
    endtask

    // Model counterexample clear_wb_order: a whole-line clear installs B dirty on every channel,
    // B is evicted on channel 2 with its write-back held in the port, and a second clear of B
    // with another code installs it again. A flush then writes the second copy back behind the
    // first, so memory must end with the second code.
    task clear_wb_order();
      logic [35:0] line [5];
      int          waited;

      for (int k = 0; k < 5; k++) line[k] = mline_in_set(S_LOW, 20, k);
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line[0]), 128, 4'd3);
      clear_settled();

      // lines 1 to 3 take the free ways, and line 4 then evicts B
      wb_hold[2] = 1'b1;
      for (int k = 1; k < 5; k++) begin
        send_line(k % 4, S_LOW, 2'd2, line[k], 5'(k), REQ_READ, 4'b1111);
        wait_outstanding(0);
      end
      waited = 0;
      while (!(mc_wb_valid[2] && mc_wb_addr[2] == line[0])) begin
        cycles(1);
        waited++;
        if (waited > 300) fail($sformatf("bench: channel 2 did not evict line %h", line[0]));
      end
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line[0]), 128, 4'd6);
      wait_clear_done();
      apb_write(REG_CTRL, 32'h0000_0001);
      cycles(40);
      wb_hold[2] = 1'b0;
      wait_flush_done();
      wait_quiet();
      flush_closes_clears();
      if (model.memory_line(2'd2, line[0]) !== {32{4'd6}}) begin
        fail($sformatf("line %h of channel 2 holds %h after two clears and a flush", line[0],
                       model.memory_line(2'd2, line[0])));
      end
      read_lines(S_LOW, line[0], 1, 0, 3);
    endtask

    // Model counterexample clear_partial_miss: a clear of nibbles 20 to 27 of an uncached line
    // fetches it, a flush writes it back, and a clear of nibbles 2 to 9 fetches it again. Both
    // ranges must hold their codes.
    task clear_partial_miss();
      logic [35:0] line;
      int          fills;

      line = mline_in_set(S_LOW, 24, 0);
      fills = fill_requests.sum();
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line) + 33'd80, 32, 4'd5);
      clear_settled();
      apb_write(REG_CTRL, 32'h0000_0001);
      wait_flush_done();
      wait_quiet();
      flush_closes_clears();
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line) + 33'd8, 32, 4'd2);
      clear_settled();
      if (fill_requests.sum() - fills != 8) fail($sformatf("two partial clears of a line that missed made %0d fill requests",
                                                           fill_requests.sum() - fills));
      read_lines(S_LOW, line);
    endtask

    // Model counterexample clear_evict: line B is cached clean on channels 0 and 1 and not cached
    // on 2 and 3. A whole-line clear hits or installs it, four more lines of its set evict it, and
    // a read of B must then miss and carry the code.
    task clear_evict();
      logic [35:0] line [5];
      int          fills [4];

      for (int k = 0; k < 5; k++) line[k] = mline_in_set(S_LOW, 26, k);
      for (int c = 0; c < 2; c++) send_line(c, S_LOW, 2'(c), line[0], 5'd0, REQ_READ, 4'b1111);
      wait_quiet();
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line[0]), 128, 4'd7);
      clear_settled();
      for (int k = 1; k < 5; k++) begin
        for (int c = 0; c < 4; c++) send_line(c, S_LOW, 2'(c), line[k], 5'(k), REQ_READ, 4'b1111);
        wait_outstanding(0);
      end
      wait_quiet();
      fills = fill_requests;
      for (int c = 0; c < 4; c++) send_line(c, S_LOW, 2'(c), line[0], 5'(3 * c), REQ_READ, 4'b1111);
      wait_quiet();
      for (int c = 0; c < 4; c++) begin
        if (fill_requests[c] - fills[c] != 1) fail($sformatf("bench: channel %0d did not evict line %h", c, line[0]));
      end
    endtask

    // Random hash masks on all four layouts, those of layouts 2 and 3 the complements of 0 and 1, so
    // that each mask bit is set in two layouts. The two ranges of a layout start in complementary
    // blocks, so each address bit is set in the first block of one of them. A range starts at line
    // 1 or 3 of its block and ends at line 0 or 2, where a change of either bit of a block's hash
    // moves a line into or out of a slice's share. Every line of the blocks from the one before the
    // range to the one after it is read back.
    task clear_high_ranges();
      logic [30:0] mask [4][2];
      logic [30:0] block;
      logic [30:0] start_block;
      logic [32:0] first;
      logic [32:0] last;
      logic [30:0] read_block;
      request_t    req;
      int          blocks;

      wait_quiet();
      wait_idle();
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 2; k++) begin
          mask[l][k] = 31'(rnd.next());
          mask[l + 2][k] = ~mask[l][k];
        end
      end
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) apb_write(hash_register(l, k), {1'b0, mask[l][k]});
        write_descriptor(SURFACE_ID[l], surface_descriptor(l));
      end

      for (int l = 0; l < 4; l++) begin
        block = 31'(rnd.next());
        for (int r = 0; r < 2; r++) begin
          start_block = r == 0 ? block : ~block;
          if (start_block > 31'h7fff_fff0) start_block -= 31'd16;
          if (start_block == 31'd0) start_block = 31'd1;
          blocks = 1 + rnd.below(4);
          first = {start_block, 2'(1 + 2 * rnd.below(2))};
          last = {start_block + 31'(blocks), 2'(2 * rnd.below(2))};
          start_accepted(SURFACE_ID[l], first, 32'(last - first + 33'd1), 4'(1 + rnd.below(7)));
          clear_settled();
          for (int b = -1; b <= blocks + 1; b++) begin
            read_block = start_block + 31'(b);
            for (int j = 0; j < 4; j++) begin
              req = '{txn: 24'd0, opcode: REQ_READ, sectors: 4'b1111, surface: SURFACE_ID[l],
                      addr: {read_block, 2'(j), 7'(rnd.next())}};
              send((b + j + 4) % 4, req);
            end
          end
          wait_quiet();
        end
      end
    endtask

    task run_clear_lines();
      logic [35:0] mline;
      int          offset;
      int          count;

      watchdog_limit = 100000;
      start_bench();
      if (!HAS_CLEAR) begin
        base_clear_checks();
        return;
      end
      configure_surface(S_LOW);
      credit_delay_max = 3;
      fill_delay_min = 2;
      fill_delay_max = 8;

      whole_line_clears();
      clear_behind_writeback(1'b1, 12);
      clear_behind_writeback(1'b0, 14);
      clear_holds_idle();
      clear_wb_order();
      clear_partial_miss();
      clear_evict();

      // partial words at both ends and in both halves, on hits and on misses (DR20)
      mline = mline_in_set(S_LOW, 40, 1);
      range_clear(mline, 12, 104, 1'b1, 4'd1);
      range_clear(mline + 36'd4, 12, 104, 1'b0, 4'd2);
      range_clear(mline + 36'd8, 14, 103, 1'b1, 4'd3);
      range_clear(mline + 36'd12, 14, 103, 1'b0, 4'd4);
      range_clear(mline + 36'd16, 12, 40, 1'b1, 4'd5);
      range_clear(mline + 36'd20, 72, 48, 1'b0, 4'd6);

      // one 512-byte block, one line, and ranges across metadata line boundaries
      range_clear(mline + 36'd24, 29, 2, 1'b1, 4'd7);
      range_clear(mline + 36'd28, 87, 1, 1'b0, 4'd1);
      range_clear(mline + 36'd32, 117, 20, 1'b1, 4'd2);
      range_clear(mline + 36'd36, 117, 20, 1'b0, 4'd3);
      range_clear(mline + 36'd40, 80, 216, 1'b0, 4'd4);

      for (int i = 0; i < 3; i++) begin
        offset = rnd.below(256);
        count = 1 + rnd.below(300);
        range_clear(mline + 36'(44 + 8 * i), offset, count, rnd.chance(50), 4'(1 + rnd.below(7)));
      end
      writes_behind_clear();
      fills_beside_installs();
      clear_high_ranges();

      flush_and_check();
      pass();
    endtask

    // RUN: ORDER BETWEEN A CLEAR AND THE REQUESTS OF ITS METADATA LINE
    // DR19: a read misses and parks on its held fill, a clear of the line parks behind it, and
    // once CLEAR_BUSY has fallen a partial write to another data line, a read behind it and reads
    // of two more data lines are queued. The fill is let through offset cycles after they are.
    task parked_clear(input int trial, input int offset, input bit whole);
      logic [1:0]  channel;
      logic [35:0] line;
      logic [3:0]  code;
      bit [23:0]   older;
      int          sent_before;
      int          waited;

      channel = 2'(trial % 4);
      line = mline_in_set(S_TOP, 20 + 2 * trial, 0);
      code = whole ? 4'd3 : 4'd6;
      fill_hold[channel] = 1'b1;
      send_line(0, S_TOP, channel, line, 5'd4, REQ_READ, 4'b1111);
      older = send_queue[0][$].txn;
      waited = 0;
      while (fill_queue[channel].size() == 0) begin
        cycles(1);
        waited++;
        if (waited > 500) fail($sformatf("channel %0d never requested line %h", channel, line));
      end
      flight[older].clear_order = -1;
      start_accepted(SURFACE_ID[S_TOP], region_of(S_TOP, line), whole ? 128 : 64, code);
      wait_clear_done();

      sent_before = commands_sent[channel];
      fork
        begin
          cycles(8 + offset);
          if (commands_sent[channel] != sent_before) fail("a request of a line with a held fill was answered");
          fill_hold[channel] = 1'b0;
        end
        begin
          cycles(8);
          send_line(1, S_TOP, channel, line, 5'd9, REQ_WRITE, 4'b0110);
          send_line(1, S_TOP, channel, line, 5'd9, REQ_READ, 4'b1111);
          send_line(2, S_TOP, channel, line, 5'd12, REQ_READ, 4'b1111);
          send_line(3, S_TOP, channel, line, 5'd4, REQ_READ, 4'b1111);
        end
      join
      wait_quiet();
    endtask

    // Four requests of a cached line wait for credits with their commands decided when the clear
    // of the line starts. They keep their states, and reads after CLEAR_BUSY has fallen see the code.
    task older_requests_keep_state();
      logic [35:0] line;
      logic [35:0] hit_line;
      logic [3:0]  s;
      bit [23:0]   older [$];

      line = mline_in_set(S_TOP, 70, 0);
      hit_line = mline_in_set(S_TOP, 71, 0);
      single(0, S_TOP, 2'd1, line, 5'd0, REQ_READ, 4'b1111);
      single(0, S_TOP, 2'd1, hit_line, 5'd0, REQ_READ, 4'b1111);
      if (model.state_of(2'd1, line, 5'd6) == 4'd0) single(0, S_TOP, 2'd1, line, 5'd6, 4'd9, 4'b1111);

      credit_hold[1] = 1'b1;
      credit_allow[1] = 0;
      for (int i = 0; i < CMD_CREDITS; i++) send_line(3, S_TOP, 2'd1, hit_line, 5'(i), REQ_READ, 4'b1111);
      wait_sent();
      wait_outstanding(0);

      s = model.state_of(2'd1, line, 5'd5);
      send_line(0, S_TOP, 2'd1, line, 5'd4, REQ_READ, 4'b1111);
      older.push_back(send_queue[0][$].txn);
      send_line(1, S_TOP, 2'd1, line, 5'd5, other_format(s), 4'b1111);
      older.push_back(send_queue[1][$].txn);
      send_line(2, S_TOP, 2'd1, line, 5'd6, REQ_WRITE, 4'b0011);
      older.push_back(send_queue[2][$].txn);
      send_line(1, S_TOP, 2'd1, line, 5'd5, REQ_READ, 4'b1111);
      older.push_back(send_queue[1][$].txn);
      cycles(60);
      foreach (older[i]) begin
        if (!flight.exists(older[i])) fail($sformatf("txn %h completed on held credits", older[i]));
        flight[older[i]].clear_order = -1;
      end

      start_accepted(SURFACE_ID[S_TOP], region_of(S_TOP, line), 128, 4'd7);
      send_line(3, S_TOP, 2'd1, line, 5'd7, REQ_READ, 4'b1111);
      send_line(3, S_TOP, 2'd1, line, 5'd4, REQ_READ, 4'b1111);
      cycles(100);
      credit_hold[1] = 1'b0;
      wait_clear_done();
      for (int n = 4; n <= 8; n++) send_line(n % 4, S_TOP, 2'd1, line, 5'(n), REQ_READ, 4'b1111);
      wait_quiet();
    endtask

    // Three ports send random requests to four data lines of one metadata line on every channel
    // while a clear of it starts, and more follow once CLEAR_BUSY has fallen. Each request may see
    // either side of the clear until then; the reads at the end fix every state.
    task clear_races(input int round);
      logic [35:0] line;
      logic [4:0]  nibbles [4];
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      logic [32:0] first;
      int          count;

      line = mline_in_set(S_WIDE, 90 + round, 0);
      nibbles = '{5'd4, 5'd5, 5'd20, 5'd21};
      if (round == 0) begin
        for (int c = 0; c < 4; c++) send_line(c, S_WIDE, 2'(c), line, 5'd0, REQ_READ, 4'b1111);
        wait_quiet();
      end
      first = region_of(S_WIDE, line) + (round == 0 ? 33'd0 : 33'd17);
      count = round == 0 ? 128 : 90;
      write_clear(SURFACE_ID[S_WIDE], first, count, 4'(2 + round));
      model.raced_before = 0;
      model.raced_after = 0;
      gap_percent = 30;
      credit_delay_max = 12;
      for (int i = 0; i < 600; i++) begin
        random_operation(3, opcode, sectors);
        send_line(i % 3, S_WIDE, 2'(rnd.below(4)), line, nibbles[rnd.below(4)], opcode, sectors);
      end
      cycles(40);
      start_accepted(SURFACE_ID[S_WIDE], first, count, 4'(2 + round));
      wait_clear_done();
      for (int i = 0; i < 60; i++) begin
        random_operation(3, opcode, sectors);
        send_line(i % 4, S_WIDE, 2'(rnd.below(4)), line, nibbles[rnd.below(4)], opcode, sectors);
      end
      wait_quiet();
      gap_percent = 0;
      credit_delay_max = 3;
      read_lines(S_WIDE, line);
      $display("clear race %0d: %0d commands of requests sent before CLEAR_BUSY read 0 saw the old state, %0d the code",
               round, model.raced_before, model.raced_after);
      if (model.raced_before == 0 || model.raced_after == 0) fail("the requests did not meet the clear on both sides");
    endtask

    // All four ports read one data line of a slice while its credits are held, and a clear of the
    // line starts once every port has stalled. The slice must take the clear command in its turn
    // after port 3: the last read with the old state comes from port 3, the first with the code
    // from port 0.
    task clear_round_robin(input int trial, input int channel);
      logic [35:0] line;
      logic [4:0]  nibble;
      logic [3:0]  code;
      int          stalled;
      int          waited;
      int          turn;

      line = mline_in_set(S_TOP, 80 + trial, 0);
      nibble = 5'(3 + trial);
      code = 4'(1 + (4 + trial) % 7);
      single(0, S_TOP, 2'(channel), line, nibble, REQ_READ, 4'b1111);
      credit_hold[channel] = 1'b1;
      served_ports[channel].delete();
      served_states[channel].delete();
      order_watch[channel] = 1'b1;
      for (int i = 0; i < 20; i++) begin
        for (int p = 0; p < 4; p++) send_line(p, S_TOP, 2'(channel), line, nibble, REQ_READ, 4'b1111);
      end
      stalled = 0;
      waited = 0;
      while (stalled < 30) begin
        cycles(1);
        stalled = (cl_valid == 4'b1111 && cl_ready == 4'b0000) ? stalled + 1 : 0;
        waited++;
        if (waited > 1000) fail($sformatf("the four ports never stalled behind slice %0d", channel));
      end
      start_accepted(SURFACE_ID[S_TOP], region_of(S_TOP, line), 128, code);
      cycles(20 * (trial % 2));
      credit_hold[channel] = 1'b0;
      wait_clear_done();
      wait_quiet();
      order_watch[channel] = 1'b0;

      turn = -1;
      foreach (served_states[channel][i]) begin
        if (served_states[channel][i] == code && turn < 0) turn = i;
        if (turn >= 0 && served_states[channel][i] != code) begin
          fail($sformatf("a read of slice %0d saw the old state after one saw the code", channel));
        end
      end
      if (turn <= 0) fail($sformatf("no read of slice %0d came before or after the clear", channel));
      $display("slice %0d took the clear after %0d of %0d reads of the line, between ports %0d and %0d", channel, turn,
               served_ports[channel].size(), served_ports[channel][turn - 1], served_ports[channel][turn]);
      if (served_ports[channel][turn - 1] != 3 || served_ports[channel][turn] != 0) begin
        fail($sformatf("slice %0d took the clear between ports %0d and %0d", channel, served_ports[channel][turn - 1],
                       served_ports[channel][turn]));
      end
    endtask

    // Model counterexample clear_twice: on channel 1 a dirty victim waits in the write-back port,
    // which under the models' rule 14 keeps the install of line A by whole-line clear C1 waiting,
    // and clear C2 of A with another code parks behind C1. Reads of A after both must carry C2's
    // code.
    task clear_twice();
      logic [35:0] line [5];
      logic [35:0] target;
      int          waited;

      for (int k = 0; k < 5; k++) line[k] = mline_in_set(S_TOP, 96, k);
      target = mline_in_set(S_TOP, 97, 0);
      for (int k = 0; k < 4; k++) single(k, S_TOP, 2'd1, line[k], 5'(k), REQ_READ, 4'b1111);
      for (int k = 0; k < 4; k++) begin
        single(k, S_TOP, 2'd1, line[k], 5'(k), other_format(model.state_of(2'd1, line[k], 5'(k))), 4'b1111);
      end
      wb_hold[1] = 1'b1;
      send_line(0, S_TOP, 2'd1, line[4], 5'd4, REQ_READ, 4'b1111);
      waited = 0;
      while (!mc_wb_valid[1]) begin
        cycles(1);
        waited++;
        if (waited > 300) fail("bench: channel 1 never offered a dirty victim");
      end
      wait_outstanding(0);
      start_accepted(SURFACE_ID[S_TOP], region_of(S_TOP, target), 128, 4'd3);
      wait_clear_done();
      start_accepted(SURFACE_ID[S_TOP], region_of(S_TOP, target), 128, 4'd5);
      wait_clear_done();
      for (int n = 0; n < 4; n++) send_line(n, S_TOP, 2'd1, target, 5'(9 * n), REQ_READ, 4'b1111);
      cycles(40);
      wb_hold[1] = 1'b0;
      wait_quiet();
      for (int c = 0; c < 4; c++) send_line(c, S_TOP, 2'(c), target, 5'(c), REQ_READ, 4'b1111);
      wait_quiet();
    endtask

    // Model counterexample clear_park_older: two reads of nibble 1 of line A park on its held fill
    // on every channel, and a whole-line clear of A starts. Each channel lets its fill through at
    // its own offset from the start of the clear's APB access, so that on some channel the clear
    // reaches the slice while the first read replays and before the second. Both reads are older
    // than the clear and must carry the old state, and a read after the clear the code.
    localparam int PARK_TRIALS = 4;
    localparam int PARK_OFFSET_FIRST = 4;
    localparam int PARK_OFFSET_STEP = 2;
    localparam int PARK_OFFSET_LAST = PARK_OFFSET_FIRST + PARK_OFFSET_STEP * (4 * PARK_TRIALS - 1);

    task clear_park_older(input int trial);
      logic [35:0] line;
      logic [3:0]  code;
      bit [23:0]   older [$];
      int          waited;

      line = mline_in_set(S_TOP, 98 + trial, 0);
      code = 4'(4 + trial);
      fork
        write_clear(SURFACE_ID[S_TOP], region_of(S_TOP, line), 128, code);
        begin
          fill_hold = 4'hf;
          for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < 2; i++) begin
              send_line(c, S_TOP, 2'(c), line, 5'd1, REQ_READ, 4'b1111);
              older.push_back(send_queue[c][$].txn);
            end
          end
          waited = 0;
          while (fill_queue[0].size() == 0 || fill_queue[1].size() == 0 || fill_queue[2].size() == 0
                 || fill_queue[3].size() == 0) begin
            cycles(1);
            waited++;
            if (waited > 500) fail($sformatf("line %h was not requested on every channel", line));
          end
          cycles(10);
        end
      join
      foreach (older[i]) flight[older[i]].clear_order = -1;
      fork
        start_accepted(SURFACE_ID[S_TOP], region_of(S_TOP, line), 128, code);
        for (int t = 0; t <= PARK_OFFSET_LAST; t++) begin
          for (int c = 0; c < 4; c++) begin
            if (t == PARK_OFFSET_FIRST + PARK_OFFSET_STEP * (4 * trial + c)) fill_hold[c] = 1'b0;
          end
          cycles(1);
        end
      join
      wait_clear_done();
      wait_quiet();
      for (int c = 0; c < 4; c++) send_line(c, S_TOP, 2'(c), line, 5'd1, REQ_READ, 4'b1111);
      wait_quiet();
    endtask

    // A read R1 of nibble 3 misses with its fill held, and a clear of word 0 of its line parks
    // behind it. Every credit is spent and held, and hits fill the command queue until the port
    // stalls, so the replays cannot go when the fill returns. A read N of late_nibble follows the
    // fill by offset cycles on each of two channels, the credits return two cycles after N, and a
    // read of nibble 5 follows N. Nothing may hang: R1 carries the old state, N the old state of
    // nibble 20 or the code of nibble 5, and the last read the code.
    localparam int STALL_ROUNDS = 6;
    localparam int STALL_OFFSETS [3][2] = '{'{0, 2}, '{5, 10}, '{20, 40}};

    function logic [35:0] stalled_line(int round);
      return mline_in_set(S_TOP, 116 + 2 * round, 0);
    endfunction

    function logic [35:0] queue_line(int round);
      return mline_in_set(S_TOP, 117 + 2 * round, 0);
    endfunction

    task replays_stalled(input int round, input logic [4:0] late_nibble, input int offset [2]);
      logic [35:0] line;
      logic [35:0] hit_line;
      logic [3:0]  code;
      logic [1:0]  channel [2];
      int          port [2];
      logic [3:0]  old_first [2];
      logic [3:0]  old_late [2];
      bit [23:0]   first_read [2];
      bit [23:0]   late_read [2];
      bit [23:0]   code_read [2];
      logic [3:0]  expected;
      int          stalled;
      int          waited;

      line = stalled_line(round);
      hit_line = queue_line(round);
      code = 4'(1 + round);
      for (int i = 0; i < 2; i++) begin
        channel[i] = 2'(2 * round + i);
        port[i] = (channel[i] + 2) % 4;
      end

      // every credit spent on the cached line and held
      fork
        write_clear(SURFACE_ID[S_TOP], region_of(S_TOP, line), 64, code);
        begin
          for (int i = 0; i < 2; i++) begin
            credit_hold[channel[i]] = 1'b1;
            credit_allow[channel[i]] = 0;
            for (int n = 0; n < CMD_CREDITS; n++) begin
              send_line(channel[i], S_TOP, channel[i], hit_line, 5'(n), REQ_READ, 4'b1111);
            end
          end
          wait_sent();
          wait_outstanding(0);
        end
      join

      // R1 misses, and the clear parks behind it
      for (int i = 0; i < 2; i++) begin
        fill_hold[channel[i]] = 1'b1;
        old_first[i] = model.state_of(channel[i], line, 5'd3);
        old_late[i] = model.state_of(channel[i], line, late_nibble);
        send_line(port[i], S_TOP, channel[i], line, 5'd3, REQ_READ, 4'b1111);
        first_read[i] = watch_last(port[i]);
      end
      waited = 0;
      while (fill_queue[channel[0]].size() == 0 || fill_queue[channel[1]].size() == 0) begin
        cycles(1);
        waited++;
        if (waited > 500) fail($sformatf("line %h was not requested on channels %0d and %0d", line, channel[0], channel[1]));
      end
      for (int i = 0; i < 2; i++) flight[first_read[i]].clear_order = -1;
      start_accepted(SURFACE_ID[S_TOP], region_of(S_TOP, line), 64, code);
      wait_clear_done();

      // hits fill the command queue until both ports stall
      for (int i = 0; i < 2; i++) begin
        for (int n = 0; n < 40; n++) send_line(channel[i], S_TOP, channel[i], hit_line, 5'(n % 32), REQ_READ, 4'b1111);
      end
      stalled = 0;
      waited = 0;
      while (stalled < 20) begin
        cycles(1);
        stalled = (cl_valid[channel[0]] && !cl_ready[channel[0]] && cl_valid[channel[1]] && !cl_ready[channel[1]])
                  ? stalled + 1 : 0;
        waited++;
        if (waited > 500) fail($sformatf("ports %0d and %0d never stalled on held credits", channel[0], channel[1]));
      end

      // the fill returns, N follows after offset cycles and the credits two cycles after N
      fill_hold[channel[0]] = 1'b0;
      fill_hold[channel[1]] = 1'b0;
      for (int t = 0; t <= offset[0] + 2 || t <= offset[1] + 2; t++) begin
        for (int i = 0; i < 2; i++) begin
          if (t == offset[i]) begin
            send_line(port[i], S_TOP, channel[i], line, late_nibble, REQ_READ, 4'b1111);
            late_read[i] = watch_last(port[i]);
            send_line(port[i], S_TOP, channel[i], line, 5'd5, REQ_READ, 4'b1111);
            code_read[i] = watch_last(port[i]);
          end
          if (t == offset[i] + 2) credit_hold[channel[i]] = 1'b0;
        end
        cycles(1);
      end
      wait_quiet(3000);

      for (int i = 0; i < 2; i++) begin
        if (watched_command(first_read[i]).state !== old_first[i]) begin
          fail($sformatf("R1 on channel %0d carried state %0d, expected the old %0d", channel[i],
                         watched_command(first_read[i]).state, old_first[i]));
        end
        expected = late_nibble <= 5'd15 ? code : old_late[i];
        if (watched_command(late_read[i]).state !== expected) begin
          fail($sformatf("N of nibble %0d on channel %0d carried state %0d, expected %0d", late_nibble, channel[i],
                         watched_command(late_read[i]).state, expected));
        end
        if (watched_command(code_read[i]).state !== code) begin
          fail($sformatf("the read of nibble 5 after N on channel %0d carried state %0d, expected the code %0d",
                         channel[i], watched_command(code_read[i]).state, code));
        end
      end
    endtask

    task stalled_replays();
      for (int round = 0; round < STALL_ROUNDS; round++) begin
        for (int i = 0; i < 2; i++) send_line(i, S_TOP, 2'(2 * round + i), queue_line(round), 5'd0, REQ_READ, 4'b1111);
      end
      wait_quiet();
      for (int round = 0; round < STALL_ROUNDS; round++) begin
        replays_stalled(round, round < 3 ? 5'd20 : 5'd5, STALL_OFFSETS[round % 3]);
      end
    endtask

    task run_clear_order();
      watchdog_limit = 100000;
      start_bench();
      if (!HAS_CLEAR) begin
        base_clear_checks();
        return;
      end
      configure_surface(S_TOP);
      configure_surface(S_WIDE);
      credit_delay_max = 3;
      fill_delay_min = 2;
      fill_delay_max = 6;

      for (int offset = -4; offset <= 8; offset++) parked_clear(offset + 4, offset, 1'b1);
      for (int offset = 0; offset <= 6; offset += 3) parked_clear(13 + offset / 3, offset, 1'b0);
      older_requests_keep_state();
      clear_round_robin(0, 0);
      clear_round_robin(1, 0);
      for (int channel = 1; channel < 4; channel++) clear_round_robin(channel + 1, channel);
      clear_races(0);
      clear_races(1);
      clear_twice();
      for (int trial = 0; trial < PARK_TRIALS; trial++) clear_park_older(trial);
      stalled_replays();

      flush_and_check();
      pass();
    endtask

    // RUN: CLEAR STARTS BESIDE PORT 0 (DR18)
    task timed_start(input logic [7:0] surface, input logic [32:0] first, input logic [31:0] count,
                     input logic [3:0] code, output int took);
      longint begun;
      write_clear(surface, first, count, code);
      begun = cycle;
      apb_write(REG_CLEAR_START, 32'h0000_0001);
      took = int'(cycle - begun);
    endtask

    task run_clear_start();
      logic [35:0] target;
      logic [32:0] first;
      logic [3:0]  opcode;
      logic [3:0]  sectors;
      int          alone;
      int          took;
      int          stalled;
      int          waited;

      watchdog_limit = 60000;
      start_bench();
      if (!HAS_CLEAR) begin
        base_clear_checks();
        return;
      end
      configure_surface(0);
      configure_surface(S_LOW);
      configure_surface(S_PLAIN);
      credit_delay_max = 4;
      fill_delay_min = 4;
      fill_delay_max = 12;

      // the start alone, at three phases of the two clocks
      target = mline_in_set(S_LOW, 80, 0);
      first = region_of(S_LOW, target);
      alone = 0;
      for (int i = 0; i < 3; i++) begin
        cycles(3 * i);
        timed_start(SURFACE_ID[S_LOW], first + 33'(8 * i), 8, 4'(1 + i), took);
        if (took > alone) alone = took;
        clear_settled();
      end
      $display("clear start alone: %0d cycles", alone);

      // port 0 streams hits to slice 0
      for (int i = 0; i < STREAM_LINES; i++) send_line(0, 0, 2'd0, stream_line(0, 0, i), 5'd0, REQ_READ, 4'b1111);
      wait_quiet();
      for (int i = 0; i < 1500; i++) begin
        sectors = 4'(rnd.below(16));
        case (rnd.below(10))
          6, 7: opcode = 4'(8 + rnd.below(8));
          8, 9: begin
            opcode = REQ_WRITE;
            sectors = 4'b1111;
          end
          default: opcode = REQ_READ;
        endcase
        send_line(0, 0, 2'd0, stream_line(0, 0, i % STREAM_LINES), 5'(i / STREAM_LINES), opcode, sectors);
      end
      cycles(300);
      timed_start(SURFACE_ID[S_LOW], first + 33'd64, 8, 4'd5, took);
      $display("clear start beside port 0's stream: %0d cycles", took);
      if (took > alone + 10) fail($sformatf("a clear start took %0d cycles beside port 0's stream, %0d alone", took, alone));
      wait_clear_done(10);
      if (send_queue[0].size() == 0) fail("port 0's stream ended before CLEAR_BUSY fell");
      wait_quiet();
      wait_idle();
      read_lines(S_LOW, target, 1, 0, 23);

      // port 0's queue to slice 0 full behind held credits
      credit_hold[0] = 1'b1;
      for (int i = 0; i < 60; i++) send_line(0, 0, 2'd0, stream_line(0, 0, i), 5'd1, REQ_READ, 4'b1111);
      stalled = 0;
      waited = 0;
      while (stalled < 40) begin
        cycles(1);
        stalled = (cl_valid[0] && !cl_ready[0]) ? stalled + 1 : 0;
        waited++;
        if (waited > 1000) fail("port 0 never stalled behind slice 0");
      end
      timed_start(SURFACE_ID[S_PLAIN], first + 33'd128, 8, 4'd6, took);
      $display("refused clear start with port 0 stalled: %0d cycles", took);
      if (took > alone + 10) fail($sformatf("a refused clear start took %0d cycles with port 0 stalled", took));
      timed_start(SURFACE_ID[S_LOW], first + 33'd128, 8, 4'd6, took);
      $display("clear start with port 0 stalled: %0d cycles", took);
      if (took > alone + 10) fail($sformatf("a clear start took %0d cycles with port 0 stalled", took));
      cycles(50);
      credit_hold[0] = 1'b0;
      clear_settled();
      read_lines(S_LOW, target, 1, 0, 23);
      read_lines(S_LOW, target + 36'd1, 1, 0, 3);

      flush_and_check();
      pass();
    endtask

    // RUN: REFUSED STARTS, AND CLEAR AND FLUSH EXCLUDING EACH OTHER
    task refused_start(input logic [7:0] surface, input logic [32:0] first, input logic [31:0] count,
                       input logic [3:0] code);
      write_clear(surface, first, count, code);
      if (!model.start_refused()) fail($sformatf("bench: the clear of %0d lines from %h would start", count, first));
      apb_write(REG_CLEAR_START, 32'h0000_0001);
      check_clear_busy(1'b0);
    endtask

    // A flush written as soon as a STATUS read returns CLEAR_BUSY = 0. Each slice takes the flush
    // behind its last clear command, so every line the clear wrote is written back once, after
    // the flush, with the code in its range. With hold set the clear's fills are held until 60
    // cycles after the flush, and nothing may be written back before they return.
    task flush_after_clear(input logic [32:0] first, input logic [31:0] count, input logic [3:0] code, input bit hold);
      clear_command_t commands [$];
      bit [127:0]     stored;
      line_key_t      key;
      int             written;

      line_writebacks.delete();
      if (hold) fill_hold = 4'hf;
      start_accepted(SURFACE_ID[S_LOW], first, count, code);
      commands = model.pending_commands;
      wait_clear_done();
      written = writebacks.sum();
      apb_write(REG_CTRL, 32'h0000_0001);
      if (hold) begin
        cycles(60);
        if (writebacks.sum() != written) fail("a write-back came before the clear's held fills returned");
        check_status(0, 1);
        fill_hold = 4'd0;
      end
      wait_flush_done();
      wait_quiet();

      foreach (commands[i]) begin
        key = line_key(commands[i].channel, commands[i].mline);
        if (!line_writebacks.exists(key) || line_writebacks[key] != 1) begin
          fail($sformatf("channel %0d wrote line %h back %0d times after a clear and a flush", commands[i].channel,
                         commands[i].mline, line_writebacks.exists(key) ? line_writebacks[key] : 0));
        end
        stored = model.memory_line(commands[i].channel, commands[i].mline);
        for (int n = commands[i].first; n <= commands[i].last; n++) begin
          if (stored[4*n +: 4] != code) begin
            fail($sformatf("channel %0d wrote line %h back with nibble %0d at %h, not the code %h", commands[i].channel,
                           commands[i].mline, n, stored[4*n +: 4], code));
          end
        end
        if (stored !== model.line(commands[i].channel, commands[i].mline)) begin
          fail($sformatf("channel %0d wrote line %h back as %h, expected %h", commands[i].channel, commands[i].mline,
                         stored, model.line(commands[i].channel, commands[i].mline)));
        end
      end
      flush_closes_clears();
    endtask

    task run_clear_errors();
      logic [35:0] line;
      logic [35:0] busy_line;
      logic [35:0] top_line;
      logic [32:0] region;
      logic [63:0] moved;
      int          fills;
      int          written;
      int          sent;

      watchdog_limit = 80000;
      start_bench();
      if (!HAS_CLEAR) begin
        base_clear_checks();
        return;
      end
      configure_surface(S_LOW);
      configure_surface(S_WIDE);
      configure_surface(S_PLAIN);

      // lines of the range cached, so a start that went through would change them in place
      line = mline_in_set(S_LOW, 20, 0);
      region = region_of(S_LOW, line);
      read_lines(S_LOW, line, 1, 0, 7);
      fills = fill_requests.sum();
      written = writebacks.sum();
      sent = commands_sent.sum();

      refused_start(SURFACE_ID[S_LOW], region, 32, 4'd0);
      for (int code = 8; code < 16; code++) refused_start(SURFACE_ID[S_LOW], region, 32, 4'(code));
      refused_start(SURFACE_ID[S_LOW], region, 0, 4'd5);
      refused_start(SURFACE_ID[S_LOW], 33'h1_ffff_ffc0, 128, 4'd5);
      refused_start(SURFACE_ID[S_LOW], 33'h1_8000_0000, 32'h8000_0001, 4'd5);
      refused_start(SURFACE_ID[S_PLAIN], region, 32, 4'd5);
      refused_start(SURFACE_ID[S_ZERO], region, 32, 4'd5);
      write_clear(SURFACE_ID[S_LOW], region, 32, 4'd5);
      apb_write(REG_CLEAR_START, 32'h0000_0001, 4'b0001);
      apb_write(REG_CLEAR_START, 32'hffff_fffe);
      check_clear_busy(1'b0);
      cycles(50);
      if (fill_requests.sum() != fills || writebacks.sum() != written || commands_sent.sum() != sent) begin
        fail("a refused clear start fetched, wrote back or sent");
      end
      read_lines(S_LOW, line, 1, 0, 7);

      // the top of the address space: its last 64 lines, then its last line alone
      top_line = model.descriptor[SURFACE_ID[S_LOW]][35:0] + 36'h3ff_ffff;
      start_accepted(SURFACE_ID[S_LOW], 33'h1_ffff_ffc0, 64, 4'd6);
      clear_settled();
      read_lines(S_LOW, top_line, 1, 12, 31);
      start_accepted(SURFACE_ID[S_LOW], 33'h1_ffff_ffff, 1, 4'd2);
      clear_settled();
      read_lines(S_LOW, top_line, 1, 30, 31);

      // a flush while a clear waits for slice 2, then a second start, and new register and
      // descriptor values that the running clear must not take
      busy_line = mline_in_set(S_LOW, 30, 0);
      block_slice(2, 100);
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, busy_line), 256, 4'd4);
      cycles(60);
      check_clear_busy(1'b1, 0);
      written = writebacks.sum();
      apb_write(REG_CTRL, 32'h0000_0001);
      apb_write(REG_CLEAR_START, 32'h0000_0001);
      write_clear(SURFACE_ID[S_WIDE], region_of(S_LOW, busy_line) + 33'd1024, 64, 4'd7);
      moved = surface_descriptor(S_LOW);
      moved[35:0] = moved[35:0] + 36'd16;
      write_descriptor(SURFACE_ID[S_LOW], moved);
      for (logic [11:0] a = REG_CLEAR_BASE; a <= REG_CLEAR_START; a += 12'd4) check_register(a);
      cycles(100);
      check_status(0, 0);
      check_clear_busy(1'b1, 0);
      if (writebacks.sum() != written) fail("a flush refused during a clear wrote lines back");
      fill_hold[2] = 1'b0;
      clear_settled();
      write_descriptor(SURFACE_ID[S_LOW], surface_descriptor(S_LOW));
      read_lines(S_LOW, busy_line, 2);
      read_lines(S_LOW, busy_line + 36'd8, 1, 0, 3);

      // a clear while a flush waits for a held write-back
      dirty_lines(S_LOW, line, 1, 4);
      wb_hold = 4'hf;
      apb_write(REG_CTRL, 32'h0000_0001);
      cycles(40);
      check_status(0, 1);
      refused_start(SURFACE_ID[S_LOW], region_of(S_LOW, line) + 33'd256, 128, 4'd3);
      wb_hold = 4'd0;
      wait_flush_done();
      wait_quiet();
      read_lines(S_LOW, line + 36'd2, 1, 0, 7);

      // a flush right behind a clear whose last line waits for its fill: lines 0 and 2 cached and
      // dirty, line 1 installed, and both words of line 3 fetched
      line = mline_in_set(S_LOW, 60, 0);
      fork
        write_clear(SURFACE_ID[S_LOW], region_of(S_LOW, line) + 33'd20, 3 * 128 + 60, 4'd6);
        begin
          for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 4; k += 2) send_line(c, S_LOW, 2'(c), line + 36'(k), 5'(rnd.below(32)), REQ_READ, 4'b1111);
          end
          wait_quiet();
          for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 4; k += 2) begin
              for (int i = 0; i < 4; i++) begin
                send_line(i, S_LOW, 2'(c), line + 36'(k), 5'(rnd.below(32)), 4'(8 + rnd.below(8)), 4'b1111);
              end
            end
          end
          wait_quiet();
        end
      join
      flush_after_clear(region_of(S_LOW, line) + 33'd20, 3 * 128 + 60, 4'd6, 1'b1);

      // and behind ten installs at every slice, more than its miss entries
      line = mline_in_set(S_LOW, 64, 0);
      flush_after_clear(region_of(S_LOW, line), 10 * 128, 4'd1, 1'b0);

      flush_and_check();
      pass();
    endtask

    // RUN: CORE RESET AND APB RESET DURING A CLEAR
    task clear_core_reset();
      request_t    first [4];
      logic [35:0] line;
      logic [31:0] data;
      logic        error;
      bit          aborted;

      line = mline_in_set(S_LOW, 90, 0);
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 4; c++) send_line(c, S_LOW, 2'(c), line + 36'(k), 5'(k), REQ_READ, 4'b1111);
      end
      wait_quiet();
      dirty_lines(S_LOW, line, 4, 4);
      block_slice(2, 100);
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line), 512, 4'd5);
      cycles(100);
      check_clear_busy(1'b1, 0);

      // a request on every port and a clear register write in the first cycle after the reset
      for (int p = 0; p < 4; p++) begin
        first[p].addr = {rnd.next(), rnd.next()};
        first[p].surface = SURFACE_ID[S_ZERO];
        first[p].sectors = 4'(rnd.below(16));
        first[p].opcode = p == 1 ? REQ_WRITE : REQ_READ;
        first[p].txn = next_txn(p);
      end
      core_reset(10, 1'b1, 4'hf, first);
      apb_access(1'b1, REG_CLEAR_CODE, 32'h0000_0005, 4'hf, 1'b0, data, error, aborted);
      if (error !== 1'b1) fail("a clear register write during initialization ended without pslverr");
      wait_ready();
      fill_hold = 4'd0;
      wait_quiet();
      check_clear_busy(1'b0, 1);
      for (logic [11:0] a = REG_CLEAR_BASE; a <= REG_CLEAR_START; a += 12'd4) check_register(a);

      // memory holds what was written back before the reset, and a new clear works
      configure_surface(S_LOW);
      configure_surface(S_WIDE);
      read_lines(S_LOW, line, 4);
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line), 128, 4'd2);
      clear_settled();
      read_lines(S_LOW, line, 1, 0, 7);
    endtask

    task presetn_pulse();
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
    endtask

    task clear_apb_reset();
      logic [35:0] line;
      logic [31:0] data;
      logic [31:0] unused;
      logic        error;
      logic        write_error;
      bit          aborted;
      bit          write_aborted;
      bit          flush;
      bit          start;

      line = mline_in_set(S_LOW, 96, 0);
      block_slice(1, 110);
      start_accepted(SURFACE_ID[S_LOW], region_of(S_LOW, line), 256, 4'd3);
      cycles(60);
      check_clear_busy(1'b1, 0);
      presetn_pulse();
      apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, 1'b1, data, error, aborted);
      if (error !== 1'b0 || data[STATUS_CLEAR_BUSY] !== 1'b1 || data[STATUS_READY] !== 1'b1) begin
        fail($sformatf("STATUS reads %h in the first access after an APB reset during a clear", data));
      end
      for (logic [11:0] a = REG_CLEAR_BASE; a <= REG_CLEAR_START; a += 12'd4) check_register(a);
      fill_hold[1] = 1'b0;
      clear_settled();
      read_lines(S_LOW, line, 2);

      // presetn cuts the start access itself: the clear starts once or not at all
      for (int cut = 1; cut <= 2; cut++) begin
        line = mline_in_set(S_LOW, 98 + cut, 0);
        block_slice(1, 110 + 10 * cut);
        write_clear(SURFACE_ID[S_LOW], region_of(S_LOW, line), 256, 4'(4 + cut));
        if (model.register_write(REG_CLEAR_START, 32'h0000_0001, 4'hf, flush, start) !== 1'b0) begin
          fail("bench: the cut start would be refused");
        end
        on_clear_started();
        fork
          apb_access(1'b1, REG_CLEAR_START, 32'h0000_0001, 4'hf, 1'b0, unused, write_error, write_aborted);
          begin
            repeat (cut) @(negedge pclk);
            presetn = 1'b0;
            psel = 1'b0;
            penable = 1'b0;
            repeat (3) @(negedge pclk);
            presetn = 1'b1;
            status_paused = 1'b1;
            apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, 1'b1, data, error, aborted);
            status_paused = 1'b0;
          end
        join
        if (!write_aborted && write_error !== 1'b0) fail("clear start ended with pslverr");
        if (error !== 1'b0) fail("first read after APB reset ended with pslverr");
        $display("start cut by presetn %0d pclk edges in: %s", cut, data[STATUS_CLEAR_BUSY] ? "started" : "not started");
        if (!data[STATUS_CLEAR_BUSY]) begin
          if (!write_aborted) fail("a start that completed left CLEAR_BUSY at 0 with slice 1 blocked");
          model.clear_pending = 1'b0;
          model.clear_busy = 1'b0;
          model.pending_commands.delete();
        end
        fill_hold[1] = 1'b0;
        if (data[STATUS_CLEAR_BUSY]) clear_settled();
        else wait_quiet();
        read_lines(S_LOW, line, 1, 0, 7);
      end
    endtask

    task run_clear_reset();
      watchdog_limit = 80000;
      start_bench();
      if (!HAS_CLEAR) begin
        base_clear_checks();
        return;
      end
      configure_surface(S_LOW);
      configure_surface(S_WIDE);
      credit_delay_max = 3;

      clear_core_reset();
      clear_apb_reset();

      flush_and_check();
      pass();
    endtask

    // RUN: CLEARS ALONE AND BESIDE THE SATURATED WORKLOAD (DR17)
    // A clear of 16,384 data lines of port 0's surface, 4,096 a slice, runs alone on lines that are
    // not cached and again on the same lines, now cached. The workload's saturated traffic then
    // starts, and slice_gbps is taken over a window before any clear. Beside the traffic a clear of
    // as many uncached lines runs, and then the cached ones are cleared once more. Each clear must
    // end while every port still has traffic queued, and a read of a cleared line follows the first.
    localparam int CLEAR_STEADY_REQUESTS = 2800;
    localparam int CLEAR_WINDOW = 1000;
    localparam int CLEAR_REGIONS = 128;
    localparam int CLEAR_REGION_A = 32;        // cleared alone twice and once beside the traffic
    localparam int CLEAR_REGION_B = 160;       // cleared beside the traffic, not cached before

    // STATUS is polled back to back from the completing edge of the CLEAR_START write. CLEAR_BUSY
    // fell after the last read that returned 1 began and before the first read that returned 0
    // completed, so the times have the resolution of one APB access.
    task timed_clear(input int region, input logic [3:0] code, output longint started, output longint busy_seen,
                     output longint done, output int share);
      logic [31:0] data;
      logic        error;
      longint      lines;

      start_accepted(SURFACE_ID[0], {SURFACE_HIGH[0], 7'd0} + 33'(128 * region), 32'(128 * CLEAR_REGIONS), code);
      started = apb_end_cycle;
      start_cycles = int'(apb_end_cycle - apb_begin_cycle);
      share = 0;
      for (int c = 0; c < 4; c++) begin
        lines = model.share_last[c] - model.share_first[c] + 1;
        if (lines > share) share = int'(lines);
      end

      busy_seen = started;
      for (int i = 1; i <= 100; i++) begin
        apb_read(REG_STATUS, data, error);
        if (error) fail("STATUS read ended with pslverr");
        if (!data[STATUS_CLEAR_BUSY]) begin
          done = apb_end_cycle;
          clear_reads = i;
          return;
        end
        busy_seen = apb_begin_cycle;
      end
      fail("CLEAR_BUSY still 1 after 100 reads");
    endtask

    // The busy time is taken to the completion of the first read with CLEAR_BUSY = 0, so the rate,
    // at the slice with the largest share, is a lower bound
    task report_clear(input string name, input longint started, input longint busy_seen, input longint done,
                      input int share, input bit figures);
      real rate;
      rate = real'(share) / real'(done - started);
      $display("%s: start access of %0d cycles, CLEAR_BUSY fell %0d to %0d cycles after it completed, %0d STATUS reads",
               name, start_cycles, busy_seen - started, done - started, clear_reads);
      $display("%s: %0d data lines a slice", name, share);
      if (figures) begin
        $display("FIGURE %s_busy_cycles %0d", name, done - started);
        $display("FIGURE %s_lines_per_cycle_per_slice %0.2f", name, rate);
      end else begin
        $display("%s: %0.2f data lines a cycle per slice", name, rate);
      end
    endtask

    // Requests both transferred and answered from cycle first to cycle last give the latency, and
    // the commands of that span each slice's rate of hits
    task window_hits(input longint first, input longint last, output int samples, output int worst, output real mean,
                     output real gbps [4]);
      int  served [4];
      real sum;
      int  latency;

      samples = 0;
      worst = 0;
      sum = 0.0;
      served = '{0, 0, 0, 0};
      foreach (sample_command[i]) begin
        if (sample_command[i] < first || sample_command[i] > last) continue;
        served[sample_channel[i]]++;
        if (sample_transfer[i] < first) continue;
        latency = int'(sample_command[i] - sample_transfer[i]);
        samples++;
        sum += real'(latency);
        if (latency > worst) worst = latency;
      end
      mean = samples == 0 ? 0.0 : sum / real'(samples);
      for (int c = 0; c < 4; c++) gbps[c] = real'(served[c]) / real'(last - first + 1) * 128.0;
    endtask

    function void check_saturated(string when);
      for (int p = 0; p < 4; p++) begin
        if (send_queue[p].size() == 0) fail($sformatf("port %0d ran dry before %s", p, when));
      end
    endfunction

    task run_clear_traffic();
      logic [3:0]     predicted [data_line_key_t];
      data_line_key_t key;
      request_t       req;
      route_t         r;
      logic [3:0]     s;
      int             pick;
      real            gbps;
      real            total;
      int             waited;
      longint         started;
      longint         busy_seen;
      longint         done;
      int             share;
      int             samples;
      int             worst;
      real            mean;
      real            slice_gbps [4];
      int             fills;

      watchdog_limit = 40000;
      start_bench();
      if (!HAS_CLEAR) begin
        base_clear_checks();
        return;
      end
      for (int p = 0; p < 4; p++) configure_surface(p);
      credit_delay_min = 1;
      credit_delay_max = 4;
      fill_delay_min = 4;
      fill_delay_max = 12;
      gap_percent = 0;

      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 24; j++) begin
          for (int c = 0; c < 4; c++) send_line(p, p, 2'(c), SURFACE_MLINE[p] + 36'(j), 5'(rnd.below(32)), REQ_READ, 4'b1111);
        end
      end
      wait_quiet();

      // CLEARS ALONE
      timed_clear(CLEAR_REGION_A, 4'd3, started, busy_seen, done, share);
      report_clear("clear", started, busy_seen, done, share, 1'b1);
      clear_settled();
      timed_clear(CLEAR_REGION_A, 4'd6, started, busy_seen, done, share);
      report_clear("clear_cached", started, busy_seen, done, share, 1'b1);
      clear_settled();

      // SATURATED TRAFFIC
      // Each port walks the first 2,400 data lines of its surface, which the warm-up cached, and wraps around
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < CLEAR_STEADY_REQUESTS; i++) begin
          req.addr = {SURFACE_HIGH[p], 14'd0} + 40'(i % 2400) * 40'd128 + 40'(rnd.below(128));
          req.surface = SURFACE_ID[p];
          req.txn = 24'd0;
          r = model.route(req);
          key = data_line_key(r);
          if (!predicted.exists(key)) predicted[key] = model.state_of(r.channel, r.mline, r.nibble);
          s = predicted[key];
          pick = rnd.below(20);
          req.sectors = 4'(rnd.below(16));
          case (pick)
            9, 10, 11: begin
              req.opcode = REQ_WRITE;
              req.sectors = 4'b1111;
              s = 4'd0;
            end
            12, 13, 14, 15: begin
              req.opcode = 4'(8 + rnd.below(8));
              s = req.opcode;
            end
            16, 17, 18, 19: begin
              if (s == 4'd0) begin
                req.opcode = REQ_WRITE;
                req.sectors = partial_sectors();
              end else begin
                req.opcode = REQ_READ;
              end
            end
            default: req.opcode = REQ_READ;
          endcase
          predicted[key] = s;
          send(p, req);
        end
      end
      fills = fill_requests.sum();
      clear_sampling = 1'b1;
      window_start = cycle + 200;
      window_end = window_start + CLEAR_WINDOW;
      while (cycle < window_end) cycles(1);
      total = 0.0;
      for (int c = 0; c < 4; c++) total += real'(window_count[c]);
      gbps = total / 4.0 / real'(CLEAR_WINDOW) * 128.0;
      $display("clear_traffic: %0.2f GB/s per slice over %0d cycles before the clear", gbps, CLEAR_WINDOW);
      if (gbps < 126.7) fail($sformatf("sustained hit rate %0.2f GB/s per slice, below 126.7", gbps));
      window_hits(window_start, window_end - 1, samples, worst, mean, slice_gbps);
      $display("clear_traffic: hit latency before the clear %0d cycles at most, %0.2f on average, over %0d hits", worst,
               mean, samples);

      // UNCACHED LINES BESIDE THE TRAFFIC
      timed_clear(CLEAR_REGION_B, 4'd5, started, busy_seen, done, share);
      check_saturated("CLEAR_BUSY fell");
      report_clear("clear_traffic", started, busy_seen, done, share, 1'b1);
      window_hits(started, busy_seen, samples, worst, mean, slice_gbps);
      if (samples == 0) fail("no hit was both sent and answered while CLEAR_BUSY was 1");
      $display("clear_traffic: %0d hits sent and answered in the %0d cycles up to the last read of CLEAR_BUSY = 1",
               samples, busy_seen - started);
      $display("FIGURE clear_hit_latency_max_cycles %0d", worst);
      $display("FIGURE clear_hit_latency_mean_cycles %0.2f", mean);
      gbps = slice_gbps[0];
      for (int c = 0; c < 4; c++) begin
        $display("FIGURE clear_slice%0d_gbps %0.2f", c, slice_gbps[c]);
        if (slice_gbps[c] < gbps) gbps = slice_gbps[c];
      end
      $display("FIGURE clear_slice_gbps %0.2f", gbps);

      // a read of a cleared line ahead of port 1's queue
      req.addr = {SURFACE_HIGH[0], 14'd0} + 40'(CLEAR_REGION_B * 128 + 300) * 40'd128;
      req.surface = SURFACE_ID[0];
      req.sectors = 4'b1111;
      req.opcode = REQ_READ;
      req.txn = next_txn(1);
      probe_txn = req.txn;
      probe_command = '0;
      send_queue[1].push_front(req);
      waited = 0;
      while (probe_command.txn != probe_txn) begin
        cycles(1);
        waited++;
        if (waited > 400) fail("the read of a cleared line got no command");
      end
      if (probe_command.state != 4'd5) fail($sformatf("the read right after the clear carried state %0d", probe_command.state));

      // CACHED LINES BESIDE THE TRAFFIC
      waited = 0;
      while (model.clear_pending) begin
        cycles(1);
        waited++;
        if (waited > 400) fail("the requests in flight when CLEAR_BUSY fell did not complete");
      end
      timed_clear(CLEAR_REGION_A, 4'd7, started, busy_seen, done, share);
      check_saturated("CLEAR_BUSY fell");
      report_clear("clear_traffic: cached lines", started, busy_seen, done, share, 1'b0);
      window_hits(started, busy_seen, samples, worst, mean, slice_gbps);
      $display("clear_traffic: cached lines: hit latency %0d cycles at most, %0.2f on average, over %0d hits", worst,
               mean, samples);
      $display("clear_traffic: cached lines: %0.2f %0.2f %0.2f %0.2f GB/s at slices 0 to 3", slice_gbps[0],
               slice_gbps[1], slice_gbps[2], slice_gbps[3]);
      clear_sampling = 1'b0;
      if (fill_requests.sum() != fills) fail("a request of the saturated traffic missed");

      // the rest of the traffic is dropped
      for (int p = 0; p < 4; p++) send_queue[p].delete();
      wait_quiet();
      flush_and_check();
      pass();
    endtask

  endclass

  // RUN SELECTION
  // +test takes one run or a comma-separated list, which one simulation runs in turn
  localparam int RUNS = 22;
  localparam string RUN_NAMES [RUNS] = '{
    "workload", "latency", "misses", "tables", "evict", "crossbar", "opcodes", "registers", "flush", "core_reset",
    "apb_reset", "random", "set_race", "replay_room", "flush_miss", "port_stream", "clear_lines", "clear_order",
    "clear_start", "clear_errors", "clear_reset", "clear_traffic"};

  bench_sequence runs;

  function automatic bit known_run(string name);
    foreach (RUN_NAMES[i]) begin
      if (RUN_NAMES[i] == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every variable that a run changes goes back to its value at time zero
  function automatic void clear_bench();
    rst_n = 1'b0;
    presetn = 1'b0;
    cl_valid = 4'd0;
    mc_cmd_credit = 4'd0;
    mc_fill_req_ready = 4'd0;
    mc_fill_valid = 4'd0;
    mc_wb_ready = 4'd0;
    for (int p = 0; p < 4; p++) cl_req[p] = 80'd0;
    for (int c = 0; c < 4; c++) mc_fill_data[c] = 128'd0;
    paddr = 12'd0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'd0;
    pstrb = 4'd0;
    pprot = 3'd0;

    cycle = 0;
    watchdog_limit = 100000;
    apb_timeout = 400;
    flight.delete();
    last_txn.delete();
    inflight_line.delete();
    inflight_data.delete();
    outstanding = 0;
    transfers = '{0, 0, 0, 0};
    txn_sequence = '{0, 0, 0, 0};

    for (int p = 0; p < 4; p++) send_queue[p].delete();
    fired = 4'd0;
    ready_at_negedge = 4'd0;
    reset_at_negedge = 1'b0;
    gap_percent = 0;

    for (int c = 0; c < 4; c++) begin
      fill_queue[c].delete();
      credit_due[c].delete();
    end
    credits = '{16, 16, 16, 16};
    credit_hold = 4'd0;
    credit_allow = '{0, 0, 0, 0};
    credit_delay_min = 1;
    credit_delay_max = 4;
    fill_hold = 4'd0;
    fill_allow = '{0, 0, 0, 0};
    fill_req_hold = 4'd0;
    wb_hold = 4'd0;
    fill_taken = 4'd0;
    fill_delay_min = 2;
    fill_delay_max = 10;
    fill_req_ready_percent = 100;
    wb_ready_percent = 100;
    controller_reset = 1'b1;

    fill_open.delete();
    cached.delete();
    changed_line.delete();
    expected_wb.delete();
    track_cache = 1'b0;
    clears_started = 0;
    clear_lines.delete();
    clear_fill_ok.delete();
    clear_fill_dirty.delete();
    clear_watch.delete();
    status_paused = 1'b0;
    probe_txn = 24'd0;
    probe_command = '0;
    watch_txn.delete();
    watched.delete();
    line_writebacks.delete();
    fill_watch = 1'b0;
    fill_wait_limit = 0;
    fill_waiting = '{0, 0, 0, 0};
    fills_watched = '{0, 0, 0, 0};
    fills_delayed = '{0, 0, 0, 0};
    fill_wait_worst = '{0, 0, 0, 0};

    fill_req_waiting = 4'd0;
    wb_waiting = 4'd0;
    for (int c = 0; c < 4; c++) begin
      fill_req_held[c] = 'x;
      wb_addr_held[c] = 'x;
      wb_data_held[c] = 'x;
      second_expected[c] = 'x;
    end
    second_pending = 4'd0;
    pair_next = 4'd0;
    order_watch = 4'd0;
    for (int c = 0; c < 4; c++) begin
      served_ports[c].delete();
      served_states[c].delete();
    end

    commands_sent = '{0, 0, 0, 0};
    fill_requests = '{0, 0, 0, 0};
    max_fills_open = '{0, 0, 0, 0};
    writebacks = '{0, 0, 0, 0};
    measure_latency = 1'b0;
    worst_latency = 0;
    latency_samples = 0;
    window_start = 0;
    window_end = 0;
    window_count = '{0, 0, 0, 0};
    window_transfers = '{0, 0, 0, 0};
    clear_sampling = 1'b0;
    sample_transfer.delete();
    sample_command.delete();
    sample_channel.delete();

    reset_edges = 0;
    judging = 1'b0;
    scoreboard_cleared = 1'b0;
    reset_rise_cycle = 0;
    ready_seen = 1'b0;
    init_cycles_seen = 0;

    apb_start = 1'b0;
    apb_at_once = 1'b0;
    apb_write_access = 1'b0;
    apb_address = 12'd0;
    apb_data = 32'd0;
    apb_strobe = 4'd0;
    apb_read_data = 32'd0;
    apb_error = 1'b0;
    apb_aborted = 1'b0;
    apb_begin_cycle = 0;
    apb_end_cycle = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  endfunction

  // A later run starts a quarter of a clk period into a frame of whole clk and pclk periods, so that it
  // meets both clocks in the phases that a run alone meets at time zero
  task automatic wait_for_frame();
    real    now_ns;
    longint clock_ps;
    longint frame_ps;
    longint now_ps;
    longint start_ps;

    clock_ps = 2 * longint'(period_ns * 500.0);
    frame_ps = clock_ps;
    while (frame_ps % 10000 != 0) frame_ps += clock_ps;   // pclk period in ps

    // $realtime is read into a real first, because Verilator rounds it to whole ns inside a cast
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    start_ps = (now_ps / frame_ps + 1) * frame_ps + clock_ps / 4;
    #(real'(start_ps - now_ps) / 1000.0);
  endtask

  // Each run is seeded from its name, as when it runs alone
  function automatic void start_run(string name);
    bit [63:0] seed;
    int        seed_plusarg;
    clear_bench();
    test_name = name;
    seed = 64'd1;
    for (int i = 0; i < name.len(); i++) seed = seed * 64'd131 + 64'(name[i]);
    if ($value$plusargs("seed=%d", seed_plusarg)) seed = seed ^ 64'(seed_plusarg);
    rnd = new(seed);
    model = new();
    runs = new();
  endfunction

  initial begin
    string list;
    string names [$];
    int    first;

    if (!$value$plusargs("test=%s", list)) list = "workload";
    test_name = list;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (names[i]) begin
      if (!known_run(names[i])) fail($sformatf("unknown test %s", names[i]));
    end

    foreach (names[i]) begin
      if (i > 0) wait_for_frame();
      start_run(names[i]);
      case (names[i])
        "workload": runs.run_workload();
        "latency": runs.run_latency();
        "misses": runs.run_misses();
        "tables": runs.run_tables();
        "evict": runs.run_evict();
        "crossbar": runs.run_crossbar();
        "opcodes": runs.run_opcodes();
        "registers": runs.run_registers();
        "flush": runs.run_flush();
        "core_reset": runs.run_core_reset();
        "apb_reset": runs.run_apb_reset();
        "random": runs.run_random();
        "set_race": runs.run_set_race();
        "replay_room": runs.run_replay_room();
        "flush_miss": runs.run_flush_miss();
        "port_stream": runs.run_port_stream();
        "clear_lines": runs.run_clear_lines();
        "clear_order": runs.run_clear_order();
        "clear_start": runs.run_clear_start();
        "clear_errors": runs.run_clear_errors();
        "clear_reset": runs.run_clear_reset();
        "clear_traffic": runs.run_clear_traffic();
      endcase
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
