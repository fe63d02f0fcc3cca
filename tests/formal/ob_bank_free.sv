// Order bank with free outputs, for proofs that must hold whatever the banks return.
module ob_bank (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic        rd_defer,
  input  logic [9:0]  rd_addr,
  output logic        rd_granted,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        wr_cancel
);

  (* anyseq *) logic        granted;
  (* anyseq *) logic [63:0] data;

  assign rd_granted = granted;
  assign rd_data    = data;

endmodule
