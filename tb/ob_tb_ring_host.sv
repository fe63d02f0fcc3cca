`timescale 1ns/1ps
module ob_tb_ring_host #(
  parameter realtime PERIOD_NS = 20.0
) (
  input  logic ring_clk,
  output logic ring_rst_n,
  output logic ring_in,
  output logic ring_shift,
  output logic ring_update,
  input  logic ring_out
);

  localparam int FRAME_BITS = 300;
  localparam int RESET_EDGES = 2;  // pin to the ring's reset register

  localparam int SHIFT = 0;
  localparam int UPDATE = 1;
  localparam int RESET = 2;
  localparam int UPDATE_AND_SHIFT = 3;
  localparam int UPDATE_FIRST = 4;

  typedef struct {
    int                    kind;
    logic [FRAME_BITS-1:0] frame;
    bit                    flag;
    int                    hold;
  } request_t;

  logic [FRAME_BITS-1:0] chain_expected = '0;   // what the chain holds after our accesses
  request_t requests [$];
  int       requested = 0;
  int       served = 0;
  realtime  aligned_time = -1.0;                 // negedge before the first active edge after a reset
  int       updates_requested = 0;
  int       updates_done = 0;
  realtime  update_time = 0.0;
  int       updates_announced = 0;
  realtime  announced_edge = 0.0;               // edge of a queued update, driven from a falling edge

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // REQUESTS
  function automatic void request_shift(logic [FRAME_BITS-1:0] frame, bit check_out);
    requests.push_back('{SHIFT, frame, check_out, 0});
    requested++;
  endfunction

  // The update shares the edge of the frame's first shift, so the shadow takes the old chain.
  function automatic void request_update_and_shift(logic [FRAME_BITS-1:0] frame, bit check_out);
    requests.push_back('{UPDATE_AND_SHIFT, frame, check_out, 0});
    requested++;
    updates_requested++;
  endfunction

  function automatic void request_update();
    requests.push_back('{UPDATE, '0, 1'b0, 0});
    requested++;
    updates_requested++;
  endfunction

  // The update is sampled on the first ring_clk edge after the call, and it skips the queue's wait
  // for a falling edge.
  function automatic void request_update_first();
    requests.push_back('{UPDATE_FIRST, '0, 1'b0, 0});
    requested++;
    updates_requested++;
  endfunction

  function automatic void request_reset(int hold, bit drive_ignored);
    requests.push_back('{RESET, '0, drive_ignored, hold});
    requested++;
  endfunction

  // POWER-ON RESET AND SERVICE
  initial begin
    request_t request;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_EDGES) @(negedge ring_clk);
    aligned_time = $realtime;
    forever begin
      wait (requested != served);
      request = requests.pop_front();
      if ($realtime != aligned_time && (request.kind != UPDATE_FIRST || ring_clk)) begin
        @(negedge ring_clk);
      end
      case (request.kind)
        SHIFT: shift_frame(request.frame, request.flag, 1'b0);
        UPDATE_AND_SHIFT: shift_frame(request.frame, request.flag, 1'b1);
        UPDATE, UPDATE_FIRST: update();
        default: reset_ring(request.hold, request.flag);
      endcase
      served++;
    end
  end

  // SHIFT
  // ring_out is chain[0], so before each shift edge it shows the next bit of the old content.
  // It is checked at the negedge, away from the edge that changes it.
  task automatic shift_frame(input logic [FRAME_BITS-1:0] frame, input bit check_out, input bit with_update);
    for (int position = 0; position < FRAME_BITS; position++) begin
      if (check_out && ring_out !== chain_expected[0]) begin
        fail($sformatf("ring_out bit %0d is %b, chain held %b", position, ring_out, chain_expected[0]));
      end
      ring_shift <= 1'b1;
      ring_in <= frame[position];
      ring_update <= with_update && position == 0;
      chain_expected = {frame[position], chain_expected[FRAME_BITS-1:1]};
      @(negedge ring_clk);
      if (with_update && position == 0) begin
        update_time = $realtime;
        updates_done++;
      end
    end
    ring_shift <= 1'b0;
    ring_in <= 1'b0;
    ring_update <= 1'b0;
  endtask

  // UPDATE
  task automatic update();
    ring_update <= 1'b1;
    announced_edge = $realtime + PERIOD_NS / 2.0;
    updates_announced++;
    @(posedge ring_clk);
    update_time = $realtime;
    updates_done++;
    @(negedge ring_clk);
    ring_update <= 1'b0;
  endtask

  // RESET
  // The ring enters and leaves reset on the third edge that samples the new pin value (two
  // synchronizer flops and one more register), and the first cycle after reset is the one that
  // edge starts. Accesses driven while the ring is in
  // reset must be ignored, so when asked they are driven up to the last edge of the reset. The
  // task ends in the negedge of the first cycle, so that a queued access acts on its closing edge.
  task automatic reset_ring(input int hold, input bit drive_ignored);
    bit drive;
    ring_rst_n = 1'b0;
    chain_expected = '0;
    for (int cycle = 1; cycle < hold + RESET_EDGES; cycle++) begin
      @(negedge ring_clk);
      if (cycle == hold) ring_rst_n = 1'b1;
      drive = drive_ignored && cycle >= RESET_EDGES;
      ring_shift <= drive;
      ring_in <= drive;
      ring_update <= drive && cycle[0];
    end
    @(negedge ring_clk);
    ring_shift <= 1'b0;
    ring_in <= 1'b0;
    ring_update <= 1'b0;
    aligned_time = $realtime;
  endtask

endmodule
