// Core-side capture of the ring shadow into the instrument configuration.
module ob_config
  import ob_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 test_mode,
  input  logic [RING_BITS-1:0] shadow,
  input  logic                 shadow_valid,
  input  logic                 commit_flag,
  input  logic                 ingress_idle,
  output inst_cfg_t            cfg0,
  output inst_cfg_t            cfg1,
  output logic                 cfg_hold,
  output logic [1:0]           flush_req
);

  // STATE
  localparam logic [1:0] STATE_IDLE  = 2'b00;
  localparam logic [1:0] STATE_DRAIN = 2'b01;
  localparam logic [1:0] STATE_FLUSH = 2'b11;  // bit 0 of the state is the ingress hold

  logic       commit_synced;
  logic       commit_seen;
  logic       commit_pulse;
  logic       capture;
  inst_cfg_t  shadow_cfg0;
  inst_cfg_t  shadow_cfg1;
  logic [1:0] changed;
  logic [1:0] flush_pending;
  logic [1:0] state;
  logic       cfg_clk;

  // COMMIT DETECT
  ob_sync #(
    .WIDTH (1)
  ) u_commit_sync (
    .clk (clk),
    .d   (commit_flag),
    .q   (commit_synced)
  );

  // This flop has no reset. It tracks the flag through a core reset, and the
  // release of that reset is never taken for a commit.
  always_ff @(posedge clk) begin
    commit_seen <= commit_synced;
  end

  assign commit_pulse = commit_synced ^ commit_seen;

  // The shadow and its valid bit change only at a ring_update, never after the
  // flag toggle that commits them, and hold for at least one ring_clk period
  // after it. They are sampled here without a synchronizer.
  assign capture = commit_pulse && shadow_valid && !core_rst;

  // CONFIGURATION REGISTERS
  assign shadow_cfg0 = shadow[RING_INST_BITS-1:0];
  assign shadow_cfg1 = shadow[RING_BITS-1:RING_INST_BITS];

  ob_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (capture || core_rst),
    .test_mode (test_mode),
    .gclk      (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (core_rst) begin
      cfg0 <= '0;
      cfg1 <= '0;
    end else begin
      cfg0 <= shadow_cfg0;
      cfg1 <= shadow_cfg1;
    end
  end

  // FLUSH DECISION
  assign changed[0] = cfg0.enable && (!shadow_cfg0.enable || shadow_cfg0.id != cfg0.id);
  assign changed[1] = cfg1.enable && (!shadow_cfg1.enable || shadow_cfg1.id != cfg1.id);

  // HOLD SEQUENCE
  // The shadow is captured at once and the ingress is held until I2 is empty.
  // The flush request follows, after every order checked under the old
  // configuration has been issued to its engine.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= STATE_IDLE;
      flush_pending <= '0;
      flush_req <= '0;
    end else begin
      flush_req <= '0;
      case (state)
        STATE_DRAIN: begin
          if (capture) begin
            flush_pending <= flush_pending | changed;
          end else if (ingress_idle) begin
            state <= STATE_FLUSH;
            flush_req <= flush_pending;
            flush_pending <= '0;
          end
        end
        STATE_FLUSH: begin
          if (capture) begin
            state <= STATE_DRAIN;
            flush_pending <= changed;
          end else begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (capture) begin
            state <= STATE_DRAIN;
            flush_pending <= changed;
          end
        end
      endcase
    end
  end

  assign cfg_hold = state[0];

endmodule
