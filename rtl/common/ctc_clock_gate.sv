// Integrated clock gate, held open while its domain is in reset or shifting.
module ctc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  // Open in reset, so that the synchronous reset reaches every gated flop
  logic enable;
  assign enable = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
