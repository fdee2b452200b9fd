// Array sizes, operation kinds and pipeline records of the slice.
package ctc_slice_pkg;

  // ARRAYS
  localparam int SET_W = 7;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int TAG_W = 29;             // mline[35:7]
  localparam int WORD_W = 64;
  localparam int WORD_ADDR_W = 8;        // {set, half} of a data SRAM
  localparam int TAG_ODD_LO = 32;        // odd way's tag in a tag SRAM word; the even way's is at bit 0

  // TABLES
  localparam int MISS_DEPTH = 8;
  localparam int MISS_W = 3;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = 2;

  // OPERATION KINDS
  typedef logic [1:0] op_kind_t;
  localparam op_kind_t KIND_REQUEST = 2'd0;   // new or replayed request
  localparam op_kind_t KIND_LOOKUP = 2'd1;    // fill: tag read of its set
  localparam op_kind_t KIND_EVICT = 2'd2;     // victim or flush read of one word
  localparam op_kind_t KIND_FILL = 2'd3;      // fill: one data word; the upper word also writes the tag

  // PIPELINE RECORDS
  typedef struct packed {
    op_kind_t    kind;
    logic        replay;
    logic        capture_tag;   // flush read: the tag SRAM word gives the write-back address
    logic [1:0]  way;           // way of a non-request operation
    logic        comp;
    logic [4:0]  nibble;        // [4] selects the word of a non-request operation
    logic [35:0] mline;         // set in [6:0]
    logic [79:0] request;
  } slice_op_t;

  typedef struct packed {
    logic              line_parked;   // an earlier request to this data line is parked
    logic              miss_live;     // the metadata line has a miss entry
    logic [MISS_W-1:0] miss_index;
  } line_match_t;

  typedef struct packed {
    logic [WAYS-1:0] valid;
    logic [WAYS-1:0] dirty;
    logic [2:0]      lru;
  } set_state_t;

endpackage
