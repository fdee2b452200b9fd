// Reset synchronizer: an outside active-low reset to a synchronous one.
module ctc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n_async};
  end

  // Scan drives the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n_async : stages[1];

endmodule
