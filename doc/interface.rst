Kohala-OB interface
===================

Kohala-OB meets the gateway neighbor on three wide interfaces clocked by
``clk``: orders in (valid/ready), execution reports out (valid/ready) and
top-of-book updates out (credit based). The host configures it over a serial
ring clocked by ``ring_clk``. This document gives what is seen at the ports,
the record and register fields, and the outcome wherever two requests meet
on one address or resource. The design behind it is in Kohala-OB
specification.

Bits are numbered from 0 at the least significant end. Prices, quantities and
IDs are unsigned integers in the gateway's units, and the core applies no
scale to them. ``LEVELS`` is 16, and ``DEPTH`` = 768 / ``LEVELS`` = 48.

Ports
-----

The top module ``kohala_ob`` has these ports, in this order.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns) or 1.0 GHz (1.0 ns) by speed grade.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous at the pin.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 50 MHz (20 ns), asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous at the pin.
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``. Test enable of the clock gates.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in ``func`` and 1 in ``shift``.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, bit *i* for chain *i*.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied to 0 in the RTL and driven by the chains in
       the netlist.
   * - ``ord_valid``
     - in
     - 1
     - ``clk``
     - An order record is offered.
   * - ``ord_data``
     - in
     - 128
     - ``clk``
     - Order record.
   * - ``ord_ready``
     - out
     - 1
     - ``clk``
     - The core can take a record. Register output.
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - A report is offered.
   * - ``rpt_data``
     - out
     - 128
     - ``clk``
     - Report record.
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the report offered.
   * - ``tob_valid``
     - out
     - 1
     - ``clk``
     - One-cycle pulse per top-of-book record.
   * - ``tob_data``
     - out
     - 96
     - ``clk``
     - Top-of-book record.
   * - ``tob_credit``
     - in
     - 1
     - ``clk``
     - One credit returned for each cycle in which it is high.
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - Serial configuration data.
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - Shift the chain on this edge.
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - Copy the chain to the shadow on this edge.
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - ``chain[0]``, from a register.

Orders
------

The core takes a record on a rising ``clk`` edge at which ``ord_valid`` and
``ord_ready`` are both high, and that edge ends cycle 0 of the order.
``ord_ready`` comes from a register and does not depend on ``ord_valid`` in the
same cycle. A record that is offered and not taken may be changed or
withdrawn. ``ord_ready`` falls when the skid buffer fills, which happens while
the order at the head of the ingress waits for a busy engine, a commit, a
flush or report back-pressure.

.. list-table:: Order record (``ord_data``)
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Content
   * - 31:0
     - order_id
     - Order ID, returned in the order's reports.
   * - 55:32
     - quantity
     - Quantity. 0 is rejected (code 3).
   * - 87:56
     - price
     - Price. Not used for matching by a market order.
   * - 95:88
     - session
     - Stored with the resting order and not otherwise used.
   * - 111:96
     - instrument
     - 16-bit instrument ID, looked up against the enabled instruments.
   * - 112
     - side
     - 0 buy (bid), 1 sell (ask).
   * - 114:113
     - order_type
     - 0 limit, 1 immediate-or-cancel, 2 market, 3 reserved (rejected,
       code 2).
   * - 127:115
     - reserved
     - Ignored.

Latency is measured at the ports as the cycle of an order's first
``rpt_valid`` less its accept cycle, with the pipeline empty and
``rpt_ready`` high. The latency and the sustained rates are given in Kohala-OB
specification, section Pipeline.

Reports
-------

The receiver takes a report on a rising ``clk`` edge at which ``rpt_valid``
and ``rpt_ready`` are both high. Once ``rpt_valid`` is high, it stays high and
``rpt_data`` stays unchanged until the report is taken or a core reset begins.
``rpt_data`` is undefined while ``rpt_valid`` is low. ``rpt_ready`` may change
in any cycle.

.. list-table:: Report record (``rpt_data``)
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Content
   * - 31:0
     - aggressor_id
     - Order ID of the incoming order. 0 for PURGE.
   * - 63:32
     - resting_id
     - Resting order's ID for fills and PURGE. Reject code (1 to 7) for
       REJECT. 0 for REST and CANCEL.
   * - 95:64
     - price
     - Resting level's price for fills. Level price for PURGE. The order's
       price field as received for REST, REJECT and CANCEL, market orders
       included.
   * - 119:96
     - quantity
     - Fill quantity for fills. Rested quantity for REST. Order quantity for
       REJECT and CANCEL. Remaining quantity of the purged order for PURGE.
   * - 120
     - side
     - Side of the incoming order. Side of the purged order for PURGE.
   * - 121
     - index
     - Instrument index, 0 or 1. Index 0 for reject code 1.
   * - 124:122
     - kind
     - Report kind, below.
   * - 127:125
     - zero
     - Always 0.

.. list-table:: Report kinds
   :header-rows: 1
   :widths: 8 18 74

   * - Kind
     - Name
     - Meaning
   * - 0
     - REJECT
     - The order is rejected, with the code in resting_id. The book is
       unchanged.
   * - 1
     - REST
     - No fill. The whole order rests in the book.
   * - 2
     - FILL
     - A fill. The same order has more fills in its sweep.
   * - 3
     - FILL_DONE
     - Last fill. The order is completely filled.
   * - 4
     - FILL_REST
     - Last fill. The remainder rests in the book.
   * - 5
     - FILL_CANCEL
     - Last fill. The remainder is cancelled (immediate-or-cancel, market, or
       a limit residual that cannot rest).
   * - 6
     - CANCEL
     - An immediate-or-cancel or market order without fill, cancelled whole.
   * - 7
     - PURGE
     - A resting order removed by an eviction or a flush.

The reject codes and their order of precedence are in Kohala-OB
specification, section Ingress checks, and the number and order of the
reports in section Reports. Because the order between the two indices is
free, a checker compares the stream of each index separately.

Top-of-book updates
-------------------

``tob_valid`` is high for one cycle per record. There is no ready signal.
Between records ``tob_data`` holds the record last sent, so a receiver may
sample it late. A core reset may change ``tob_data`` without ``tob_valid`` at
the edges that start and end the first cycle in reset (section Resets), and it
holds from then until the next record. Before the first record after power-up
it is unknown. The core sends only while it holds
credit, and each record sent takes one credit. The receiver returns a credit
with a one-cycle pulse on ``tob_credit``, which the core samples on each
``clk`` edge.

.. list-table:: Credit counter
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Value after core reset
     - 0
   * - Maximum (``TOB_CREDITS``), releases up to 1.1.1
     - 4. A pulse at 4 without a send leaves the count at 4, and that credit
       is lost.
   * - Maximum (``TOB_CREDITS``), from release 1.2
     - 6. A pulse at 6 without a send leaves the count at 6, and that credit
       is lost.
   * - Pulse, no send
     - +1
   * - Send, no pulse
     - −1

The core thus sends at most ``TOB_CREDITS`` records without a returned
credit. It keeps one record a cycle while the return path of each credit is
at most ``TOB_CREDITS`` − 1 cycles, which is 3 cycles with 4 credits and 5
cycles with 6. A longer return path of *R* cycles gives ``TOB_CREDITS`` /
(*R* + 1) records a cycle (4/5 at *R* = 4 with 4 credits, 6/7 at *R* = 6 with
6). The return path and the rule are given in Kohala-OB specification,
section Top-of-book updates.

.. list-table:: Top-of-book record (``tob_data``)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Content
   * - 31:0
     - price
     - Best price. 0 when the side is empty.
   * - 63:32
     - aggregate
     - Aggregate quantity of the best level. 0 when empty.
   * - 70:64
     - count
     - Orders in the best level. 0 when empty, which marks an empty side.
   * - 71
     - side
     - 0 bid, 1 ask.
   * - 72
     - index
     - Instrument index.
   * - 79:73
     - zero
     - Always 0.
   * - 95:80
     - sequence
     - Number of updates sent since the core reset. The first update after
       reset carries 0, and the count wraps at 2^16.

A record carries its book's top at the time of sending. Intermediate tops may
be skipped, and a record may repeat its book's previous top, but the latest
top of each book is always sent once credit allows. After a core reset the
first record of each of the four books is sent once credit arrives.

Configuration ring
------------------

``ring_in``, ``ring_shift`` and ``ring_update`` are sampled on rising
``ring_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge with
     - Effect
   * - ``ring_shift`` = 1
     - ``chain <= {ring_in, chain[299:1]}``. ``ring_out`` shows the new
       ``chain[0]``.
   * - ``ring_update`` = 1
     - ``shadow <= chain`` (the value before any shift on the same edge),
       the shadow valid bit is set and the commit flag toggles. While the
       core is in reset, the toggle is held until the reset has ended (see
       Resets).

A host shifts the 300-bit frame bit 0 first, so that after 300 shifts frame
bit *j* is in ``chain[j]``, and then raises ``ring_update`` for one
``ring_clk`` cycle. ``ring_update`` pulses are at least 20 ns apart. The
core takes the new configuration within 4 ``clk`` cycles of the edge that
toggles the commit flag (synchronizer, edge detector and capture). The next order then waits in I1
until I2 is empty and one more cycle has passed, in which any flush is
requested. The commit sequence is in Kohala-OB specification, section
Configuration ring and commit.

.. list-table:: Configuration frame, instrument *i* at base 150 · *i*
   :header-rows: 1
   :widths: 14 14 14 16 42

   * - Frame bits from base
     - Chain bits, instrument 0
     - Chain bits, instrument 1
     - Field
     - Encoding
   * - 0
     - 0
     - 150
     - enable
     - 1 enables the instrument.
   * - 16:1
     - 16:1
     - 166:151
     - id
     - Instrument ID matched against ``ord_data[111:96]``.
   * - 48:17
     - 48:17
     - 198:167
     - band_low
     - Lowest accepted price, inclusive.
   * - 80:49
     - 80:49
     - 230:199
     - band_high
     - Highest accepted price, inclusive.
   * - 85:81
     - 85:81
     - 235:231
     - tick_shift
     - *k* of the tick *m* · 2^\ *k*, *m* odd.
   * - 117:86
     - 117:86
     - 267:236
     - tick_inverse
     - *m*\ :sup:`−1` mod 2^32.
   * - 149:118
     - 149:118
     - 299:268
     - tick_limit
     - floor((2^32 − 1) / *m*).

The core's configuration registers hold the same 300 bits in the same order
(``ob_pkg::inst_cfg_t``, enable at bit 0). They are cleared by the core reset
and loaded only by a commit.

Resets
------

Each clock domain has a reset. ``rst_n`` passes a two-flop synchronizer on
``clk``, whose inverted output is the synchronized reset ``core_rst`` with no
further register, and ``ring_rst_n`` passes the same on ``ring_clk``
(``ring_rst``). A domain is in reset in the cycles in which its synchronized
reset is high. It enters reset at the second edge of its clock that samples
the pin low, and it leaves reset at the second edge that samples the pin high.
The first cycle after reset is the cycle that this edge starts. The clock must
run while the reset is low.

The logic behind each port is reset synchronously, so the port registers take
their reset values at the edge that ends the first cycle in reset.
``ord_ready``, ``rpt_valid`` and ``tob_valid`` are low from the first cycle in
reset to the first cycle after it.
``tob_credit`` is ignored in each cycle in which the core is in reset, and
``ring_shift`` and ``ring_update`` are ignored in each cycle in which the ring
is in reset.

After a core reset, ``tob_credit`` is counted from the first cycle after
reset, and ``ord_ready`` rises in the cycle after that, the second cycle after
reset. This rise is the end of the core reset as seen at the ports. The
top-of-book receiver returns its credits after a core reset only from the
cycle in which ``ord_ready`` first rises after ``rst_n`` is released, since
the counter is out of reset by then. A credit returned earlier can fall into
the reset and be lost, and the stream then stays short of credit until the
next reset.

``rst_n`` is held low for at least 8 ``clk`` cycles and 3 ``ring_clk``
cycles. The ring samples ``rst_n`` through a synchronizer of its own and holds
back any commit while it sees the core in reset, so that an update made during
a core reset is not lost.

* A ``ring_update`` pulsed at or after the falling edge of ``rst_n`` loads the
  shadow at its edge. Its commit is made 3 or 4 ``ring_clk`` edges after
  ``rst_n`` rises, when the core has left reset, and the core then captures the
  frame. With several updates in one reset, the last frame is committed once.
* A ``ring_update`` pulsed 2 or more ``ring_clk`` cycles before ``rst_n`` falls
  is committed before the reset, which then clears the configuration.
* The outcome of a ``ring_update`` in the 2 ``ring_clk`` cycles before
  ``rst_n`` falls is free, and the host avoids it. A commit held through a
  core reset counts, for this rule, as an update at the edge that makes it,
  the third or fourth ``ring_clk`` edge after ``rst_n`` rises.

A commit captured after a core reset finds the configuration registers clear,
so it requests no flush.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Core reset alone
     - Ring reset alone
   * - Books
     - Emptied without reports.
     - Not affected.
   * - Orders in the ingress and engines
     - Discarded without reports.
     - Not affected.
   * - Report queue
     - Emptied. Reports not yet taken are lost.
     - Not affected.
   * - Tops, pending flags
     - Tops empty. All four pending flags are set at release.
     - Not affected.
   * - Credit counter, sequence number
     - Both 0.
     - Not affected.
   * - Configuration registers
     - Cleared, so both instruments are disabled until the next commit, and
       each order is rejected with code 1.
     - Not affected. The core keeps trading on its committed configuration.
   * - Commit synchronizer and edge detector
     - Not cleared. The edge detector follows the synchronizer,
       and the release makes no commit.
     - Not affected.
   * - A ``ring_update`` during the reset
     - Loads the shadow. The commit is held and made after the release.
     - Ignored.
   * - Chain, ``ring_out``
     - Not affected.
     - Cleared. ``ring_out`` is 0.
   * - Shadow, shadow valid bit, commit flag, held commit
     - Not affected.
     - Cleared. The flag's change is ignored because the valid bit is 0.
   * - First access after the reset
     - ``ord_ready`` rises in the second cycle after release, and an order
       offered earlier waits for it. A ``tob_credit`` pulse in the first
       cycle after release is counted, and the receiver starts with the
       cycle in which ``ord_ready`` rises.
     - ``ring_shift`` and ``ring_update`` act from the first ``ring_clk``
       cycle after release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - F fills a level while the next order, in L, would join it (a fill of
       ask level 0 while a sell at that price is in L).
     - L only compares, and F makes all changes to the level arrays. The
       sell's R stage takes the level's head and count as the fill left
       them, and the sell's F stage then adds the join. Count and aggregate
       reflect the fill and the join.
   * - F deletes a level that a waiting order would join (ask level 0 at 100
       holds one order of 10, a buy of 10 at 100 empties it, and a sell of 5
       at 100 is in L).
     - The sell's registered compare vectors are re-indexed by the delete,
       so its join becomes an insert of a new level at 100, at position 0,
       in a free region. A later buy at 101 fills the sell at 100.
   * - F inserts or deletes a level while the next order is in L or waits
       in the engine.
     - The waiting order's compare vectors are re-indexed by F's change. A
       delete shifts them up, and an insert shifts in the order's compare
       against the inserting order's price, so the new level lands at its
       sorted place.
   * - A read and a write to one macro of a bank in the same cycle.
     - The read goes first, and the write waits in the bank's two-entry
       buffer. Buffered writes go to their macro, oldest first, in a cycle in
       which the read uses another macro or there is no read. A read marked
       deferrable is refused while the buffer is full and its oldest write is
       for the read's macro, and that write goes instead.
   * - A read of a record written in the same or the previous cycle.
     - The read returns the record as written. A read started in cycle *c*
       returns in cycle *c* + 2 with all writes asked for in cycle *c* or
       earlier, because the bank's output register takes the newest buffered
       write to the same address in place of the macro's word. A write-back
       that the engine cancels still answers the read started in the cycle in
       which it was asked.
   * - A third write to a bank while two wait.
     - Does not occur. An order writes at most one record, and all reads of
       its R cycle are deferrable, so the buffer drains before the next order
       can ask for its write.
   * - Both engines write a report in the same cycle.
     - Engine 0's report enters the queue first and leaves first. Apart from
       that, the interleaving of the two indices is free.
   * - A reject and the fills of one instrument.
     - The REJECT takes its order's place in its index's stream, after all
       reports of orders accepted before it (all fills of a sweep included)
       and before the reports of later orders. A code 1 reject takes its
       place in index 0's stream.
   * - An eviction by an order that also fills.
     - The order's FILL reports come first (none after a single fill), then
       the PURGE reports of the evicted level (oldest first), then the
       order's FILL_REST.
   * - A ring commit while orders are in I1 or I2.
     - The order in I2 in the cycle of the commit pulse, and an order that
       enters I2 at the end of that cycle, complete their checks with the old
       configuration. An order still in I1 after that edge waits and uses the
       new one. The orders checked with the old configuration reach their
       engine before the flush request, and their reports come before any
       PURGE report of a flush that the commit starts.
   * - An order for an instrument whose flush is running.
     - It waits in the ingress until the flush ends. Orders behind it wait
       too.
   * - A ``ring_update`` while ``rst_n`` is low.
     - The commit is held in the ring and made after the core reset ends.
       The core captures the last frame of the reset, and no flush runs.
   * - A ``ring_update`` in the 2 ``ring_clk`` cycles before ``rst_n`` falls.
     - Free: committed and then cleared by the reset, or committed after it.
   * - Both enabled instruments carry the same ID.
     - Index 0 takes the orders for that ID.
   * - A ``tob_credit`` pulse in the first cycle after the core reset.
     - It is counted.
   * - A ``tob_credit`` pulse and a send in the same cycle.
     - Both take effect, and the count is unchanged.
   * - A top changes in the cycle in which its book is sent.
     - The record carries the top held in that cycle. The pending flag stays
       set, so the new top is sent later.
   * - Several books are pending.
     - They are sent in round-robin order, one per cycle while credit lasts.
       Which book goes first is free. A checker relies on the sequence
       numbers and on the last record of each book.
   * - ``rpt_ready`` is low.
     - The offered report stays on the port. The queue fills, and from the
       third cycle after the first cycle in which fewer than 8 of its 16
       entries are free, the engines write no report and start no order in
       F. The engines fill their slots, the ingress then fills and
       ``ord_ready`` falls. No report is lost or reordered, and the flow
       resumes when ``rpt_ready`` rises.
   * - ``ring_update`` and ``ring_shift`` on the same ``ring_clk`` edge.
     - The shadow takes the chain as it was before the shift, and the chain
       shifts on the same edge.
   * - ``ring_update`` or ``ring_shift`` while the ring is in reset.
     - Ignored.
