// Revision parameters of the fast-clear revision.
package ctc_variant_pkg;

  localparam bit FAST_CLEAR = 1'b1;
  localparam logic [31:0] VERSION = 32'h0000_0002;

endpackage
