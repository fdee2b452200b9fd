// Field positions, widths and codes shared by the top and the slices.
package ctc_pkg;

  // CLIENT REQUEST
  localparam int REQ_W = 80;
  localparam int ADDR_LO = 0;            // addr[39:0]
  localparam int SURFACE_LO = 40;        // surface[47:40]
  localparam int SECTORS_LO = 48;        // sectors[51:48]
  localparam int OPCODE_LO = 52;         // opcode[55:52]
  localparam int TXN_LO = 56;            // txn[79:56]

  // request opcodes
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_CLEAR = 4'd6;   // maintenance, fast-clear revision
  localparam logic [3:0] OP_FLUSH = 4'd7;   // maintenance, from the top alone
  // 8 to 15: compressed write, the code is the new compression state

  // SLICE REQUEST
  localparam int XB_W = 122;
  localparam int XB_MLINE_LO = 80;       // metadata line [115:80]
  localparam int XB_NIBBLE_LO = 116;     // nibble [120:116]
  localparam int XB_COMP_BIT = 121;      // surface is compressible

  localparam int MLINE_W = 36;
  localparam int NIBBLE_W = 5;

  // FAST CLEAR
  localparam int LINE_ADDR_W = 33;       // data line, addr[39:7]
  localparam int CLEAR_COUNT_W = 32;

  // CONTROLLER COMMAND
  localparam int CMD_W = 84;
  localparam int CMD_ADDR_LO = 0;        // addr[39:0]
  localparam int CMD_SURFACE_LO = 40;    // surface[47:40]
  localparam int CMD_SECTORS_LO = 48;    // sectors[51:48]
  localparam int CMD_OPCODE_LO = 52;     // opcode[55:52]
  localparam int CMD_STATE_LO = 56;      // state[59:56]
  localparam int CMD_TXN_LO = 60;        // txn[83:60]

  localparam logic [3:0] CMD_READ = 4'd0;
  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_CWRITE = 4'd2;
  localparam logic [3:0] CMD_DECOMPRESS = 4'd3;

  localparam int CMD_CREDITS = 16;

  // FILL AND WRITE-BACK
  localparam int LINE_W = 128;

  // DESCRIPTOR
  localparam int DESC_W = 64;
  localparam int DESC_OFFSET_LO = 0;     // comptag_offset[35:0]
  localparam int DESC_LAYOUT_LO = 36;    // layout[37:36]
  localparam int DESC_COMP_BIT = 38;     // compressible

  // APB REGISTERS
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_VERSION = 12'h008;
  localparam logic [11:0] REG_CLEAR_BASE = 12'h040;   // 0x040 to 0x07c, fast-clear revision
  localparam logic [11:0] REG_CLEAR_SURFACE = 12'h040;
  localparam logic [11:0] REG_CLEAR_FIRST_LO = 12'h044;
  localparam logic [11:0] REG_CLEAR_FIRST_HI = 12'h048;
  localparam logic [11:0] REG_CLEAR_COUNT = 12'h04c;
  localparam logic [11:0] REG_CLEAR_CODE = 12'h050;
  localparam logic [11:0] REG_CLEAR_START = 12'h054;
  localparam logic [11:0] REG_HASH_BASE = 12'h100;    // 0x100 to 0x11c
  localparam logic [11:0] REG_DESC_BASE = 12'h800;    // 0x800 to 0xffc

endpackage
