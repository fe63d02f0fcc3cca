// Configuration ring: serial chain, shadow copy and commit flag on ring_clk.
module ob_ring
  import ob_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst,
  input  logic                 core_rst,     // the core reset as seen on ring_clk
  input  logic                 test_mode,
  input  logic                 ring_in,
  input  logic                 ring_shift,
  input  logic                 ring_update,
  output logic                 ring_out,
  output logic [RING_BITS-1:0] shadow,
  output logic                 shadow_valid,
  output logic                 commit_flag
);

  logic [RING_BITS-1:0] chain;
  logic                 shift_enable;
  logic                 update_enable;
  logic                 shadow_clk;

  assign shift_enable = ring_shift && !ring_rst;
  assign update_enable = ring_update && !ring_rst;

  // CHAIN
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain <= '0;
    end else if (shift_enable) begin
      chain <= {ring_in, chain[RING_BITS-1:1]};
    end
  end

  assign ring_out = chain[0];

  // SHADOW
  ob_clock_gate u_shadow_gate (
    .clk       (ring_clk),
    .enable    (update_enable || ring_rst),
    .test_mode (test_mode),
    .gclk      (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (ring_rst) begin
      shadow <= '0;
    end else begin
      shadow <= chain;
    end
  end

  // VALID AND COMMIT FLAG
  // The core ignores a commit pulse during its reset. A commit is therefore held while the
  // ring sees the core in reset, and made at the first edge after. The ring sees a core reset
  // up to three edges late, so a commit made in those edges is held and made again as well.
  logic       commit;
  logic       commit_held;
  logic [2:0] recent_commits;

  assign commit = !core_rst && (update_enable || commit_held);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shadow_valid <= 1'b0;
      commit_flag <= 1'b0;
      commit_held <= 1'b0;
      recent_commits <= '0;
    end else begin
      if (update_enable) begin
        shadow_valid <= 1'b1;
      end
      if (commit) begin
        commit_flag <= !commit_flag;
        commit_held <= 1'b0;
      end else if (core_rst && (update_enable || recent_commits != '0)) begin
        commit_held <= 1'b1;
      end
      recent_commits <= {recent_commits[1:0], commit};
    end
  end

endmodule
