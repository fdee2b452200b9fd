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

  // REGISTERS
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_VERSION = 12'h008;
  localparam logic [11:0] REG_CLEAR_FIRST = 12'h040;
  localparam logic [11:0] REG_CLEAR_LAST = 12'h07c;
  localparam logic [11:0] REG_HASH_FIRST = 12'h100;
  localparam logic [11:0] REG_HASH_LAST = 12'h11c;
  localparam logic [11:0] REG_DESC_FIRST = 12'h800;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_READY = 1;
  localparam int STATUS_FLUSH_BUSY = 2;
  localparam int STATUS_ERR_OPCODE = 8;
  localparam int STATUS_ERR_NONCOMP = 9;

  localparam logic [31:0] VERSION_BASE = 32'h0000_0001;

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

    // Commands of a request in the order its data line sees it; the new state is kept
    function int issue(route_t r, output command_t first, output command_t second, output bit changed);
      logic [3:0] s;
      logic [3:0] new_state;
      bit [127:0] data;
      int count;
      s = r.compressible ? state_of(r.channel, r.mline, r.nibble) : 4'd0;
      count = request_commands(r, s, first, second, new_state);
      changed = r.compressible && new_state != s;
      if (changed) begin
        data = line(r.channel, r.mline);
        data[4*r.nibble +: 4] = new_state;
        lines[line_key(r.channel, r.mline)] = data;
      end
      return count;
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
      end else if (word == REG_VERSION) begin
        data = VERSION_BASE;
      end else if (word >= REG_CLEAR_FIRST && word <= REG_CLEAR_LAST) begin
        data = 32'd0;
      end else if (word >= REG_HASH_FIRST && word <= REG_HASH_LAST) begin
        data = {1'b0, hash_mask[word[4:3]][word[2]]};
      end else if (word >= REG_DESC_FIRST) begin
        entry = int'(word[10:3]);
        data = word[2] ? descriptor[entry][63:32] : descriptor[entry][31:0];
      end else begin
        error = 1'b1;
      end
    endfunction

    // Apply a write; returns the expected pslverr, and flush when CTRL.FLUSH is written
    function logic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                  output bit flush);
      logic [11:0] word;
      int entry;
      word = {address[11:2], 2'b00};
      flush = 1'b0;
      if (!(word == REG_CTRL || word == REG_STATUS || word == REG_VERSION
            || (word >= REG_CLEAR_FIRST && word <= REG_CLEAR_LAST)
            || (word >= REG_HASH_FIRST && word <= REG_HASH_LAST)
            || word >= REG_DESC_FIRST)) begin
        return 1'b1;
      end
      if (strobe != 4'b1111) return 1'b1;
      if (word == REG_CTRL) begin
        flush = data[0];
      end else if (word == REG_STATUS) begin
        if (data[STATUS_ERR_OPCODE]) err_opcode = 1'b0;
        if (data[STATUS_ERR_NONCOMP]) err_noncomp = 1'b0;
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
