// Memory wrapper as a black box, so that its ports become those of the step function.
(* blackbox *)
module ob_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule
