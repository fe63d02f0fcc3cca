// Kohala-OB order-book matching core for two instruments.
module kohala_ob
  import ob_pkg::*;
#(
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

  // SCAN
  // The chains are stitched after placement and drive scan_out there.
  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n_synced;
  logic core_rst;

  ob_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_synced)
  );

  assign core_rst = !core_rst_n_synced;

  // RING RESET
  logic ring_rst_n_synced;
  logic ring_rst;

  ob_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_synced)
  );

  assign ring_rst = !ring_rst_n_synced;

  // CORE RESET ON RING_CLK
  logic core_rst_n_ring_synced;
  logic core_rst_ring;

  ob_sync #(
    .WIDTH (1)
  ) u_core_reset_ring_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_rst_n_ring_synced)
  );

  assign core_rst_ring = !core_rst_n_ring_synced;

  // CONFIGURATION RING
  logic [RING_BITS-1:0] shadow;
  logic                 shadow_valid;
  logic                 commit_flag;

  ob_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .core_rst     (core_rst_ring),
    .test_mode    (test_mode),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .shadow       (shadow),
    .shadow_valid (shadow_valid),
    .commit_flag  (commit_flag)
  );

  // CONFIGURATION
  inst_cfg_t  cfg0;
  inst_cfg_t  cfg1;
  logic       cfg_hold;
  logic       ingress_idle;
  logic [1:0] flush_req;

  ob_config u_config (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_mode    (test_mode),
    .shadow       (shadow),
    .shadow_valid (shadow_valid),
    .commit_flag  (commit_flag),
    .ingress_idle (ingress_idle),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .cfg_hold     (cfg_hold),
    .flush_req    (flush_req)
  );

  // INGRESS
  logic [1:0] eng_ready;
  logic [1:0] iss_valid;
  order_t     iss_order0;
  order_t     iss_order1;

  ob_ingress u_ingress (
    .clk          (clk),
    .core_rst     (core_rst),
    .ord_valid    (ord_valid),
    .ord_data     (ord_data),
    .ord_ready    (ord_ready),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .cfg_hold     (cfg_hold),
    .ingress_idle (ingress_idle),
    .eng_ready    (eng_ready),
    .iss_valid    (iss_valid),
    .iss_order0   (iss_order0),
    .iss_order1   (iss_order1)
  );

  // ENGINES
  logic         rq_hold;
  logic [1:0]   rep_valid;
  logic [127:0] rep_data0;
  logic [127:0] rep_data1;
  top_t         top0_bid;
  top_t         top0_ask;
  top_t         top1_bid;
  top_t         top1_ask;

  ob_match #(
    .LEVELS (LEVELS),
    .INDEX  (1'b0)
  ) u_match0 (
    .clk       (clk),
    .core_rst  (core_rst),
    .test_mode (test_mode),
    .iss_valid (iss_valid[0]),
    .iss_order (iss_order0),
    .eng_ready (eng_ready[0]),
    .flush_req (flush_req[0]),
    .rq_hold   (rq_hold),
    .rep_valid (rep_valid[0]),
    .rep_data  (rep_data0),
    .top_bid   (top0_bid),
    .top_ask   (top0_ask)
  );

  ob_match #(
    .LEVELS (LEVELS),
    .INDEX  (1'b1)
  ) u_match1 (
    .clk       (clk),
    .core_rst  (core_rst),
    .test_mode (test_mode),
    .iss_valid (iss_valid[1]),
    .iss_order (iss_order1),
    .eng_ready (eng_ready[1]),
    .flush_req (flush_req[1]),
    .rq_hold   (rq_hold),
    .rep_valid (rep_valid[1]),
    .rep_data  (rep_data1),
    .top_bid   (top1_bid),
    .top_ask   (top1_ask)
  );

  // REPORTS
  ob_report_queue u_report_queue (
    .clk       (clk),
    .core_rst  (core_rst),
    .test_mode (test_mode),
    .rep_valid (rep_valid),
    .rep_data0 (rep_data0),
    .rep_data1 (rep_data1),
    .rq_hold   (rq_hold),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
  );

  // TOP OF BOOK
  ob_tob u_tob (
    .clk        (clk),
    .core_rst   (core_rst),
    .top0_bid   (top0_bid),
    .top0_ask   (top0_ask),
    .top1_bid   (top1_bid),
    .top1_ask   (top1_ask),
    .tob_credit (tob_credit),
    .tob_valid  (tob_valid),
    .tob_data   (tob_data)
  );

endmodule
