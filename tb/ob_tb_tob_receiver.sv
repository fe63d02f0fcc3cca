`timescale 1ns/1ps
module ob_tb_tob_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tob_valid,
  input  logic [95:0] tob_data,
  input  int          accepted,
  input  logic        ord_ready,
  output logic        tob_credit
);

  localparam int CREDITS = 4;
  localparam int RESET_EDGES = 2;  // pin to the core's reset register
  localparam int MAX_ORDERS_PER_LEVEL = 48;
  localparam int HISTORY_SIZE = 32768;

  localparam logic [2:0] MARK_RESET = 3'b001;
  localparam logic [2:0] MARK_END = 3'b111;

  localparam int PROMPT = 0;
  localparam int STARVE = 1;
  localparam int RANDOM = 2;

  int          mode = PROMPT;
  int          allowance = 0;          // records the core may still send
  int          owed = 0;               // credits the receiver has not yet returned
  int          after_reset = CREDITS;  // credits returned from the first cycle after reset
  int          reset_credits = 0;
  bit          at_ready = 1'b0;        // the next reset's credits wait for ord_ready to rise
  int          ready_credits = 0;      // credits returned from the cycle in which ord_ready rises
  bit          ready_started = 1'b0;
  int          extra_pulses = 0;
  bit          pulse_in_reset = 1'b0;
  int          sequence_next = 0;
  int          received = 0;
  int          quiet = 0;
  int          empty_pending = 0;
  bit          empty_planned = 1'b0;   // the next core reset is followed by the four empty tops
  logic [3:0]  empty_books = '0;
  logic [95:0] last_top [4];
  logic [95:0] last_data;
  bit          data_known = 1'b0;    // tob_data must hold until the next record
  logic [3:0]  seen = '0;
  logic [RESET_EDGES-1:0] reset_path = '1;
  bit          reset_seen = 1'b0;
  int          held = 0;
  logic [31:0] random_state = 32'h2545_F491;
  logic [127:0] history [HISTORY_SIZE];
  int          history_start = 0;      // first entry after the marker of the last core reset
  int          history_next [4];       // entry that each book's last record matched

  initial tob_credit = 1'b0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic string describe(logic [95:0] top);
    return $sformatf("index %0d side %0d price %0d aggregate %0d count %0d sequence %0d",
                     top[72], top[71], top[31:0], top[63:32], top[70:64], top[95:80]);
  endfunction

  // TOP-OF-BOOK HISTORY
  // The model lists every top that each book passes through, and every record must show one of
  // them, never an older one than the book's previous record. Each entry carries the number of
  // orders that must have been accepted before the core can reach it, which stops the search.
  task automatic load_history(input string path);
    $readmemh(path, history);
  endtask

  function automatic void enter_reset();
    int position = history_start;
    while (history[position][127:125] != MARK_RESET) begin
      if (history[position][127:125] == MARK_END || position == HISTORY_SIZE - 1) begin
        fail("top-of-book history has no marker for this core reset");
      end
      position++;
    end
    history_start = position + 1;
    for (int book = 0; book < 4; book++) history_next[book] = history_start;
  endfunction

  function automatic void match_history(logic [95:0] top);
    int book = int'(top[72:71]);
    for (int position = history_next[book]; position < HISTORY_SIZE; position++) begin
      if (history[position][127:125] != 3'b000 || int'(history[position][115:96]) > accepted) break;
      if (history[position][72:71] == top[72:71] && history[position][79:0] == top[79:0]) begin
        history_next[book] = position;
        return;
      end
    end
    fail($sformatf("top-of-book record %s is not a later top of its book (last matched %s, entry %0d, %0d orders)",
                   describe(top), describe(history[history_next[book]][95:0]), history_next[book], accepted));
  endfunction

  // CONTROL
  task automatic set_mode(input int new_mode);
    mode = new_mode;
  endtask

  task automatic pulse(input int count);
    extra_pulses += count;
    wait (extra_pulses == 0);
  endtask

  task automatic plan_reset(input int credits, input bit in_reset, input bit four_empty, input bit ready);
    after_reset = credits;
    pulse_in_reset = in_reset;
    empty_planned = four_empty;
    at_ready = ready;
  endtask

  task automatic wait_empty_tops();
    int waited = 0;
    while (empty_pending != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("only %0d of the four empty tops arrived after core reset", CREDITS - empty_pending));
      end
    end
  endtask

  // With every book pending, the core must spend every credit it was given.
  task automatic check_spent(input string where);
    int waited = 0;
    while (quiet < 64 || ready_credits != 0 || reset_credits != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) fail($sformatf("%s: top-of-book stream did not settle", where));
    end
    if (allowance != 0) begin
      fail($sformatf("%s: %0d credits returned to the core were not used", where, allowance));
    end
  endtask

  // Waits until nothing has been sent for a while with credit in hand, then compares the latest
  // record of every book.
  task automatic check_tops(input logic [3:0][95:0] expected, input string where);
    int waited = 0;
    wait_empty_tops();
    while (quiet < 64 || allowance == 0 || owed != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: top-of-book stream did not settle (allowance %0d, owed %0d)", where, allowance, owed));
      end
    end
    for (int book = 0; book < 4; book++) begin
      if (!seen[book]) begin
        fail($sformatf("%s: no top-of-book record for book %0d since reset", where, book));
      end
      if (last_top[book][79:0] !== expected[book][79:0]) begin
        fail($sformatf("%s: book %0d last top %s, model %s", where, book,
                       describe(last_top[book]), describe(expected[book])));
      end
    end
  endtask

  // MONITOR AND CREDITS
  wire [RESET_EDGES:0] path_with_pin = {reset_path, rst_n};

  always @(posedge clk) begin
    automatic bit active = reset_path[RESET_EDGES-1];
    automatic bit releasing = reset_path[RESET_EDGES-2];  // the next edge is the first active one
    automatic bit releasing_soon = path_with_pin[RESET_EDGES-2];
    automatic bit credit_next = 1'b0;
    automatic int book;

    reset_path <= {reset_path[RESET_EDGES-2:0], rst_n};
    held <= active ? 0 : held + 1;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);

    if (tob_credit && active) begin
      allowance = (allowance >= CREDITS) ? CREDITS : allowance + 1;
    end

    if (tob_valid && reset_seen) begin
      if (!active) begin
        fail("tob_valid high during core reset");
      end
      if (allowance <= 0) begin
        fail($sformatf("top-of-book record sent without credit: %s", describe(tob_data)));
      end
      allowance--;
      if (tob_data[95:80] != sequence_next[15:0]) begin
        fail($sformatf("top-of-book sequence %0d, expected %0d", tob_data[95:80], sequence_next[15:0]));
      end
      if (tob_data[79:73] != 0 || int'(tob_data[70:64]) > MAX_ORDERS_PER_LEVEL ||
          (tob_data[70:64] == 0 && tob_data[63:0] != 0) ||
          (tob_data[70:64] != 0 && tob_data[63:32] < 32'(tob_data[70:64]))) begin
        fail($sformatf("malformed top-of-book record %h", tob_data));
      end
      book = int'(tob_data[72:71]);
      match_history(tob_data);
      if (empty_pending != 0) begin
        if (tob_data[79:0] != {7'd0, tob_data[72:71], 71'd0}) begin
          fail($sformatf("top after core reset is not empty: %s", describe(tob_data)));
        end
        if (empty_books[book]) begin
          fail($sformatf("book %0d sent twice before the four empty tops", book));
        end
        empty_books[book] = 1'b1;
        empty_pending--;
      end
      sequence_next++;
      last_top[book] = tob_data;
      seen[book] = 1'b1;
      received++;
      owed++;
      quiet = 0;
    end else begin
      quiet++;
    end

    // record held between records
    // tob_data is unknown until the first record after power-up, and the edges that start and
    // end the first cycle in reset may change it without tob_valid, so the first two cycles in
    // reset are not compared.
    if (tob_valid && reset_seen) begin
      data_known = 1'b1;
    end else if (data_known && (active || held >= 2) && tob_data !== last_data) begin
      fail($sformatf("tob_data changed without tob_valid: %s became %s", describe(last_data), describe(tob_data)));
    end
    last_data = tob_data;

    // core reset clears the counter, the sequence and the receiver's debts
    // Records sent before the reset acts still carry the old tops, so the four empty tops are
    // expected only from the first cycle in reset.
    if (!active && held == 0) begin
      enter_reset();
      empty_pending = empty_planned ? CREDITS : 0;
      empty_books = '0;
      empty_planned = 1'b0;
    end
    if (!active) begin
      reset_seen = 1'b1;
      allowance = 0;
      owed = 0;
      sequence_next = 0;
      seen = '0;
      if (releasing) begin
        if (at_ready) begin
          ready_credits = after_reset;
          ready_started = 1'b0;
        end else begin
          reset_credits = after_reset;
        end
        after_reset = CREDITS;
        pulse_in_reset = 1'b0;
        at_ready = 1'b0;
      end
    end

    if (!active && !releasing) begin
      credit_next = pulse_in_reset && held >= 2 && (random_state[0] || releasing_soon);
    end else if (ready_credits > 0) begin
      credit_next = 1'b0;
    end else if (reset_credits > 0) begin
      credit_next = 1'b1;
      reset_credits--;
    end else if (active && extra_pulses > 0) begin
      credit_next = 1'b1;
      extra_pulses--;
    end else if (active && owed > 0 && allowance < CREDITS) begin
      case (mode)
        PROMPT: credit_next = 1'b1;
        RANDOM: credit_next = random_state[3:2] == 2'b00;
        STARVE: credit_next = 1'b0;
        default: fail($sformatf("unknown credit mode %0d", mode));
      endcase
      if (credit_next) begin
        owed--;
      end
    end
    tob_credit <= credit_next;
  end

  // Credits held for ord_ready are driven from the falling edge of the cycle in which it is first
  // seen high after the reset, and then in consecutive cycles.
  always @(negedge clk) begin
    if (ready_credits > 0 && (ready_started || ord_ready)) begin
      ready_started = 1'b1;
      ready_credits--;
      tob_credit = 1'b1;
    end
  end

endmodule
