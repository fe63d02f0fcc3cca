// Unpatched order book and one mutant run side by side, with every output compared at each clock edge.
module kohala_ob #(
  parameter int LEVELS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         ord_valid,
  input  logic [127:0] ord_data,
  output logic         ord_ready,
  output logic         rpt_valid,
  output logic [127:0] rpt_data,
  input  logic         rpt_ready,
  output logic         tob_valid,
  output logic [95:0]  tob_data,
  input  logic         tob_credit,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out
);

  // REFERENCE
  reference_kohala_ob #(
    .LEVELS (LEVELS)
  ) u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ord_valid  (ord_valid),
    .ord_data   (ord_data),
    .ord_ready  (ord_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .tob_valid  (tob_valid),
    .tob_data   (tob_data),
    .tob_credit (tob_credit),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (ring_out)
  );

  // MUTANT
  logic [15:0]  mutant_scan_out;
  logic         mutant_ord_ready;
  logic         mutant_rpt_valid;
  logic [127:0] mutant_rpt_data;
  logic         mutant_tob_valid;
  logic [95:0]  mutant_tob_data;
  logic         mutant_ring_out;

  mutant_kohala_ob #(
    .LEVELS (LEVELS)
  ) u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out),
    .ord_valid  (ord_valid),
    .ord_data   (ord_data),
    .ord_ready  (mutant_ord_ready),
    .rpt_valid  (mutant_rpt_valid),
    .rpt_data   (mutant_rpt_data),
    .rpt_ready  (rpt_ready),
    .tob_valid  (mutant_tob_valid),
    .tob_data   (mutant_tob_data),
    .tob_credit (tob_credit),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (mutant_ring_out)
  );

  // COMPARISON
  int clk_cycle = 0;
  int ring_cycle = 0;
  int compared = 0;

  task automatic check(string port, string edge_name, logic [127:0] reference, logic [127:0] mutant);
    int first_bit;
    if (reference === mutant) return;
    first_bit = 0;
    while (reference[first_bit] === mutant[first_bit]) first_bit++;
    $display("BENCH FAIL lockstep %s bit %0d differs at %s, clk cycle %0d, ring_clk cycle %0d, %0.3f ns: reference %h, mutant %h",
             port, first_bit, edge_name, clk_cycle, ring_cycle, $realtime, reference, mutant);
    $error("lockstep %s differs", port);
    $finish;
  endtask

  task automatic compare(string edge_name);
    check("scan_out", edge_name, 128'(scan_out), 128'(mutant_scan_out));
    check("ord_ready", edge_name, 128'(ord_ready), 128'(mutant_ord_ready));
    check("rpt_valid", edge_name, 128'(rpt_valid), 128'(mutant_rpt_valid));
    check("rpt_data", edge_name, rpt_data, mutant_rpt_data);
    check("tob_valid", edge_name, 128'(tob_valid), 128'(mutant_tob_valid));
    check("tob_data", edge_name, 128'(tob_data), 128'(mutant_tob_data));
    check("ring_out", edge_name, 128'(ring_out), 128'(mutant_ring_out));
    compared++;
  endtask

  always @(posedge clk) begin
    clk_cycle++;
    compare("posedge clk");
  end

  always @(negedge clk) compare("negedge clk");

  always @(posedge ring_clk) begin
    ring_cycle++;
    compare("posedge ring_clk");
  end

  always @(negedge ring_clk) compare("negedge ring_clk");

  final $display("LOCKSTEP compared %0d edges, %0d clk cycles", compared, clk_cycle);

endmodule
