// Revision parameters of the base revision, without the fast-clear engine.
package ctc_variant_pkg;

  localparam bit FAST_CLEAR = 1'b0;
  localparam logic [31:0] VERSION = 32'h0000_0001;

endpackage
