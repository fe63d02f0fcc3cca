--- a/model/kohala_ob.py
+++ b/model/kohala_ob.py
@@ -30,7 +30,7 @@ LEVEL_FULL = 6
 BOOK_FULL = 7
 
 ORDERS_PER_SIDE = 768
-TOB_CREDITS = 4
+TOB_CREDITS = 6
 FRAME_BITS = 300
 INSTRUMENT_BITS = 150
 MASK32 = 0xFFFFFFFF
--- a/rtl/ob_pkg.sv
+++ b/rtl/ob_pkg.sv
@@ -38,7 +38,7 @@ package ob_pkg;
 
   // SIZES
   localparam int BANK_RECORDS = 768;
-  localparam int TOB_CREDITS  = 4;
+  localparam int TOB_CREDITS  = 6;
   localparam int RING_BITS    = 300;
   localparam int RING_INST_BITS = 150;
 
--- a/tb/kohala_ob_tb.sv
+++ b/tb/kohala_ob_tb.sv
@@ -16,6 +16,13 @@ module kohala_ob_tb;
   localparam int OP_CORE_RELEASE = 11;
   localparam int OP_END = 15;
 
+  localparam int CREDIT_PULSE = 3;     // the receiver pulses extra credits
+  localparam int CREDIT_SPENT = 4;     // every credit returned to the core is used
+  localparam int CREDIT_DELAYED = 5;   // each credit goes back a fixed number of cycles after its record
+  localparam int CREDIT_HOLD = 6;      // the core holds the whole credit, and none goes back
+  localparam int CREDIT_SENT = 7;      // records sent since the hold
+  localparam int CREDIT_WINDOW = 8;    // one record in every cycle of a window
+
   localparam int F_SETTLE = 1;         // order waits until the last ring update has acted
   localparam int F_CONSECUTIVE = 2;    // order reports on consecutive cycles
   localparam int F_LATENCY = 4;        // isolated order whose first report is timed
@@ -164,7 +171,9 @@ module kohala_ob_tb;
 
   task automatic load(string name, string suffix, output string path);
     int handle;
-    path = $sformatf("tests/cases/%s.%s.hex", name, suffix);
+    string folder = "tests/cases";
+    void'($value$plusargs("cases=%s", folder));
+    path = $sformatf("%s/%s.%s.hex", folder, name, suffix);
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail($sformatf("case file %s is missing", path));
@@ -631,13 +640,15 @@ module kohala_ob_tb;
         end
 
         OP_CREDIT: begin
-          if (data[7:0] == 3) begin
-            u_tob.pulse(int'(data[15:8]));
-          end else if (data[7:0] == 4) begin
-            u_tob.check_spent($sformatf("step %0d", step));
-          end else begin
-            u_tob.set_mode(int'(data[7:0]));
-          end
+          case (int'(data[7:0]))
+            CREDIT_PULSE: u_tob.pulse(int'(data[15:8]));
+            CREDIT_SPENT: u_tob.check_spent($sformatf("step %0d", step));
+            CREDIT_DELAYED: u_tob.return_after(int'(data[15:8]));
+            CREDIT_HOLD: u_tob.hold($sformatf("step %0d", step));
+            CREDIT_SENT: u_tob.check_sent(int'(data[15:8]), $sformatf("step %0d", step));
+            CREDIT_WINDOW: u_tob.check_window(int'(data[31:16]), $sformatf("step %0d", step));
+            default: u_tob.set_mode(int'(data[7:0]));
+          endcase
         end
 
         OP_MARK: begin
--- a/tb/ob_tb_tob_receiver.sv
+++ b/tb/ob_tb_tob_receiver.sv
@@ -9,7 +9,8 @@ module ob_tb_tob_receiver (
   output logic        tob_credit
 );
 
-  localparam int CREDITS = 4;
+  localparam int CREDITS = 6;
+  localparam int BOOKS = 4;  // each sends one empty top after a core reset
   localparam int RESET_EDGES = 2;  // pin to the core's reset register
   localparam int MAX_ORDERS_PER_LEVEL = 48;
   localparam int HISTORY_SIZE = 32768;
@@ -20,6 +21,8 @@ module ob_tb_tob_receiver (
   localparam int PROMPT = 0;
   localparam int STARVE = 1;
   localparam int RANDOM = 2;
+  localparam int DELAYED = 5;
+  localparam int RETURN_LIMIT = 64;  // longest return path of the delayed mode, in cycles
 
   int          mode = PROMPT;
   int          allowance = 0;          // records the core may still send
@@ -36,18 +39,28 @@ module ob_tb_tob_receiver (
   int          quiet = 0;
   int          empty_pending = 0;
   bit          empty_planned = 1'b0;   // the next core reset is followed by the four empty tops
-  logic [3:0]  empty_books = '0;
-  logic [95:0] last_top [4];
+  logic [BOOKS-1:0] empty_books = '0;
+  logic [95:0] last_top [BOOKS];
   logic [95:0] last_data;
   bit          data_known = 1'b0;    // tob_data must hold until the next record
-  logic [3:0]  seen = '0;
+  logic [BOOKS-1:0] seen = '0;
   logic [RESET_EDGES-1:0] reset_path = '1;
   bit          reset_seen = 1'b0;
   int          held = 0;
   logic [31:0] random_state = 32'h2545_F491;
   logic [127:0] history [HISTORY_SIZE];
   int          history_start = 0;      // first entry after the marker of the last core reset
-  int          history_next [4];       // entry that each book's last record matched
+  int          history_next [BOOKS];   // entry that each book's last record matched
+  int          return_cycles = 1;
+  logic [RETURN_LIMIT-1:0] returns_due = '0;  // bit k: a credit goes back k edges from now
+  int          returned = 0;           // pulses counted by the core
+  int          held_credits = 0;
+  int          held_received = 0;
+  int          held_returned = 0;
+  int          window_left = 0;
+  int          window_length = 0;
+  bit          window_open = 1'b0;
+  string       window_where = "";
 
   initial tob_credit = 1'b0;
 
@@ -79,7 +92,7 @@ module ob_tb_tob_receiver (
       position++;
     end
     history_start = position + 1;
-    for (int book = 0; book < 4; book++) history_next[book] = history_start;
+    for (int book = 0; book < BOOKS; book++) history_next[book] = history_start;
   endfunction
 
   function automatic void match_history(logic [95:0] top);
@@ -98,6 +111,16 @@ module ob_tb_tob_receiver (
   // CONTROL
   task automatic set_mode(input int new_mode);
     mode = new_mode;
+    returns_due = '0;
+  endtask
+
+  // Each credit goes back in the cycle that lies the given number of cycles after its record.
+  task automatic return_after(input int cycles);
+    if (cycles < 1 || cycles > RETURN_LIMIT) begin
+      fail($sformatf("return path of %0d cycles is outside 1 to %0d", cycles, RETURN_LIMIT));
+    end
+    set_mode(DELAYED);
+    return_cycles = cycles;
   endtask
 
   task automatic pulse(input int count);
@@ -118,12 +141,12 @@ module ob_tb_tob_receiver (
       @(posedge clk);
       waited++;
       if (waited > 20000) begin
-        fail($sformatf("only %0d of the four empty tops arrived after core reset", CREDITS - empty_pending));
+        fail($sformatf("only %0d of the four empty tops arrived after core reset", BOOKS - empty_pending));
       end
     end
   endtask
 
-  // With every book pending, the core must spend every credit it was given.
+  // With a book pending for every credit returned, the core must spend them all.
   task automatic check_spent(input string where);
     int waited = 0;
     while (quiet < 64 || ready_credits != 0 || reset_credits != 0) begin
@@ -148,7 +171,7 @@ module ob_tb_tob_receiver (
         fail($sformatf("%s: top-of-book stream did not settle (allowance %0d, owed %0d)", where, allowance, owed));
       end
     end
-    for (int book = 0; book < 4; book++) begin
+    for (int book = 0; book < BOOKS; book++) begin
       if (!seen[book]) begin
         fail($sformatf("%s: no top-of-book record for book %0d since reset", where, book));
       end
@@ -159,6 +182,52 @@ module ob_tb_tob_receiver (
     end
   endtask
 
+  // CREDITS HELD
+  // The core holds the receiver's whole credit with no book pending, and from here no credit
+  // goes back unless a step pulses one.
+  task automatic hold(input string where);
+    int waited = 0;
+    wait_empty_tops();
+    while (quiet < 64 || owed != 0 || reset_credits != 0 || ready_credits != 0 || extra_pulses != 0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) fail($sformatf("%s: the receiver still owes %0d credits", where, owed));
+    end
+    set_mode(STARVE);
+    held_credits = allowance;
+    held_received = received;
+    held_returned = returned;
+  endtask
+
+  task automatic check_sent(input int expected, input string where);
+    int waited = 0;
+    while (waited < 64 || quiet < 64) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) fail($sformatf("%s: top-of-book stream did not settle", where));
+    end
+    if (received - held_received != expected) begin
+      fail($sformatf("%s: %s%0d records left with %0d credits held and %0d returned since, expected %0d",
+                     where, received - held_received < expected ? "only " : "", received - held_received,
+                     held_credits, returned - held_returned, expected));
+    end
+  endtask
+
+  // RECORD WINDOW
+  // The window opens with the next record, and each of its cycles must carry one.
+  task automatic check_window(input int length, input string where);
+    int waited = 0;
+    window_where = where;
+    window_length = length;
+    window_open = 1'b0;
+    window_left = length;
+    while (window_left != 0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) fail($sformatf("%s: no top-of-book record opened the window", where));
+    end
+  endtask
+
   // MONITOR AND CREDITS
   wire [RESET_EDGES:0] path_with_pin = {reset_path, rst_n};
 
@@ -175,8 +244,12 @@ module ob_tb_tob_receiver (
     random_state = random_state ^ (random_state >> 17);
     random_state = random_state ^ (random_state << 5);
 
+    // An extra pulse returns one of the owed credits early, so the receiver never owes more
+    // than the core lacks.
     if (tob_credit && active) begin
       allowance = (allowance >= CREDITS) ? CREDITS : allowance + 1;
+      returned++;
+      if (owed > CREDITS - allowance) owed = CREDITS - allowance;
     end
 
     if (tob_valid && reset_seen) begin
@@ -213,10 +286,22 @@ module ob_tb_tob_receiver (
       received++;
       owed++;
       quiet = 0;
+      if (mode == DELAYED) returns_due[return_cycles-1] = 1'b1;
     end else begin
       quiet++;
     end
 
+    // record in every window cycle
+    if (window_left > 0 && (window_open || (tob_valid && reset_seen))) begin
+      if (!(tob_valid && reset_seen)) begin
+        fail($sformatf("%s: no top-of-book record in cycle %0d of the %0d-cycle window, %s",
+                       window_where, window_length - window_left + 1, window_length,
+                       $sformatf("credits returned %0d cycles after their records", return_cycles)));
+      end
+      window_open = 1'b1;
+      window_left--;
+    end
+
     // record held between records
     // tob_data is unknown until the first record after power-up, and the edges that start and
     // end the first cycle in reset may change it without tob_valid, so the first two cycles in
@@ -233,7 +318,7 @@ module ob_tb_tob_receiver (
     // expected only from the first cycle in reset.
     if (!active && held == 0) begin
       enter_reset();
-      empty_pending = empty_planned ? CREDITS : 0;
+      empty_pending = empty_planned ? BOOKS : 0;
       empty_books = '0;
       empty_planned = 1'b0;
     end
@@ -241,6 +326,7 @@ module ob_tb_tob_receiver (
       reset_seen = 1'b1;
       allowance = 0;
       owed = 0;
+      returns_due = '0;
       sequence_next = 0;
       seen = '0;
       if (releasing) begin
@@ -271,12 +357,14 @@ module ob_tb_tob_receiver (
         PROMPT: credit_next = 1'b1;
         RANDOM: credit_next = random_state[3:2] == 2'b00;
         STARVE: credit_next = 1'b0;
+        DELAYED: credit_next = returns_due[0];
         default: fail($sformatf("unknown credit mode %0d", mode));
       endcase
       if (credit_next) begin
         owed--;
       end
     end
+    returns_due = returns_due >> 1;
     tob_credit <= credit_next;
   end
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -11,7 +11,8 @@ sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
 
 from kohala_ob import (  # noqa: E402
     BOOK_FULL, BUY, FILL, FILL_CANCEL, FILL_DONE, FILL_REST, IOC, LEVEL_FULL, LIMIT, MARKET, PURGE,
-    REJECT, RESERVED_TYPE, SELL, Engine, InstrumentConfig, KohalaOB, Level, Order, Top, pack_frame,
+    REJECT, RESERVED_TYPE, REST, SELL, TOB_CREDITS, Engine, InstrumentConfig, KohalaOB, Level, Order,
+    Top, pack_frame,
 )
 
 HEADER = "// Generated by tests/gen_cases.py from the reference model in model/kohala_ob.py"
@@ -59,6 +60,10 @@ STARVE = 1
 RANDOM = 2
 PULSE = 3
 SPENT = 4
+DELAYED = 5
+HOLD = 6
+SENT = 7
+WINDOW = 8
 
 ALTERNATING_WINDOW = 1
 SAME_INSTRUMENT_WINDOW = 2
@@ -72,6 +77,11 @@ CHECKPOINTS = 256
 
 QUANTITY_MAX = (1 << 24) - 1
 
+# TOP-OF-BOOK RETURN PATH
+RETURN_PATH = 5       # cycles from the send that takes a credit to the pulse that returns it
+RETURN_WINDOW = 200   # cycles that must each carry a record
+RETURN_LEVELS = 5     # full ask levels that the sweep takes, more fills than the window needs
+
 # RING TIME
 # A ring frame is 300 shifts of the 20 ns ring_clk. A step that must wait until a frame has shifted
 # counts core cycles, so the count is sized from the frame's length in ns and the shortest clk period
@@ -250,7 +260,7 @@ class Case:
         self.update()
 
     # rst_n is held low for at least 8 clk cycles and 3 ring_clk cycles.
-    def core_reset(self, hold=64, flags=0, credits=4):
+    def core_reset(self, hold=64, flags=0, credits=TOB_CREDITS):
         self.model.enter_reset()
         if flags & F_UPDATE_FIRST:
             self.model.update()
@@ -276,8 +286,11 @@ class Case:
         assert 0 <= probability < 256
         self.step(OP_READY, 0, 0, mode | (probability << 8) | (low << 16))
 
-    def credit(self, mode, pulses=0):
-        self.step(OP_CREDIT, 0, 0, mode | (pulses << 8))
+    def credit(self, mode, count=0):
+        self.step(OP_CREDIT, 0, 0, mode | (count << 8))
+
+    def record_window(self, cycles):
+        self.step(OP_CREDIT, 0, 0, WINDOW | (cycles << 16))
 
     def stall(self, arm, settle=40):
         self.step(OP_STALL, F_ARM if arm else 0, settle)
@@ -402,6 +415,25 @@ def clear_books(case, books=BOOKS):
             case.send(index, 1 - side, QUANTITY_MAX, 0, MARKET)
 
 
+# Each order joins the best level of the next book in turn, or opens an empty side, so that every
+# one changes a top.
+def change_tops(case, count, gap=20, flags=0):
+    for number in range(count):
+        index, side = BOOKS[number % len(BOOKS)]
+        own = best(case, index, side)
+        opposite = best(case, index, 1 - side)
+        away = -1 if side == BUY else 1
+        if own:
+            price = own.price
+        elif opposite:
+            price = opposite.price + 5 * away
+        else:
+            price = MID[index] + 10 * away
+        before = case.model.tops()
+        reports = case.send(index, side, 1, price, gap=gap, flags=flags if number == 0 else 0)
+        assert [report.kind for report in reports] == [REST] and case.model.tops() != before
+
+
 def level_prices(case, index, side, first, spacing=2):
     step = -spacing if side == BUY else spacing
     return [first + step * level for level in range(case.model.levels)]
@@ -1062,7 +1094,7 @@ def backpressure(case):
     case.credit(PROMPT)
     case.drain()
 
-    # saturation: extra credits while the core holds all four are lost
+    # saturation: extra credits while the core holds all six are lost
     case.credit(PULSE, 3)
     case.credit(STARVE)
     for index in (0, 1):
@@ -1109,6 +1141,31 @@ def backpressure(case):
         evictions_after_fills(case, index, side, 6, large)
     case.drain()
     case.ready()
+
+    # A seventh credit pulsed while the core holds all six is lost, so seven top changes with no
+    # credit returned let only six records out.
+    case.credit(HOLD)
+    case.credit(PULSE, 1)
+    change_tops(case, TOB_CREDITS + 1)
+    case.credit(SENT, TOB_CREDITS)
+    case.credit(PROMPT)
+    case.drain()
+
+    # Return path of five cycles, the longest at which six credits keep one record a cycle. The
+    # record is on tob_valid in the cycle after the send that took its credit, so the receiver
+    # returns each credit four cycles after its record. A market order sweeps the ask side of
+    # instrument 0, whose top then changes in every cycle, and every cycle of the window must
+    # carry a record.
+    clear_books(case, [(0, BUY), (0, SELL)])
+    for level in range(RETURN_LEVELS):
+        for _ in range(case.model.depth):
+            case.sell(0, case.random.randint(1, 9), MID[0] + 30 + level)
+    case.drain()
+    case.credit(DELAYED, RETURN_PATH - 1)
+    case.buy(0, QUANTITY_MAX, 0, MARKET, flags=F_CONSECUTIVE)
+    case.record_window(RETURN_WINDOW)
+    case.credit(PROMPT)
+    case.drain()
     case.end()
 
 
@@ -1164,7 +1221,7 @@ def core_reset(case):
 
     # R9: the sender holds every credit when the reset comes. The update on the first ring_clk
     # edge after rst_n falls is committed when the reset ends, so both instruments trade again.
-    case.core_reset(hold=150, flags=F_EMPTY_TOPS | F_UPDATE_FIRST, credits=4)
+    case.core_reset(hold=150, flags=F_EMPTY_TOPS | F_UPDATE_FIRST)
     case.drain()
     case.buy(0, 5, MID[0], flags=F_SETTLE)
     case.buy(1, 5, MID[1])
@@ -1229,15 +1286,32 @@ def core_reset(case):
     case.buy(1, 5, MID[1])
     case.drain()
 
-    # R16: credits returned from the cycle in which ord_ready rises, all four and then only two.
-    # With every book pending the core must spend each one, and the two missing are pulsed later.
-    for credits in (4, 2):
+    # Six in flight. The core's count reaches six only with no book pending: after a reset the
+    # empty tops go out while the six credits are still arriving, so the count stays at two or
+    # below. The step therefore waits until the empty tops' four credits are back too. Seven tops
+    # then change while no credit is returned: six records leave, and the seventh waits for the
+    # credit pulsed after them.
+    case.core_reset(flags=F_EMPTY_TOPS | F_AT_READY | F_UPDATE_FIRST)
+    case.credit(HOLD)
+    change_tops(case, TOB_CREDITS + 1, flags=F_SETTLE)
+    case.credit(SENT, TOB_CREDITS)
+    case.credit(PULSE, 1)
+    case.credit(SENT, TOB_CREDITS + 1)
+    case.credit(PROMPT)
+    case.drain()
+
+    # R16: credits returned from the cycle in which ord_ready rises, all six and then only two.
+    # The four empty tops take four credits, and the two orders change books already sent, so a
+    # book is pending for every credit. The four missing are pulsed later.
+    for credits in (TOB_CREDITS, 2):
         case.credit(STARVE)
         case.core_reset(flags=F_EMPTY_TOPS | F_AT_READY | F_UPDATE_FIRST, credits=credits)
+        case.buy(0, 5, MID[0] - 5, flags=F_SETTLE)
+        case.sell(0, 5, MID[0] + 5)
         case.wait(100)
         case.credit(SPENT)
-        if credits < 4:
-            case.credit(PULSE, 4 - credits)
+        if credits < TOB_CREDITS:
+            case.credit(PULSE, TOB_CREDITS - credits)
             case.wait(100)
             case.credit(SPENT)
         case.credit(PROMPT)
@@ -1248,7 +1322,7 @@ def core_reset(case):
         alternating_traffic(case, 60)
         case.drain()
 
-        # exactly four credits outstanding: a starved receiver gets four records
+        # exactly six credits outstanding: a starved receiver gets six records
         case.credit(STARVE)
         alternating_traffic(case, 40)
         case.credit(SPENT)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -8,7 +8,7 @@ sys.path.insert(0, str(Path(__file__).resolve().parent))
 from kohala_ob import (  # noqa: E402
     BAND, BOOK_FULL, BUY, CANCEL, FILL, FILL_CANCEL, FILL_DONE, FILL_REST, INSTRUMENT, IOC,
     LEVEL_FULL, LIMIT, MARKET, PURGE, QUANTITY, REJECT, REST, SELL, TICK, TYPE,
-    InstrumentConfig, KohalaOB, Order, Report, Top, pack_frame, tick_fields, unpack_frame,
+    TOB_CREDITS, InstrumentConfig, KohalaOB, Order, Report, Top, pack_frame, tick_fields, unpack_frame,
 )
 import gen_cases  # noqa: E402
 
@@ -598,5 +598,33 @@ class TopHistoryTest(unittest.TestCase):
         self.assertEqual(case.history[start:], [])
 
 
+class CreditStepTest(unittest.TestCase):
+    def test_core_reset_returns_the_full_credit(self):
+        case = gen_cases.Case("credits", 16)
+        case.core_reset()
+        self.assertEqual(TOB_CREDITS, 6)
+        self.assertEqual(case.steps[-1][1], TOB_CREDITS)
+
+    def test_seven_changes_cover_the_four_books(self):
+        case = gen_cases.Case("credits", 16)
+        gen_cases.start(case)
+        start = len(case.history)
+        gen_cases.change_tops(case, TOB_CREDITS + 1)
+        books = [book for _, book, _ in history_entries(case)[start:]]
+        self.assertEqual(books, [0, 1, 2, 3, 0, 1, 2])
+
+    def test_credit_step_fields(self):
+        case = gen_cases.Case("credits", 16)
+        case.credit(gen_cases.SENT, TOB_CREDITS)
+        case.record_window(gen_cases.RETURN_WINDOW)
+        sent, window = [data for _, data in case.steps]
+        self.assertEqual((sent & 0xFF, sent >> 8), (gen_cases.SENT, TOB_CREDITS))
+        self.assertEqual((window & 0xFF, window >> 16), (gen_cases.WINDOW, gen_cases.RETURN_WINDOW))
+
+    def test_sweep_outlasts_the_window(self):
+        depth = KohalaOB(16).depth
+        self.assertGreater(gen_cases.RETURN_LEVELS * depth, gen_cases.RETURN_WINDOW + TOB_CREDITS)
+
+
 if __name__ == "__main__":
     unittest.main()
