package ctc_ref_model;

  // REQUEST AND COMMAND
  typedef struct packed {
    logic [23:0] txn;
    logic [3:0]  opcode;
    logic [3:0]  sectors;
    logic [7:0]  surface;
    logic [39:0] addr;
  } request_t;

  typedef struct packed {
    logic [23:0] txn;
    logic [3:0]  state;
    logic [3:0]  opcode;
    logic [3:0]  sectors;
    logic [7:0]  surface;
    logic [39:0] addr;
  } command_t;

  localparam logic [3:0] REQ_READ = 4'd0;
  localparam logic [3:0] REQ_WRITE = 4'd1;
  localparam logic [3:0] REQ_CLEAR = 4'd6;
  localparam logic [3:0] REQ_FLUSH = 4'd7;

  localparam logic [3:0] CMD_READ = 4'd0;
  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_CWRITE = 4'd2;
  localparam logic [3:0] CMD_DECOMPRESS = 4'd3;

  localparam int CMD_CREDITS = 16;
  localparam int MISS_ENTRIES = 8;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int INIT_CYCLES = 256;
  localparam int HIT_LATENCY = 9;

  // The revision under test
  localparam bit HAS_CLEAR = ctc_variant_pkg::FAST_CLEAR;
  localparam logic [31:0] VERSION = ctc_variant_pkg::VERSION;

  // REGISTERS
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_VERSION = 12'h008;
  localparam logic [11:0] REG_CLEAR_BASE = 12'h040;     // fast-clear window, 0x040 to 0x07c
  localparam logic [11:0] REG_CLEAR_SURFACE = 12'h040;
  localparam logic [11:0] REG_CLEAR_FIRST_LO = 12'h044;
  localparam logic [11:0] REG_CLEAR_FIRST_HI = 12'h048;
  localparam logic [11:0] REG_CLEAR_COUNT = 12'h04c;
  localparam logic [11:0] REG_CLEAR_CODE = 12'h050;
  localparam logic [11:0] REG_CLEAR_START = 12'h054;
  localparam logic [11:0] REG_CLEAR_TOP = 12'h07c;
  localparam logic [11:0] REG_HASH_FIRST = 12'h100;
  localparam logic [11:0] REG_HASH_LAST = 12'h11c;
  localparam logic [11:0] REG_DESC_FIRST = 12'h800;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_READY = 1;
  localparam int STATUS_FLUSH_BUSY = 2;
  localparam int STATUS_CLEAR_BUSY = 3;
  localparam int STATUS_ERR_OPCODE = 8;
  localparam int STATUS_ERR_NONCOMP = 9;

  function automatic logic [11:0] hash_register(int layout, int k);
    return REG_HASH_FIRST + 12'(8 * layout + 4 * k);
  endfunction

  function automatic logic [11:0] desc_register(int entry, bit high);
    return REG_DESC_FIRST + 12'(8 * entry) + (high ? 12'd4 : 12'd0);
  endfunction

  // ROUTE OF ONE REQUEST
  typedef struct packed {
    request_t    req;            // after the port's opcode handling
    logic [1:0]  channel;
    logic [35:0] mline;
    logic [4:0]  nibble;
    logic        compressible;
    logic        err_opcode;
    logic        err_noncomp;
  } route_t;

  typedef bit [37:0] line_key_t;        // {channel, mline}
  typedef bit [42:0] data_line_key_t;   // {channel, mline, nibble}

  function automatic line_key_t line_key(bit [1:0] channel, bit [35:0] mline);
    return {channel, mline};
  endfunction

  function automatic data_line_key_t data_line_key(route_t r);
    return {r.channel, r.mline, r.nibble};
  endfunction

  function automatic bit is_compressed_write(logic [3:0] opcode);
    return opcode[3];
  endfunction

  // Clear and flush come only from the top's own path
  function automatic bit is_reserved(logic [3:0] opcode);
    return (opcode >= 4'd2 && opcode <= 4'd5) || opcode == REQ_CLEAR || opcode == REQ_FLUSH;
  endfunction

  // Initial metadata of the controllers' memories, states 0 or 8 to 15
  function automatic bit [127:0] initial_line(bit [1:0] channel, bit [35:0] mline);
    bit [127:0] line;
    bit [63:0] mix;
    for (int n = 0; n < 32; n++) begin
      mix = {26'd0, channel, mline} * 64'h9e37_79b9_7f4a_7c15 + 64'(n + 1) * 64'hc2b2_ae3d_27d4_eb4f;
      mix = mix ^ (mix >> 29);
      mix = mix * 64'hbf58_476d_1ce4_e5b9;
      mix = mix ^ (mix >> 32);
      line[4*n +: 4] = (mix[1:0] == 2'b00) ? 4'd0 : {1'b1, mix[4:2]};
    end
    return line;
  endfunction

  // Opcode handling at the client port
  function automatic request_t port_request(request_t raw, output logic err_opcode);
    request_t req;
    req = raw;
    err_opcode = 1'b0;
    if (is_reserved(raw.opcode)) begin
      req.opcode = REQ_READ;
      err_opcode = 1'b1;
    end else if (is_compressed_write(raw.opcode)) begin
      req.sectors = 4'b1111;
    end
    return req;
  endfunction

  function automatic command_t make_command(request_t req, logic [3:0] opcode, logic [3:0] sectors, logic [3:0] state);
    command_t cmd;
    cmd.addr = req.addr;
    cmd.surface = req.surface;
    cmd.sectors = sectors;
    cmd.opcode = opcode;
    cmd.state = state;
    cmd.txn = req.txn;
    return cmd;
  endfunction

  // Commands for one request given its data line's state s
  function automatic int request_commands(route_t r, logic [3:0] s, output command_t first,
                                          output command_t second, output logic [3:0] new_state);
    request_t req;
    req = r.req;
    second = '0;
    new_state = s;

    if (!r.compressible) begin
      if (req.opcode == REQ_READ) begin
        first = make_command(req, CMD_READ, req.sectors, 4'd0);
      end else if (req.opcode == REQ_WRITE) begin
        first = make_command(req, CMD_WRITE, req.sectors, 4'd0);
      end else begin
        first = make_command(req, CMD_WRITE, 4'b1111, 4'd0);
      end
      return 1;
    end

    if (req.opcode == REQ_READ) begin
      first = make_command(req, CMD_READ, req.sectors, s);
      return 1;
    end

    if (req.opcode == REQ_WRITE) begin
      new_state = 4'd0;
      if (req.sectors != 4'b1111 && s != 4'd0) begin
        first = make_command(req, CMD_DECOMPRESS, 4'b1111, s);
        second = make_command(req, CMD_WRITE, req.sectors, 4'd0);
        return 2;
      end
      first = make_command(req, CMD_WRITE, req.sectors, 4'd0);
      return 1;
    end

    new_state = req.opcode;
    first = make_command(req, CMD_CWRITE, 4'b1111, req.opcode);
    return 1;
  endfunction

  // CLEAR
  // One clear command: a nibble range of one metadata line
  typedef struct packed {
    logic [1:0]  channel;
    logic [35:0] mline;
    logic [4:0]  first;
    logic [4:0]  last;
  } clear_command_t;

  // A state a data line may hold, with or without the pending clear applied to it
  typedef struct packed {
    bit       applied;
    bit [3:0] state;
  } candidate_t;

  typedef bit [38:0] word_key_t;   // {channel, mline, word}

  // A copy of a cleared word from before its clear, which may still be written back
  typedef struct packed {
    bit [63:0] old_word;
    bit [15:0] loose;              // nibbles whose old state was not fixed
  } open_word_t;

  function automatic void add_candidate(ref candidate_t list [$], input candidate_t option);
    foreach (list[i]) begin
      if (list[i] == option) return;
    end
    list.push_back(option);
  endfunction

  function automatic bit whole_line(clear_command_t command);
    return command.first == 5'd0 && command.last == 5'd31;
  endfunction

  // CROSSBAR ORDER
  // The port a slice takes next: round robin after the port it took last
  function automatic int next_port(int last, bit [3:0] waiting);
    for (int step = 1; step <= 4; step++) begin
      if (waiting[(last + step) % 4]) return (last + step) % 4;
    end
    return -1;
  endfunction

  // BLOCK STATE
  class ctc_model;

    // registers
    bit [63:0]  descriptor [256];
    bit [30:0]  hash_mask [4][2];
    bit [31:0]  staging;
    bit         err_opcode;
    bit         err_noncomp;

    // controllers' memories and the architectural state of every data line
    bit [127:0] memory [line_key_t];
    bit [127:0] lines [line_key_t];

    // clear registers, and what the bench has seen of the busy bits
    bit [7:0]   clear_surface;
    bit [32:0]  clear_first;
    bit [31:0]  clear_count;
    bit [3:0]   clear_code;
    bit         clear_busy;
    bit         flush_busy;

    // the clear started last, while a request may still be ordered before it at a slice
    bit             clear_pending;
    bit [3:0]       pending_code;
    bit [35:0]      pending_offset;
    longint         share_first [4];   // blocks (addr[39:9]) of each slice's share; empty when last < first
    longint         share_last [4];
    clear_command_t pending_commands [$];
    candidate_t     candidates [data_line_key_t][$];
    open_word_t     open_words [word_key_t][$];   // oldest first
    int             raced_before;      // commands that met the pending clear, before or after it
    int             raced_after;

    // tags, valid, dirty and pseudo-LRU of each slice, for requests run one at a time
    bit [35:0]  way_line [4][SETS][WAYS];
    bit         way_valid [4][SETS][WAYS];
    bit         way_dirty [4][SETS][WAYS];
    bit [2:0]   plru [4][SETS];

    function new();
      staging = 32'd0;
      reset_core();
    endfunction

    // Core reset: registers to zero, dirty lines lost, memory kept
    function void reset_core();
      for (int e = 0; e < 256; e++) begin
        descriptor[e] = 64'd0;
      end
      for (int l = 0; l < 4; l++) begin
        hash_mask[l][0] = 31'd0;
        hash_mask[l][1] = 31'd0;
      end
      err_opcode = 1'b0;
      err_noncomp = 1'b0;
      lines.delete();
      invalidate_all();
      clear_surface = 8'd0;
      clear_first = 33'd0;
      clear_count = 32'd0;
      clear_code = 4'd0;
      clear_busy = 1'b0;
      flush_busy = 1'b0;
      clear_pending = 1'b0;
      pending_commands.delete();
      candidates.delete();
      open_words.delete();
      raced_before = 0;
      raced_after = 0;
    endfunction

    // ADDRESS ARITHMETIC
    function logic [1:0] channel_of(logic [39:0] addr, logic [1:0] layout);
      logic [32:0] line_address;
      logic [32:0] mask;
      logic [1:0]  channel;
      line_address = addr[39:7];
      for (int k = 0; k < 2; k++) begin
        mask = {hash_mask[layout][k], 2'b00};
        mask[k] = 1'b1;
        channel[k] = ^(line_address & mask);
      end
      return channel;
    endfunction

    function route_t route(request_t raw);
      route_t r;
      logic [63:0] desc;
      desc = descriptor[raw.surface];
      r.req = port_request(raw, r.err_opcode);
      r.channel = channel_of(raw.addr, desc[37:36]);
      r.mline = desc[35:0] + {10'd0, raw.addr[39:14]};
      r.nibble = raw.addr[13:9];
      r.compressible = desc[38];
      r.err_noncomp = !desc[38] && is_compressed_write(raw.opcode);
      return r;
    endfunction

    // The port takes the request: sticky error bits
    function void accept(route_t r);
      if (r.err_opcode) err_opcode = 1'b1;
      if (r.err_noncomp) err_noncomp = 1'b1;
    endfunction

    // Address with the given channel, metadata line and nibble in surface's layout
    function logic [39:0] address_for(logic [7:0] surface, logic [1:0] channel, logic [35:0] mline,
                                      logic [4:0] nibble, logic [6:0] low);
      logic [63:0] desc;
      logic [35:0] high;
      logic [39:0] addr;
      logic [1:0]  parity;
      desc = descriptor[surface];
      high = mline - desc[35:0];
      addr = {high[25:0], nibble, 2'b00, low};
      parity = channel_of(addr, desc[37:36]);
      addr[8:7] = channel ^ parity;
      return addr;
    endfunction

    function bit fits(logic [7:0] surface, logic [35:0] mline);
      logic [35:0] high;
      high = mline - descriptor[surface][35:0];
      return high[35:26] == 10'd0;
    endfunction

    // LINES
    function bit [127:0] memory_line(bit [1:0] channel, bit [35:0] mline);
      line_key_t key;
      key = line_key(channel, mline);
      if (memory.exists(key)) return memory[key];
      return initial_line(channel, mline);
    endfunction

    function void memory_write(bit [1:0] channel, bit [35:0] mline, bit [127:0] data);
      memory[line_key(channel, mline)] = data;
    endfunction

    function bit [127:0] line(bit [1:0] channel, bit [35:0] mline);
      line_key_t key;
      key = line_key(channel, mline);
      if (!lines.exists(key)) lines[key] = memory_line(channel, mline);
      return lines[key];
    endfunction

    function logic [3:0] state_of(bit [1:0] channel, bit [35:0] mline, bit [4:0] nibble);
      bit [127:0] data;
      data = line(channel, mline);
      return data[4*nibble +: 4];
    endfunction

    function void set_state(bit [1:0] channel, bit [35:0] mline, bit [4:0] nibble, bit [3:0] state);
      bit [127:0] data;
      data = line(channel, mline);
      data[4*nibble +: 4] = state;
      lines[line_key(channel, mline)] = data;
    endfunction

    function bit allows(data_line_key_t key, logic [3:0] expected, logic [3:0] value);
      if (!candidates.exists(key)) return value === expected;
      foreach (candidates[key][i]) begin
        if (candidates[key][i].state == value) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Commands of a request in the order its data line sees it; the new state is kept. Where a
    // pending clear covers the data line, the observed command chooses between the orders that
    // order allows (-1 before the clear, 1 after it, 0 either). Returns 0 when no order gives it.
    function bit issue(route_t r, command_t observed, int order, output int count, output command_t first,
                       output command_t second, output bit changed);
      data_line_key_t key;
      candidate_t     now [$];
      candidate_t     next [$];
      candidate_t     option;
      command_t       option_first;
      command_t       option_second;
      logic [3:0]     s;
      logic [3:0]     new_state;
      bit             covered;
      bit             found;
      bit             shown;
      int             option_count;

      changed = 1'b0;
      if (!r.compressible) begin
        count = request_commands(r, 4'd0, first, second, new_state);
        return observed === first;
      end

      key = data_line_key(r);
      covered = clear_pending && covers(r.channel, r.mline, r.nibble);
      if (!covered && !candidates.exists(key)) begin
        s = state_of(r.channel, r.mline, r.nibble);
        count = request_commands(r, s, first, second, new_state);
        changed = new_state != s;
        if (changed) set_state(r.channel, r.mline, r.nibble, new_state);
        return observed === first;
      end

      if (candidates.exists(key)) now = candidates[key];
      else now.push_back('{applied: 1'b0, state: state_of(r.channel, r.mline, r.nibble)});

      found = 1'b0;
      shown = 1'b0;
      foreach (now[i]) begin
        for (int after = 0; after < 2; after++) begin
          if (covered && !now[i].applied) begin
            if (after == 1 && order < 0 || after == 0 && order > 0) continue;
            s = after ? pending_code : now[i].state;
          end else begin
            if (after == 1 || covered && order < 0) continue;
            s = now[i].state;
          end
          option_count = request_commands(r, s, option_first, option_second, new_state);
          if (!shown || observed === option_first) begin
            count = option_count;
            first = option_first;
            second = option_second;
            shown = 1'b1;
          end
          if (observed !== option_first) continue;
          found = 1'b1;
          if (new_state != s) changed = 1'b1;
          option = '{applied: now[i].applied || after[0], state: new_state};
          add_candidate(next, option);
        end
      end
      if (!found) return 1'b0;
      if (covered && order == 0) begin
        if (next.size() == 1 && next[0].applied) raced_after++;
        else if (next.size() == 1) raced_before++;
      end

      if (next.size() == 1 && (!covered || !next[0].applied)) begin
        set_state(r.channel, r.mline, r.nibble, next[0].state);
        candidates.delete(key);
      end else begin
        candidates[key] = next;
      end
      return 1'b1;
    endfunction

    // CLEAR
    // The line of channel c in a 512-byte block
    function logic [32:0] block_line(longint block, logic [1:0] layout, logic [1:0] channel);
      logic [32:0] line_address;
      for (int j = 0; j < 4; j++) begin
        line_address = {31'(block), 2'(j)};
        if (channel_of({line_address, 7'd0}, layout) == channel) return line_address;
      end
      return 33'd0;
    endfunction

    function bit start_refused();
      bit [33:0] end_line;
      end_line = {1'b0, clear_first} + {2'b00, clear_count};
      return clear_code == 4'd0 || clear_code[3] || clear_count == 32'd0 || end_line > 34'h2_0000_0000
             || !descriptor[clear_surface][38] || clear_busy || flush_busy;
    endfunction

    // The clear from the registers: each slice's share and its commands in walk order
    function void start_clear();
      bit [63:0]   desc;
      bit [32:0]   last_line;
      longint      first_block;
      longint      last_block;
      longint      low;
      longint      high;
      clear_command_t command;

      // states left open by an earlier clear are the states before this one
      foreach (candidates[key]) begin
        foreach (candidates[key][j]) candidates[key][j].applied = 1'b0;
      end

      desc = descriptor[clear_surface];
      pending_code = clear_code;
      pending_offset = desc[35:0];
      last_line = clear_first + 33'(clear_count) - 33'd1;
      first_block = longint'(clear_first[32:2]);
      last_block = longint'(last_line[32:2]);
      pending_commands.delete();
      for (int c = 0; c < 4; c++) begin
        share_first[c] = first_block;
        share_last[c] = last_block;
        if (block_line(first_block, desc[37:36], 2'(c)) < clear_first) share_first[c]++;
        if (block_line(last_block, desc[37:36], 2'(c)) > last_line) share_last[c]--;
        for (longint m = share_first[c] >> 5; m <= share_last[c] >> 5 && share_first[c] <= share_last[c]; m++) begin
          low = m == share_first[c] >> 5 ? share_first[c] % 32 : 0;
          high = m == share_last[c] >> 5 ? share_last[c] % 32 : 31;
          command.channel = 2'(c);
          command.mline = pending_offset + 36'(m);
          if (low == 0 && high == 31) begin
            command.first = 5'd0;
            command.last = 5'd31;
            pending_commands.push_back(command);
            continue;
          end
          if (low <= 15) begin
            command.first = 5'(low);
            command.last = 5'(high < 15 ? high : 15);
            pending_commands.push_back(command);
          end
          if (high >= 16) begin
            command.first = 5'(low > 16 ? low : 16);
            command.last = 5'(high);
            pending_commands.push_back(command);
          end
        end
      end
      clear_pending = 1'b1;
      clear_busy = 1'b1;
    endfunction

    function bit covers(bit [1:0] channel, bit [35:0] mline, bit [4:0] nibble);
      bit [35:0] relative;
      longint    block;
      if (!clear_pending) return 1'b0;
      relative = mline - pending_offset;
      if (relative[35:26] != 10'd0) return 1'b0;
      block = longint'({relative[25:0], nibble});
      return block >= share_first[channel] && block <= share_last[channel];
    endfunction

    // No request can be ordered before the pending clear any more: every data line it covers takes
    // the code, and the words it wrote stay open until a write-back shows them cleared
    function void settle_clear();
      clear_command_t command;
      data_line_key_t key;
      word_key_t      word_key;
      candidate_t     next [$];
      candidate_t     option;
      open_word_t     copy;
      bit [127:0]     data;
      bit             known;

      foreach (pending_commands[i]) begin
        command = pending_commands[i];
        data = line(command.channel, command.mline);
        for (int w = command.first / 16; w <= command.last / 16; w++) begin
          word_key = {command.channel, command.mline, 1'(w)};
          copy = '{old_word: data[64*w +: 64], loose: 16'd0};
          for (int n = 0; n < 16; n++) begin
            if (candidates.exists({command.channel, command.mline, 5'(16 * w + n)})) copy.loose[n] = 1'b1;
          end
          known = 1'b0;
          if (open_words.exists(word_key)) begin
            foreach (open_words[word_key][j]) begin
              if (open_words[word_key][j] == copy) known = 1'b1;
            end
          end
          if (!known) open_words[word_key].push_back(copy);
        end
      end

      foreach (pending_commands[i]) begin
        command = pending_commands[i];
        for (int n = command.first; n <= command.last; n++) begin
          key = {command.channel, command.mline, 5'(n)};
          if (!candidates.exists(key)) begin
            set_state(command.channel, command.mline, 5'(n), pending_code);
            continue;
          end
          next.delete();
          foreach (candidates[key][j]) begin
            option = '{applied: 1'b1, state: candidates[key][j].applied ? candidates[key][j].state : pending_code};
            add_candidate(next, option);
          end
          if (next.size() == 1) begin
            set_state(command.channel, command.mline, 5'(n), next[0].state);
            candidates.delete(key);
          end else begin
            candidates[key] = next;
          end
        end
      end
      clear_pending = 1'b0;
      pending_commands.delete();
    endfunction

    // A flush has written every cleared line back
    function void close_clears();
      open_words.delete();
    endfunction

    // A write-back of a line, skip marking nibbles with requests in flight. Each word holds the word
    // as it stands, with a pending clear applied to all of its nibbles or to none, or whole a copy
    // from before a clear whose cleared word has not been written back yet. Returns "" when it may.
    function string writeback_error(bit [1:0] channel, bit [35:0] mline, bit [127:0] data, bit [31:0] skip);
      bit [127:0]     expected;
      data_line_key_t key;
      word_key_t      word_key;
      logic [3:0]     value;
      bit             atomic;
      bit             old_copy;
      bit             new_copy;
      bit             current;
      bit             earlier;
      bit             match;
      int             n;
      int             wrong;

      expected = line(channel, mline);
      for (int w = 0; w < 2; w++) begin
        word_key = {channel, mline, 1'(w)};
        atomic = 1'b0;
        old_copy = 1'b1;
        new_copy = 1'b1;
        current = 1'b1;
        wrong = -1;
        for (int i = 0; i < 16; i++) begin
          n = 16 * w + i;
          if (skip[n]) continue;
          key = {channel, mline, 5'(n)};
          value = data[4*n +: 4];
          if (covers(channel, mline, 5'(n)) && candidates.exists(key)) begin
            if (!allows(key, 4'd0, value) && value != pending_code && wrong < 0) wrong = n;
          end else if (covers(channel, mline, 5'(n))) begin
            atomic = 1'b1;
            if (value !== expected[4*n +: 4]) old_copy = 1'b0;
            if (value != pending_code) new_copy = 1'b0;
          end else if (!allows(key, expected[4*n +: 4], value) && wrong < 0) begin
            wrong = n;
          end
        end
        if (wrong >= 0 || atomic && !old_copy && !new_copy) current = 1'b0;

        earlier = 1'b0;
        if (open_words.exists(word_key)) begin
          foreach (open_words[word_key][j]) begin
            match = 1'b1;
            for (int i = 0; i < 16; i++) begin
              if (skip[16 * w + i] || open_words[word_key][j].loose[i]) continue;
              if (data[4*(16*w + i) +: 4] !== open_words[word_key][j].old_word[4*i +: 4]) match = 1'b0;
            end
            if (match) earlier = 1'b1;
          end
        end

        if (!current && !earlier) begin
          if (open_words.exists(word_key) || atomic) begin
            return $sformatf("word %0d = %h is neither a copy from before a clear nor the word as it stands", w,
                             data[64*w +: 64]);
          end
          return $sformatf("nibble %0d = %h, expected %h", wrong, data[4*wrong +: 4], expected[4*wrong +: 4]);
        end
        // write-backs of one line leave in order, so no earlier copy can follow the current one
        if (current) open_words.delete(word_key);
      end
      return "";
    endfunction

    // CACHE CONTENTS
    function void invalidate_all();
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < SETS; s++) begin
          plru[c][s] = 3'd0;
          for (int w = 0; w < WAYS; w++) begin
            way_valid[c][s][w] = 1'b0;
            way_dirty[c][s][w] = 1'b0;
            way_line[c][s][w] = 36'd0;
          end
        end
      end
    endfunction

    function int find_way(bit [1:0] channel, bit [35:0] mline);
      int set;
      set = int'(mline[6:0]);
      for (int w = 0; w < WAYS; w++) begin
        if (way_valid[channel][set][w] && way_line[channel][set][w] == mline) return w;
      end
      return -1;
    endfunction

    // Each hit or fill points the tree away from the way it used
    function void touch(bit [1:0] channel, int set, int way);
      if (way < 2) begin
        plru[channel][set][0] = 1'b1;
        plru[channel][set][1] = (way == 0);
      end else begin
        plru[channel][set][0] = 1'b0;
        plru[channel][set][2] = (way == 2);
      end
    endfunction

    function int victim_way(bit [1:0] channel, int set);
      for (int w = 0; w < WAYS; w++) begin
        if (!way_valid[channel][set][w]) return w;
      end
      if (!plru[channel][set][0]) return plru[channel][set][1] ? 1 : 0;
      return plru[channel][set][2] ? 3 : 2;
    endfunction

    // Install a fill; returns the way and what it evicts
    function int install(bit [1:0] channel, bit [35:0] mline, output bit victim_valid,
                         output bit victim_dirty, output bit [35:0] victim_line);
      int set;
      int way;
      set = int'(mline[6:0]);
      way = victim_way(channel, set);
      victim_valid = way_valid[channel][set][way];
      victim_dirty = victim_valid && way_dirty[channel][set][way];
      victim_line = way_line[channel][set][way];
      way_valid[channel][set][way] = 1'b1;
      way_dirty[channel][set][way] = 1'b0;
      way_line[channel][set][way] = mline;
      touch(channel, set, way);
      return way;
    endfunction

    // REGISTER MAP
    // Expected read; bits outside 'exact' depend on the block's activity
    function void register_read(logic [11:0] address, output logic [31:0] data, output logic [31:0] exact,
                                output logic error);
      logic [11:0] word;
      int entry;
      word = {address[11:2], 2'b00};
      data = 32'd0;
      exact = 32'hffff_ffff;
      error = 1'b0;
      if (word == REG_CTRL) begin
        data = 32'd0;
      end else if (word == REG_STATUS) begin
        data[STATUS_ERR_OPCODE] = err_opcode;
        data[STATUS_ERR_NONCOMP] = err_noncomp;
        exact[2:0] = 3'b000;
        if (clear_busy) exact[STATUS_CLEAR_BUSY] = 1'b0;
      end else if (word == REG_VERSION) begin
        data = VERSION;
      end else if (word >= REG_CLEAR_BASE && word <= REG_CLEAR_TOP) begin
        data = 32'd0;
        if (HAS_CLEAR) begin
          case (word)
            REG_CLEAR_SURFACE: data = {24'd0, clear_surface};
            REG_CLEAR_FIRST_LO: data = clear_first[31:0];
            REG_CLEAR_FIRST_HI: data = {31'd0, clear_first[32]};
            REG_CLEAR_COUNT: data = clear_count;
            REG_CLEAR_CODE: data = {28'd0, clear_code};
            default: data = 32'd0;
          endcase
        end
      end else if (word >= REG_HASH_FIRST && word <= REG_HASH_LAST) begin
        data = {1'b0, hash_mask[word[4:3]][word[2]]};
      end else if (word >= REG_DESC_FIRST) begin
        entry = int'(word[10:3]);
        data = word[2] ? descriptor[entry][63:32] : descriptor[entry][31:0];
      end else begin
        error = 1'b1;
      end
    endfunction

    // Apply a write; returns the expected pslverr, flush when CTRL.FLUSH is written and start when
    // a clear starts
    function logic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                  output bit flush, output bit start);
      logic [11:0] word;
      int entry;
      word = {address[11:2], 2'b00};
      flush = 1'b0;
      start = 1'b0;
      if (!(word == REG_CTRL || word == REG_STATUS || word == REG_VERSION
            || (word >= REG_CLEAR_BASE && word <= REG_CLEAR_TOP)
            || (word >= REG_HASH_FIRST && word <= REG_HASH_LAST)
            || word >= REG_DESC_FIRST)) begin
        return 1'b1;
      end
      if (strobe != 4'b1111) return 1'b1;
      if (word == REG_CTRL) begin
        if (HAS_CLEAR && data[0] && clear_busy) return 1'b1;
        flush = data[0];
        if (flush) flush_busy = 1'b1;
      end else if (word == REG_STATUS) begin
        if (data[STATUS_ERR_OPCODE]) err_opcode = 1'b0;
        if (data[STATUS_ERR_NONCOMP]) err_noncomp = 1'b0;
      end else if (word >= REG_CLEAR_BASE && word <= REG_CLEAR_TOP) begin
        if (HAS_CLEAR) begin
          case (word)
            REG_CLEAR_SURFACE: clear_surface = data[7:0];
            REG_CLEAR_FIRST_LO: clear_first[31:0] = data;
            REG_CLEAR_FIRST_HI: clear_first[32] = data[0];
            REG_CLEAR_COUNT: clear_count = data;
            REG_CLEAR_CODE: clear_code = data[3:0];
            REG_CLEAR_START: begin
              if (data[0]) begin
                if (start_refused()) return 1'b1;
                start_clear();
                start = 1'b1;
              end
            end
            default: ;
          endcase
        end
      end else if (word >= REG_HASH_FIRST && word <= REG_HASH_LAST) begin
        hash_mask[word[4:3]][word[2]] = data[30:0];
      end else if (word >= REG_DESC_FIRST) begin
        entry = int'(word[10:3]);
        if (word[2]) descriptor[entry] = {data, staging};
        else staging = data;
      end
      return 1'b0;
    endfunction

  endclass

endpackage
