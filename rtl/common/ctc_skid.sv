// Two-entry skid buffer: registered ready upstream, registered data downstream.
module ctc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic in_fire;
  logic out_fire;
  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  // The spare entry catches the one transfer that arrives while the output stalls
  assign in_ready = ~spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_fire || !out_valid) begin
        out_valid <= spare_valid | in_fire;
        spare_valid <= 1'b0;
      end else if (in_fire) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_fire || !out_valid) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    // Load while empty, which keeps the input valid off the enable of this register
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
