// Two-flop synchronizer for a level from another clock domain.
module ctc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // No reset on the stages: a reset of either side must not bend the other side's level
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= async_in;
    sync_out <= meta;
  end

endmodule
