`timescale 1ns/1ps
module kohala_ob_tb;

  // STIMULUS CODES
  localparam int OP_ORDER = 0;
  localparam int OP_DRAIN = 1;
  localparam int OP_SHIFT = 2;
  localparam int OP_UPDATE = 3;
  localparam int OP_CORE_RESET = 4;
  localparam int OP_RING_RESET = 5;
  localparam int OP_READY = 6;
  localparam int OP_CREDIT = 7;
  localparam int OP_MARK = 8;
  localparam int OP_WAIT = 9;
  localparam int OP_STALL = 10;
  localparam int OP_CORE_RELEASE = 11;
  localparam int OP_END = 15;

  localparam int F_SETTLE = 1;         // order waits until the last ring update has acted
  localparam int F_CONSECUTIVE = 2;    // order reports on consecutive cycles
  localparam int F_LATENCY = 4;        // isolated order whose first report is timed
  localparam int F_HELD = 8;           // order taken while rpt_ready is still held low
  localparam int F_TOPS = 1;           // drain ends with a check of the latest tops
  localparam int F_CHECK_OUT = 1;      // shift checks ring_out against the old chain
  localparam int F_WITH_UPDATE = 2;    // update on the edge of the first shift
  localparam int F_EMPTY_TOPS = 1;     // first four records after reset are the empty tops
  localparam int F_RESET_CREDITS = 2;  // credits pulsed while the core is in reset
  localparam int F_AT_READY = 4;       // credits returned from the cycle in which ord_ready rises
  localparam int F_STAY = 8;           // rst_n stays low until the release step
  localparam int F_UPDATE_FIRST = 16;  // ring_update at the first ring_clk edge after rst_n falls
  localparam int F_QUIET_RING = 32;    // rst_n falls 3 ring_clk cycles or more after the last update
  localparam int F_UPDATE_BEFORE = 1;  // release with the update edge that many cycles before rst_n rises
  localparam int F_UPDATE_AFTER = 2;   // release with the update edge that many cycles after rst_n rises
  localparam int F_ARM = 1;            // stall holds from here until the ring has served every request
  localparam int F_IGNORED = 1;        // shifts and updates driven while the ring is in reset
  localparam int F_START = 1;          // opens a throughput window

  localparam logic [2:0] MARK_RESET = 3'b001;
  localparam logic [2:0] MARK_END = 3'b111;

  localparam int STIMULUS_SIZE = 16384;
  localparam int EXPECTED_SIZE = 16384;
  localparam int FRAMES = 16;
  localparam int CHECKPOINTS = 256;
  localparam int WINDOWS = 4;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int STALL_CYCLES = 200;  // orders offered must fill the ingress within this
  localparam int HELD_ACCEPTS = 64;  // far above what the queue, engines and ingress can hold
  localparam realtime SETTLE_NS = 300.0;
  localparam realtime RING_PERIOD_NS = 20.0;
  localparam int QUIET_RING_CYCLES = 3;
  localparam int POWER_ON_CYCLES = 64;  // 3 ring_clk cycles and more
  localparam realtime WATCHDOG_NS = 1000000.0;

  // CLOCKS
  real  period_ns = 1.111;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off a clk edge so that the two drift against each other.
  initial begin
    #3.217;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ord_valid = 1'b0;
  logic [127:0] ord_data = '0;
  logic         ord_ready;
  logic         rpt_valid;
  logic [127:0] rpt_data;
  logic         rpt_ready = 1'b1;
  logic         tob_valid;
  logic [95:0]  tob_data;
  logic         tob_credit;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_out;
  int           accepted = 0;   // orders taken at ord_*

  kohala_ob dut (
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

  ob_tb_ring_host #(
    .PERIOD_NS (RING_PERIOD_NS)
  ) u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (ring_out)
  );

  ob_tb_tob_receiver u_tob (
    .clk       (clk),
    .rst_n     (rst_n),
    .tob_valid (tob_valid),
    .tob_data  (tob_data),
    .accepted  (accepted),
    .ord_ready (ord_ready),
    .tob_credit(tob_credit)
  );

  // CASE DATA
  logic [159:0] stimulus [STIMULUS_SIZE];
  logic [127:0] expected0 [EXPECTED_SIZE];
  logic [127:0] expected1 [EXPECTED_SIZE];
  logic [299:0] frames [FRAMES];
  logic [95:0]  tops [4 * CHECKPOINTS];
  string        case_name;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic string describe(logic [127:0] report);
    string kinds [8] = '{"REJECT", "REST", "FILL", "FILL_DONE", "FILL_REST", "FILL_CANCEL", "CANCEL", "PURGE"};
    if (report[127:125] == MARK_RESET) return "end of stream before core reset";
    if (report[127:125] == MARK_END) return "end of stream";
    return $sformatf("%s index %0d side %0d aggressor %0d resting %0d price %0d quantity %0d",
                     kinds[report[124:122]], report[121], report[120], report[31:0],
                     report[63:32], report[95:64], report[119:96]);
  endfunction

  function automatic logic [127:0] expected_at(int index, int position);
    return index == 0 ? expected0[position] : expected1[position];
  endfunction

  task automatic load(string name, string suffix, output string path);
    int handle;
    path = $sformatf("tests/cases/%s.%s.hex", name, suffix);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
    end
    $fclose(handle);
  endtask

  // RANDOM SOURCE
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // RESET VIEW
  // The bench keeps its own copy of the core's reset path (two synchronizer flops and one more
  // register), so that it knows in which cycles the core is in reset. Nothing is judged before
  // the first reset has acted.
  localparam int RESET_EDGES = 2;

  logic [RESET_EDGES-1:0] reset_path = '1;
  logic core_active;
  bit   reset_seen = 1'b0;
  int   held_edges = 0;
  int   active_edges = 0;

  assign core_active = reset_path[RESET_EDGES-1];

  always @(posedge clk) begin
    reset_path <= {reset_path[RESET_EDGES-2:0], rst_n};
    held_edges <= core_active ? 0 : held_edges + 1;
    active_edges <= core_active ? active_edges + 1 : 0;
    if (!core_active) reset_seen <= 1'b1;
  end

  // REPORT READY
  int ready_mode = 0;
  int ready_probability = 256;
  int ready_low = 0;

  always @(posedge clk) begin
    automatic logic [31:0] draw = next_random();
    if (ready_low > 0) begin
      ready_low <= ready_low - 1;
      rpt_ready <= 1'b0;
    end else if (ready_mode == 1) begin
      rpt_ready <= int'(draw[7:0]) < ready_probability;
    end else begin
      rpt_ready <= 1'b1;
    end
  end

  // MONITOR
  longint      cycle = 0;
  int          position [2] = '{0, 0};
  int          reports = 0;
  bit          offer_latency = 1'b0;
  bit          offer_consecutive = 1'b0;
  int          offer_window = 0;
  bit          latency_armed = 1'b0;
  longint      latency_start = 0;
  int          latency_max = -1;
  int          latency_count = 0;
  int          window_cycles [WINDOWS] = '{default: 0};
  int          window_accepts [WINDOWS] = '{default: 0};
  bit          consecutive_ids [int unsigned];
  longint      last_report_cycle [int unsigned];
  int          held_accepts = 0;
  bit          stalled = 1'b0;
  logic [127:0] stalled_data = '0;
  int          ready_low_cycles = 0;
  bit          stall_watch = 1'b0;

  always @(posedge clk) begin
    automatic int index;
    automatic logic [127:0] expected;
    automatic int unsigned aggressor;

    cycle <= cycle + 1;
    if (!reset_seen) begin
      stalled <= 1'b0;
    end else begin

      // quiet outputs in reset
      if (!core_active) begin
        if (ord_ready) fail("ord_ready high during core reset");
        if (rpt_valid) fail("rpt_valid high during core reset");
      end

      // ingress held full through the ring accesses of a stall
      ready_low_cycles <= ord_ready ? 0 : ready_low_cycles + 1;
      if (stall_watch && ord_ready) begin
        fail("ord_ready rose before the ring accesses made during the stall were done");
      end

      // held report while not taken
      if (stalled && core_active && active_edges >= 1 && (!rpt_valid || rpt_data !== stalled_data)) begin
        fail($sformatf("report changed while rpt_ready was low: %s became %s (valid %b)",
                       describe(stalled_data), describe(rpt_data), rpt_valid));
      end
      stalled <= rpt_valid && !rpt_ready;
      stalled_data <= rpt_data;

      // ingress hold under report back-pressure
      if (rpt_ready) begin
        held_accepts = 0;
      end else if (ord_valid && ord_ready) begin
        held_accepts++;
        if (held_accepts > HELD_ACCEPTS) begin
          fail($sformatf("%0d orders accepted while rpt_ready stayed low", held_accepts));
        end
      end

      // throughput windows
      if (offer_window != 0 && ord_valid) begin
        window_cycles[offer_window]++;
        if (ord_ready) window_accepts[offer_window]++;
      end

      // accepted orders
      if (ord_valid && ord_ready) begin
        accepted++;
        if (offer_latency) begin
          if (latency_armed || rpt_valid) begin
            fail($sformatf("latency order %0d is not isolated", ord_data[31:0]));
          end
          latency_armed <= 1'b1;
          latency_start <= cycle;
        end
        if (offer_consecutive) begin
          consecutive_ids[ord_data[31:0]] = 1'b1;
        end
      end

      // latency to the first report
      if (latency_armed && rpt_valid) begin
        latency_count++;
        if (int'(cycle - latency_start) > latency_max) latency_max = int'(cycle - latency_start);
        latency_armed <= 1'b0;
      end

      // reports against the model, one stream per instrument index
      if (rpt_valid && rpt_ready) begin
        index = int'(rpt_data[121]);
        expected = expected_at(index, position[index]);
        if (expected[127:125] != 3'b000) begin
          fail($sformatf("unexpected report at index %0d position %0d: %s (model: %s)",
                         index, position[index], describe(rpt_data), describe(expected)));
        end
        if (rpt_data !== expected) begin
          fail($sformatf("report mismatch at index %0d position %0d cycle %0d: %s, model %s",
                         index, position[index], cycle, describe(rpt_data), describe(expected)));
        end
        position[index]++;
        reports++;
        aggressor = rpt_data[31:0];
        if (aggressor != 0 && consecutive_ids.exists(aggressor)) begin
          if (last_report_cycle.exists(aggressor) && cycle != last_report_cycle[aggressor] + 1) begin
            fail($sformatf("order %0d: report on cycle %0d after one on cycle %0d, not one per cycle",
                           aggressor, cycle, last_report_cycle[aggressor]));
          end
          last_report_cycle[aggressor] = cycle;
        end
      end
    end
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  // SEQUENCER
  // Only the monitor samples the design's outputs. A process resumed by a clock edge may run
  // after that edge's register updates, so the sequencer waits on the monitor's counters.
  // ORDER DRIVER
  // Inputs change only on the falling edge, so the design and the monitor see the same value at every rising edge.
  bit           offer_pending = 1'b0;
  logic [127:0] offer_data = '0;
  int           offer_flags = 0;

  always @(negedge clk) begin
    if (offer_pending) begin
      ord_data <= offer_data;
      ord_valid <= 1'b1;
      offer_latency <= (offer_flags & F_LATENCY) != 0;
      offer_consecutive <= (offer_flags & F_CONSECUTIVE) != 0;
    end else begin
      ord_valid <= 1'b0;
      ord_data <= {next_random(), next_random(), next_random(), next_random()};
      offer_latency <= 1'b0;
      offer_consecutive <= 1'b0;
    end
  end

  task automatic offer(input logic [127:0] data, input int flags);
    int waited = 0;
    int target = accepted + 1;
    offer_data = data;
    offer_flags = flags;
    offer_pending = 1'b1;
    while (accepted < target) begin
      @(posedge clk or accepted);
      if (accepted < target) begin
        waited++;
        if (waited > 2 * TIMEOUT_CYCLES) begin
          fail($sformatf("order %0d not accepted after %0d cycles", data[31:0], TIMEOUT_CYCLES));
        end
      end
    end
    offer_pending = 1'b0;
  endtask

  task automatic wait_reports(input int target0, input int target1, input string where);
    int waited = 0;
    while (position[0] < target0 || position[1] < target1) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("%s: reports missing, index 0 at %0d of %0d (next %s), index 1 at %0d of %0d (next %s)",
                       where, position[0], target0, describe(expected0[position[0]]),
                       position[1], target1, describe(expected1[position[1]])));
      end
    end
  endtask

  task automatic wait_ring_idle();
    int waited = 0;
    while (u_ring.served != u_ring.requested) begin
      @(posedge clk);
      waited++;
      if (waited > 8 * TIMEOUT_CYCLES) fail("ring accesses never finished");
    end
  endtask

  realtime release_time = 0.0;

  task automatic wait_settled();
    int waited = 0;
    while (u_ring.updates_done != u_ring.updates_requested || $realtime < u_ring.update_time + SETTLE_NS ||
           $realtime < release_time + SETTLE_NS) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * TIMEOUT_CYCLES) fail("ring update never took place");
    end
  endtask

  // Markers split the expected streams at every core reset. Reports still owed from before the
  // reset are dropped by it, so each stream moves on past its marker.
  task automatic skip_to_marker();
    for (int index = 0; index < 2; index++) begin
      while (expected_at(index, position[index])[127:125] == 3'b000) position[index]++;
      if (expected_at(index, position[index])[127:125] != MARK_RESET) begin
        fail($sformatf("expected stream %0d has no marker for this core reset", index));
      end
      position[index]++;
    end
  endtask

  // The ring is left alone for the last QUIET_RING_CYCLES ring_clk cycles before rst_n falls, so that
  // an update made before the reset is committed before it.
  task automatic wait_ring_quiet();
    wait_ring_idle();
    while ($realtime < u_ring.update_time + QUIET_RING_CYCLES * RING_PERIOD_NS) @(negedge clk);
  endtask

  longint  reset_cycle = 0;
  int      reset_hold = 0;
  realtime reset_time = 0.0;

  task automatic core_reset(input int hold, input int flags, input int credits);
    if ((flags & F_QUIET_RING) != 0) wait_ring_quiet();
    if ((flags & F_UPDATE_FIRST) != 0) wait_ring_idle();
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycle;
    reset_time = $realtime;
    reset_hold = hold;
    if ((flags & F_UPDATE_FIRST) != 0) u_ring.request_update_first();
    u_tob.plan_reset(credits, (flags & F_RESET_CREDITS) != 0, (flags & F_EMPTY_TOPS) != 0,
                     (flags & F_AT_READY) != 0);
    if ((flags & F_UPDATE_FIRST) != 0) begin
      wait (u_ring.updates_done == u_ring.updates_requested);
      if (u_ring.update_time - reset_time > RING_PERIOD_NS) begin
        fail($sformatf("ring_update acted %.3f ns after rst_n fell, not on the first ring_clk edge",
                       u_ring.update_time - reset_time));
      end
      @(negedge clk);
    end
    if ((flags & F_STAY) == 0) core_release(0, 0, 1'b0);
  endtask

  // The ring announces the edge of an update half a ring_clk period ahead, and rst_n rises that
  // many clk cycles after or before it.
  task automatic core_release(input int flags, input int offset, input bit after_ring);
    realtime target = 0.0;
    int      announced;
    if (after_ring) begin
      wait_ring_idle();
      @(negedge clk);
    end
    while (cycle - reset_cycle < reset_hold) @(negedge clk);
    if ((flags & (F_UPDATE_BEFORE | F_UPDATE_AFTER)) != 0) begin
      if (offset * period_ns >= RING_PERIOD_NS / 2.0) fail($sformatf("update offset of %0d cycles too large", offset));
      announced = u_ring.updates_announced;
      u_ring.request_update();
      wait (u_ring.updates_announced != announced);
      if ((flags & F_UPDATE_BEFORE) != 0) target = u_ring.announced_edge + offset * period_ns;
      else target = u_ring.announced_edge - offset * period_ns;
    end
    while ($realtime < target) @(negedge clk);
    skip_to_marker();
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // The last orders offered fill the ingress behind a full engine, so ord_ready falls and stays low
  // until the ring accesses that follow have acted.
  task automatic stall(input int flags, input int settle);
    int waited = 0;
    if ((flags & F_ARM) != 0) begin
      while (ready_low_cycles < 2) begin
        @(posedge clk);
        waited++;
        if (waited > STALL_CYCLES) fail("ord_ready stayed high: the orders did not stall in the ingress");
      end
      if (ready_low == 0) fail("rpt_ready rose before the orders stalled in the ingress");
      stall_watch = 1'b1;
    end else begin
      wait_ring_idle();
      repeat (settle) @(posedge clk);
      if (ready_low == 0) fail("rpt_ready rose before the ring accesses made during the stall had acted");
      stall_watch = 1'b0;
    end
  endtask

  // Each window holds orders offered back to back, and its figure is the share of the cycles
  // with ord_valid high in which an order was taken.
  task automatic close_window(input int window, input int minimum_per_thousand);
    string names [WINDOWS] = '{"", "alternating_orders_per_cycle", "same_instrument_orders_per_cycle", ""};
    if (names[window] != "") begin
      $display("FIGURE %s %.3f", names[window], real'(window_accepts[window]) / real'(window_cycles[window]));
      if (window_accepts[window] < 200) begin
        fail($sformatf("throughput window %0d holds only %0d orders", window, window_accepts[window]));
      end
    end
    if (window_accepts[window] * 1000 < minimum_per_thousand * window_cycles[window]) begin
      fail($sformatf("throughput window %0d: %0d orders in %0d cycles, below %0d per thousand",
                     window, window_accepts[window], window_cycles[window], minimum_per_thousand));
    end
  endtask

  task automatic finish_run();
    if (latency_count > 0) begin
      $display("FIGURE report_latency_cycles %0d", latency_max);
      if (latency_max > 7) begin
        fail($sformatf("report latency %0d cycles exceeds the bound of 7", latency_max));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d orders accepted, %0d reports checked", accepted, reports);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : sequencer
    string   test_name;
    string   path;
    int      seed;
    int      step;
    int      operation;
    int      flags;
    int      argument;
    logic [127:0] data;
    logic [3:0][95:0] expected_tops;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) begin
      case_name = $sformatf("%s_%0d", test_name, seed);
    end else begin
      seed = 1;
    end
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h5bd1_e995;
    $display("case %s, clk period %.3f ns", case_name, period_ns);

    load(case_name, "stim", path);
    $readmemh(path, stimulus);
    load(case_name, "exp0", path);
    $readmemh(path, expected0);
    load(case_name, "exp1", path);
    $readmemh(path, expected1);
    load(case_name, "frames", path);
    $readmemh(path, frames);
    load(case_name, "tops", path);
    $readmemh(path, tops);
    load(case_name, "history", path);
    u_tob.load_history(path);

    // Power-on reset of the core. rst_n stays low until the ring reset has acted, so that the
    // core takes no commit from the ring's power-up state. The design's assertions wait for it,
    // because their disable condition is unknown at the first edges in a four-state simulator.
    $assertoff;
    repeat (POWER_ON_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $asserton;

    for (step = 0; step < STIMULUS_SIZE; step++) begin
      operation = int'(stimulus[step][159:156]);
      flags = int'(stimulus[step][155:148]);
      argument = int'(stimulus[step][147:128]);
      data = stimulus[step][127:0];

      case (operation)
        OP_ORDER: begin
          repeat (argument) @(posedge clk);
          if ((flags & F_SETTLE) != 0) wait_settled();
          offer(data, flags);
          if ((flags & F_HELD) != 0 && ready_low == 0) begin
            fail($sformatf("order %0d was taken after rpt_ready rose, not while it was held low", data[31:0]));
          end
        end

        OP_DRAIN, OP_END: begin
          wait_reports(int'(data[31:0]), int'(data[63:32]), $sformatf("step %0d", step));
          repeat (argument) @(posedge clk);
          u_tob.wait_empty_tops();
          if ((flags & F_TOPS) != 0) begin
            for (int book = 0; book < 4; book++) expected_tops[book] = tops[4 * int'(data[79:64]) + book];
            u_tob.check_tops(expected_tops, $sformatf("step %0d", step));
          end
          if (operation == OP_END) begin
            wait_ring_idle();
            if (expected0[position[0]][127:125] != MARK_END || expected1[position[1]][127:125] != MARK_END) begin
              fail("expected streams not at their end");
            end
            finish_run();
            break;
          end
        end

        OP_SHIFT: begin
          if ((flags & F_WITH_UPDATE) != 0) begin
            u_ring.request_update_and_shift(frames[data[3:0]], (flags & F_CHECK_OUT) != 0);
          end else begin
            u_ring.request_shift(frames[data[3:0]], (flags & F_CHECK_OUT) != 0);
          end
        end

        OP_UPDATE: u_ring.request_update();

        OP_CORE_RESET: core_reset(argument, flags, int'(data[3:0]));

        OP_RING_RESET: u_ring.request_reset(argument, (flags & F_IGNORED) != 0);

        OP_READY: begin
          ready_mode = int'(data[7:0]);
          ready_probability = int'(data[15:8]);
          ready_low = int'(data[47:16]);
        end

        OP_CREDIT: begin
          if (data[7:0] == 3) begin
            u_tob.pulse(int'(data[15:8]));
          end else if (data[7:0] == 4) begin
            u_tob.check_spent($sformatf("step %0d", step));
          end else begin
            u_tob.set_mode(int'(data[7:0]));
          end
        end

        OP_MARK: begin
          if ((flags & F_START) != 0) begin
            offer_window <= int'(data[1:0]);
          end else begin
            offer_window <= 0;
            close_window(int'(data[1:0]), int'(data[31:16]));
          end
        end

        OP_WAIT: repeat (argument) @(posedge clk);

        OP_STALL: stall(flags, argument);

        OP_CORE_RELEASE: core_release(flags, argument, 1'b1);

        default: fail($sformatf("step %0d: unknown stimulus code %0d", step, operation));
      endcase
    end
    if (step == STIMULUS_SIZE) fail("stimulus has no end");
  end

endmodule
