// Valid, dirty and pseudo-LRU flops of every set, one clock gate a set.
module ctc_slice_state
  import ctc_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // READ PORTS
  input  logic [SET_W-1:0] read_set,
  output set_state_t       read_state,
  input  logic [SET_W-1:0] walk_set,
  output logic [WAYS-1:0]  walk_dirty,

  // UPDATES
  input  logic             hit_valid,       // a request used a way in L
  input  logic [SET_W-1:0] hit_set,
  input  logic [1:0]       hit_way,
  input  logic             hit_dirty,
  input  logic             fill_valid,      // a fill installed its line
  input  logic [SET_W-1:0] fill_set,
  input  logic [1:0]       fill_way,
  input  logic             clean_valid,     // the flush walk wrote a line back
  input  logic [SET_W-1:0] clean_set,
  input  logic [1:0]       clean_way,
  input  logic             clear_all        // the flush walk ended
);

  set_state_t sets [SETS];

  // POINTER AWAY FROM A USED WAY
  function automatic logic [2:0] lru_away(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] result;
    result = lru;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // READS
  assign read_state = sets[read_set];
  assign walk_dirty = sets[walk_set].dirty;

  // SETS
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic       hit_here;
    logic       fill_here;
    logic       clean_here;
    logic       load;
    logic       set_clk;
    set_state_t value;
    set_state_t next;

    assign hit_here = hit_valid & (hit_set == SET_W'(s));
    assign fill_here = fill_valid & (fill_set == SET_W'(s));
    assign clean_here = clean_valid & (clean_set == SET_W'(s));
    assign load = hit_here | fill_here | clean_here | clear_all;

    always_comb begin
      next = value;
      if (clear_all) begin
        next = '0;
      end else if (fill_here) begin
        next.valid[fill_way] = 1'b1;
        next.dirty[fill_way] = 1'b0;
        next.lru = lru_away(value.lru, fill_way);
      end else if (hit_here) begin
        if (hit_dirty) begin
          next.dirty[hit_way] = 1'b1;
        end
        next.lru = lru_away(value.lru, hit_way);
      end else if (clean_here) begin
        next.dirty[clean_way] = 1'b0;
      end
    end

    ctc_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next;
      end
    end

    assign sets[s] = value;
  end

endmodule
