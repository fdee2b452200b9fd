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

  // TEST MUX
  // Scan drives the reset straight from the pin. The mux is built from kit cells because
  // synthesis wrote a plain mux as an OA222 whose consensus term kept the pin in the
  // functional reset cone, which then reached every flop unsynchronized.
  logic functional;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (rst_n_async),
    .B1 (functional),
    .B2 (stages[1]),
    .Y  (rst_n_sync)
  );

endmodule
