// Clock gate left open: the prepared copies load on clk under their own enables.
module ob_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  assign gclk = clk;

endmodule
