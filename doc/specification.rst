Kohala-OB specification
=======================

Kohala-OB is the order-book matching core of the exchange matching chip. The
chip carries 32 of these cores, and each core keeps the books of two
instruments. A core takes orders from the gateway neighbor, checks them,
matches them in price-time priority and returns execution reports and
top-of-book updates. A configuration ring on a slow clock of its own holds the
instrument IDs, price bands and tick encodings.

The block is ``kohala_ob``, closed flat as one level in ASAP7 from one RTL in
two speed grades, 900 MHz and 1.0 GHz, which share the outline and the pins. It
holds about 53,000 standard cells and 24 ``fakeram7_128x64`` macros. The
architecture was first drawn on a 256x64 SRAM shape that the new memory
release withdraws. We rebuilt the order banks on the 128x64 shape with
twice the macros and no added latency.

The ports, the record and register fields, and the outcome wherever two
requests meet are given in Kohala-OB interface. This document gives the
design behind them and the sizes and margins that follow from it. Its figures
are those of the 900 MHz grade, and section Speed grades gives the ones that
change at 1.0 GHz.

Units of the design
-------------------

The RTL is SystemVerilog, one module per file under ``rtl/``. SRAMs, clock
gates and synchronizers sit behind wrappers. That RTL is release 1.1.1's and
is frozen. Release 1.2 is the same RTL with the ECO 1 patch kept in ``eco/``,
which sets ``TOB_CREDITS`` to 6 (section Top-of-book updates). Release 1.2
keeps the ports, pins, latency, throughput and record formats of release
1.1.1. Derivative C (release 1.3) is release 1.2's function in a smaller
outline (section Derivative C).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``kohala_ob``
     - Top. Reset synchronizers, the two engines and the common units.
   * - ``ob_pkg``
     - Record widths, field positions, report kinds, reject reasons and the
       report packing function ``make_report``.
   * - ``ob_sync``
     - Two plain flops in series (``stage1``, ``stage2``) without reset, of
       parameter width.
   * - ``ob_clock_gate``
     - Wraps ``ICGx1_ASAP7_75t_R`` with its test enable on ``test_mode``.
   * - ``ob_sram_128x64``
     - Wraps one ``fakeram7_128x64`` (instance ``u_macro``).
   * - ``ob_bank``
     - Six ``ob_sram_128x64`` (``u_ram0`` to ``u_ram5``), the two-entry write
       buffer, the read/write arbitration and address mux, and the six-way
       read mux with the buffer bypass and its output register.
   * - ``ob_level_array``
     - ``LEVELS`` level records in flops with parallel compare, fill, insert
       and shift, and the free-region mask.
   * - ``ob_match``
     - The engine of one instrument. It owns two level arrays
       (``u_levels_bid``, ``u_levels_ask``) and two banks (``u_bank_bid``,
       ``u_bank_ask``), and runs stages L, R and F with an order slot and
       one waiting order.
   * - ``ob_ingress``
     - Skid buffer, stages I1 and I2 with the split tick product, dispatch to
       the engines.
   * - ``ob_ring``
     - The ``ring_clk`` chain, shadow, shadow valid bit, commit flag and held
       commit.
   * - ``ob_config``
     - Commit synchronizer, capture, configuration registers and flush
       requests.
   * - ``ob_report_queue``
     - Two write ports, a 16-entry FIFO and the ``rpt_*`` port.
   * - ``ob_tob``
     - Tops, pending flags, credit counter, round-robin sender and the
       ``tob_*`` port.

The top instantiates ``u_ingress``, ``u_ring``, ``u_config``,
``u_report_queue``, ``u_tob``, ``u_core_reset_sync``, ``u_ring_reset_sync``,
``u_core_reset_ring_sync`` and the engines ``u_match0`` (instrument index 0) and ``u_match1`` (index 1).
``LEVELS`` is a parameter of the top and passes to both engines.

The units meet on these internal signals, fixed so that they can be written
apart.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Signal
     - From, to
     - Rule
   * - ``core_rst``
     - reset synchronizer, core units
     - Active high and synchronous, the inverted output of the ``ob_sync``
       that samples ``rst_n``, with no further register. All core units take
       this one signal, so they leave reset on the same edge.
   * - ``ring_rst``
     - reset synchronizer, ``ob_ring``
     - The same on ``ring_clk`` from ``ring_rst_n``.
   * - ``core_rst_ring``
     - reset synchronizer, ``ob_ring``
     - The ring's view of the core reset, the same on ``ring_clk`` from
       ``rst_n``. It only holds commits back.
   * - ``iss_valid``, ``iss_order``
     - ingress, engine
     - ``iss_valid`` marks the L cycle of ``iss_order``, which the ingress
       registers at the end of I2. An order rejected in I1 or I2 arrives with
       its reason code set.
   * - ``eng_ready``
     - engine, ingress
     - Registered. When it is high, the engine takes an order presented for
       the next cycle. The ingress may dispatch to one engine in two
       consecutive cycles, because the engine can hold one order waiting
       behind the one in its slot.
   * - ``cfg_hold``
     - ``ob_config``, ingress
     - The next order waits in I1. The order in I2 goes on to its engine.
   * - ``ingress_idle``
     - ingress, ``ob_config``
     - No order is in I2.
   * - ``flush_req``
     - ``ob_config``, engine
     - One-cycle pulse. The engine keeps ``eng_ready`` low from the next
       cycle, finishes the orders already dispatched to it, purges both books
       and then raises ``eng_ready`` again.
   * - ``rep_valid``, ``rep_data``
     - engine, report queue
     - At most one report a cycle from each engine.
   * - ``rq_hold``
     - report queue, engines
     - A register loaded from the count after the cycle's writes and reads,
       so it is high in each cycle in which fewer than 8 of the 16 entries
       are free. From the third cycle after it rises, an engine writes no
       report.
   * - ``top_bid``, ``top_ask``
     - engine, ``ob_tob``
     - Level 0 of each book (valid, price, aggregate, count), from
       registers. The aggregate is zero-extended to 32 bits.

Books and memories
------------------

There are four books: instrument 0 bid, instrument 0 ask, instrument 1 bid
and instrument 1 ask. Each book has a level array and an order bank, and four
books of six macros give the 24 macros of the block.

The level array keeps ``LEVELS`` level records in flops, sorted best first
(highest bid, lowest ask). The arrays stay in flops because all comparators
read them in parallel. A record holds these fields:

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 44

   * - Field
     - Bits
     - Bits at ``LEVELS`` = 16
     - Meaning
   * - valid
     - 1
     - 1
     - The level exists.
   * - price
     - 32
     - 32
     - The level's price.
   * - aggregate
     - 24 + log2(``DEPTH``), rounded up
     - 30
     - Sum of the remaining quantities of its orders. A full level of 24-bit
       quantities fits.
   * - region
     - log2(``LEVELS``), rounded up
     - 4
     - The bank region that holds the level's FIFO.
   * - head
     - log2(``DEPTH``), rounded up
     - 6
     - Offset of the oldest order within the region.
   * - count
     - log2(``DEPTH`` + 1), rounded up
     - 6
     - Orders in the level, 0 to ``DEPTH``.

The order bank of a book holds 768 records of 64 bits in six macros. A record
holds the order ID in bits 63:32, the remaining quantity in bits 31:8 and the
session in bits 7:0. The bank is cut into ``LEVELS`` fixed regions of
``DEPTH`` = 768 / ``LEVELS`` records, and each valid level owns one region as
the circular FIFO of its resting orders. A free-region mask in each book gives
a new level its region, and a deleted level returns it. An evicted level hands
its region straight to the new level.

A new level takes the first free region in a fixed order, which holds one
region of each macro before a second region of any macro. A region counts for
the macro that holds its first record, and the regions of one macro come
lowest first. At ``LEVELS`` = 16 the order is 0, 3, 6, 8, 11, 14, 1, 4, 7, 9,
12, 15, 2, 5, 10, 13. The first record of a new level then seldom shares a
macro with the reads of the best level.

.. list-table:: Address map of one bank
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Rule
   * - Record address *a*
     - 0 to 767
   * - Macro
     - ``u_ram`` *a* / 128 (integer division)
   * - Row within the macro
     - *a* mod 128
   * - Region *r*
     - records *r* · ``DEPTH`` to *r* · ``DEPTH`` + ``DEPTH`` − 1
   * - Tail of a level
     - region base + ((head + count) mod ``DEPTH``)

``LEVELS`` may be 16, 24 or 32, the values between 16 and 32 that divide 768,
and the capacity stays at 768 orders per side. We set ``LEVELS`` once, at the
first synthesis, to the legal value whose cell count lies nearest 50,000. That
synthesis ran at the slow corner with RVT and LVT cells and all registers
kept, and it gave the counts below. ``LEVELS`` is therefore 16 and ``DEPTH``
is 48.

.. list-table::
   :header-rows: 1

   * - ``LEVELS``
     - ``DEPTH`` (orders per level)
     - Level comparators in the block
     - Cells at the first synthesis
   * - 16 (chosen)
     - 48
     - 64
     - 55,178
   * - 24
     - 32
     - 96
     - 66,637
   * - 32
     - 24
     - 128
     - 82,115

Pipeline
--------

Cycle 0 is the cycle that ends with the rising ``clk`` edge at which
``ord_valid`` and ``ord_ready`` are both high, and cycle *n* ends *n* edges
later, so the receiver takes a report of cycle 6 at the sixth edge after the
order's.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - The record enters a two-entry skid buffer, and ``ord_ready`` is a
       register output.
   * - 1
     - I1
     - Instrument lookup and select, side and type decode, band compares,
       the low-bit tick check, and the tick products of both instruments as
       carry-save pairs. Everything I2 needs from the configuration is
       registered here.
   * - 2
     - I2
     - Tick product add and compare, reject reason, and dispatch to the
       order register of the instrument's engine.
   * - 3
     - L
     - The price is compared with all levels of both books and with the
       orders ahead of it in the engine, and the compare vectors are
       registered. The read address and chip enable of the opposite head,
       as F leaves it in this cycle, go straight to the macro pins.
   * - 4
     - R
     - Macro read, six-way mux, and the bank output register beside the
       macros. Join or insert position, rejects, eviction and a single fill
       followed by a rest are decided from registers.
   * - 5
     - F
     - Fill, all changes to the level arrays, the bank write, and the
       report written into the report queue.
   * - 6
     - out
     - The report is on ``rpt_data`` with ``rpt_valid`` high.

With the pipeline empty, an order gives its first report in cycle 6 whatever
its outcome, except an eviction without a fill or after a single fill. The
first report of such an eviction is a PURGE, which is written in cycle 6 and
is on the port in cycle 7, the bound. An order that evicts after several fills
gives its first FILL report in cycle 6. Because an eviction reaches the bound,
the report path from the engines to ``rpt_data`` has no cycle to spare, and no
register may be added on it. The macro's input latch is the read address
register, and no register may stand between the engine and ``addr_in`` on the
read path.

The ingress registers each order once for the engine of its instrument, and
both level arrays of that engine compare its price.

Throughput is stated for orders that take at most one fill.

* One order per cycle when orders alternate between the two instruments.
* One order every two cycles on one instrument. The ingress may dispatch to one
  engine in two consecutive cycles, since the engine holds one order waiting
  behind the one in its slot, but the sustained rate stays one order per two
  cycles.
* A sweep of *k* fills holds its instrument for at least *k* cycles.
* Orders are dispatched in arrival order. An order behind a busy
  instrument waits even when its instrument is free.

Matching
--------

Each instrument has a bid book and an ask book. Bids are sorted highest price
first and asks lowest first. Each level is a FIFO of resting orders, oldest
first. An order sees its instrument's books as all earlier orders of that
instrument left them.

* A buy crosses when the ask book has a level and the buy is a market order or
  its price is at least the best ask. A sell crosses when the bid book has a
  level and the sell is a market order or its price is at most the best bid.
* A crossing order fills against the oldest order of the opposite best level.
  The fill quantity is the smaller of the two remaining quantities, at the
  resting level's price. A resting order that reaches zero leaves its FIFO,
  and an empty level is deleted. The sweep repeats while the order has
  quantity left and the new best opposite level still crosses.
* The residual of a limit order rests at its own price. It joins the tail of a
  level of equal price or inserts a new level. If the level already holds
  ``DEPTH`` orders, or the book is full and the price is worse than its
  worst level, the residual is cancelled (FILL_CANCEL after fills, a REJECT
  with reason 6 or 7 without).
* A limit order that would insert a new level into a full side at a price
  better than the worst level evicts the worst level. Each order of that level
  gets a PURGE report, oldest first, and the region goes to the new level.
* The residual of an immediate-or-cancel or market order is cancelled.

Matching engine
---------------

Each instrument has one engine, ``ob_match``, which owns its two books and is
the only requester of their two banks. An order goes from L into the engine's
slot, and it passes on to F in the cycle after its first record was read while
F was free. In an idle engine that cycle is its R cycle. One more order can
wait behind the one in the slot, so the ingress can dispatch to one engine in
two consecutive cycles. The sustained rate stays one order per two cycles, and
the L stage of order *n* + 1 may share a cycle with the F stage of order *n*.

The stages share the work as follows.

* L registers the compares of the order's price with all levels of both
  books (better, equal and crossed) and with the prices of the orders ahead of
  it in the engine. It drives the read of the opposite book's head straight to
  the macro pins.
* R makes all decisions from registers: the join or insert position, the
  LEVEL_FULL and BOOK_FULL rejects, the eviction, and a single fill followed
  by a rest. The last can be decided in R when level 0 of the opposite book
  holds a single order that the order overfills and no deeper level crosses.
* F does the fill with the two differences of the remaining quantities formed
  in parallel, so the compare only selects between them. F makes all changes
  to the level arrays (fill, delete, join and insert), asks for the bank write
  and writes the report into the report queue.

A limit order that does not cross rests in its F cycle. F joins it to the tail
of the level of equal price, or inserts a new level by shifting the worse
levels down, and sends its record to the bank's write buffer. The level array
holds the resting order from the cycle after F.

An aggressor sweeps level 0 of the opposite book at one fill per cycle. A read
started in cycle *c* reaches F in cycle *c* + 2, and reads therefore run two
records ahead. A resting order that empties advances the head, and a level that
empties is deleted by shifting the array up in the same fill cycle. The
candidate read addresses come from the level registers. Late in the cycle the
fill's compare only picks one of them and decides whether F claims the read
port.

F's results are not forwarded into L. Instead, the registered compare vectors
of each order waiting in the engine are re-indexed in each cycle by F's
change to the books. A delete of level 0 shifts them up. An insert shifts in,
at the new level's place, the waiting order's compare against the inserting
order's price, which L registered. The next order's first read targets the
head as F leaves it, which is the same head, the record after it, the head of
level 1, or the first record of a new level 0. The following rules keep the
sweep at one fill per cycle and the two-cycle rate across orders. R1 to R3 are
the design review findings that fixed them.

.. list-table:: Forwarding cases
   :header-rows: 1
   :widths: 18 34 48

   * - Case
     - Situation
     - Rule
   * - Read ahead (R1)
     - A sweep over several resting orders.
     - The order's first read targets the head, and R reads the record after
       it (head plus one, or the head of level 1 where level 0 holds one
       order). Each fill cycle then reads the record one past the head that
       its fill leaves, stepping to the next level's head where level 0 runs
       out. In the sweep's last cycle the read targets the head as that fill
       leaves it, which serves the next order's first fill.
   * - Partial fill
     - A sweep ends inside a resting order.
     - F lowers the aggregate of level 0 and keeps its head, and the order's
       remaining quantity goes to the bank's write buffer. The next order's
       read of that head returns the new quantity through the bank's bypass.
       When the next order will empty that record with its first fill, the
       engine cancels the write-back.
   * - Fill and join on one level
     - F fills ask level 0 while a sell at that price is in L.
     - L only compares. The sell's R stage takes the level's head and count as
       the fill left them, and the sell's F stage then adds the join. Count
       and aggregate reflect the fill and the join.
   * - Join onto a deleted level (R2)
     - F deletes level 0 while a waiting order would join it.
     - The re-index drops the equal bit with the deleted level, so the join
       becomes an insert of a new level at the order's price, at position 0,
       in a free region.
   * - Insert ahead of a waiting order
     - F inserts a level while the next order waits.
     - The waiting order's compare against the inserting order's price is
       shifted into its vectors, and its R stage sees the new level in its
       sorted place.
   * - One fill, then rest (R3)
     - An order takes one fill and rests its residual.
     - R decides it from registers, and F makes the fill and the insert in
       the same cycle, on the two books. The order keeps the two-cycle rate,
       and the next order sees both changes through the re-index and its
       first read.

A sweep of several fills that leaves a resting residual inserts it in the cycle
after its last fill, and the next order makes its first read in that cycle. A
sweep slips one cycle when its R read is refused by the bank.

Each bank macro is single port. A bank serves one read and one write request
a cycle by these rules.

* The read goes first. A write waits in a two-entry buffer and goes to its
  macro, oldest first, in a cycle in which the read uses another macro or
  there is no read.
* A read marked deferrable is refused while the buffer is full and the oldest
  write is for the read's macro, so that write drains in its place. The engine
  marks as deferrable the reads of an order's R cycle, the first read of an
  order that has to wait in the slot, and the reads that refill a sweep or a
  purge. The first read of an order at a free engine and the reads of fill and
  purge cycles are not deferrable.
* A read started in cycle *c* returns, in cycle *c* + 2, the record as left by
  all writes asked for in cycle *c* or earlier. The output register takes the
  newest buffered write to the same address in place of the macro's word.
* An order writes at most one record, a write-back or its resting record.
  All reads of its R cycle are deferrable, so a bank drains a full buffer
  before the order can ask for its write, and two entries are enough.
* A write-back that the engine cancels still answers the read started in the
  cycle in which it was asked.
* The read address reaches the macro unregistered (design review R10).

While the order's side is full, R also reads the head of the last level of that
side from its bank. When this read is granted and the order evicts without a
fill, or after a single fill, F starts the purge at once. The first PURGE
report is then written in cycle 6 and is on the port in cycle 7. An order with
one fill reads the evicted level's second record in its F cycle, beside the
fill. When the R read was refused, the purge starts one cycle later, and after
a sweep of several fills it starts with two cycles of reads. The purge gives
one PURGE report a cycle, oldest first, and the new level then takes the
evicted level's region. An order that evicts after fills holds its FILL_REST
report until after the PURGE reports.

A flush reads out the orders of each book at one per cycle, with one PURGE
report each, while the engine holds ``eng_ready`` low. It starts once the
orders already dispatched to the engine have finished. The ask book's reads
start after the bid book's last PURGE, so two cycles without a report lie
between the books. An order enters F only
when ``rq_hold`` was low three cycles before, so its first F cycle is not
paused. From the third cycle after ``rq_hold`` rises the engine pauses sweeps
and purges, and a paused sweep or purge refills its reads in two cycles before
it goes on.

Ingress checks
--------------

The instrument field must equal the ID of an enabled instrument. Limit and
immediate-or-cancel orders must lie inside the band and on the tick, and
market orders skip both checks. The checks run in this order, and the first
that fails gives the reason code reported. Codes 6 and 7 are decided by the
engine in R.

.. list-table::
   :header-rows: 1
   :widths: 7 16 77

   * - Code
     - Name
     - The order is rejected when
   * - 1
     - INSTRUMENT
     - its instrument equals neither enabled instrument's ID. Instrument 0 is
       checked first, and index 0 wins when both enabled instruments carry the
       same ID.
   * - 2
     - TYPE
     - its type is 3 (reserved).
   * - 3
     - QUANTITY
     - its quantity is 0.
   * - 4
     - BAND
     - it is a limit or immediate-or-cancel order and its price is below
       band_low or above band_high. The compare is unsigned and the band
       includes both limits.
   * - 5
     - TICK
     - it is a limit or immediate-or-cancel order and either
       ``price & ((1 << tick_shift) − 1)`` is not zero, or
       ``(price · tick_inverse) mod 2^32`` is above tick_limit (unsigned).
   * - 6
     - LEVEL_FULL
     - it would rest without a fill and joins a level that already holds
       ``DEPTH`` orders.
   * - 7
     - BOOK_FULL
     - it would rest without a fill as a new level, the side holds ``LEVELS``
       levels, and its price is not better than the worst level.

A reject of code 1 has no instrument. It is reported with index 0 and
passes through instrument 0's engine in order with that engine's reports.
Rejects of codes 2 to 5 pass through their instrument's engine in the same
way. An engine treats a rejected order as an order that makes one REJECT
report and leaves the book unchanged.

The tick is checked without a divider. A tick size *T* is written as
*m* · 2^\ *k* with *m* odd, and the ring holds three fields for it.

* tick_shift = *k*
* tick_inverse = *m*\ :sup:`−1` mod 2^32
* tick_limit = floor((2^32 − 1) / *m*)

A price is on the tick when its low *k* bits are zero and the product with
tick_inverse, modulo 2^32, is at most tick_limit. The second test holds for
the multiples of *m* alone, as shown in Hacker's Delight, section "Test for
Zero Remainder after Division by a Constant". A tick of 1 is encoded as
shift 0, inverse 1 and limit 0xFFFFFFFF, which passes all prices. Tick 3
(*k* = 0) and tick 12 (*k* = 2) both have *m* = 3, and the example below
checks a few prices against them.

.. list-table:: Worked example, m = 3 (inverse 0xAAAAAAAB, limit 0x55555555)
   :header-rows: 1

   * - Tick
     - Price
     - Low *k* bits
     - price · inverse mod 2^32
     - Result
   * - 3
     - 4
     - (none)
     - 0xAAAAAAAC
     - off the tick, code 5
   * - 3
     - 6
     - (none)
     - 0x00000002
     - on the tick
   * - 12
     - 18
     - 2
     - 0x00000006
     - off the tick, code 5
   * - 12
     - 20
     - 0
     - 0x5555555C
     - off the tick, code 5
   * - 12
     - 24
     - 0
     - 0x00000008
     - on the tick

Both instruments' products are formed in I1 as carry-save pairs. I2 selects the
pair of the order's instrument, adds it and compares the sum. The low half of a
32 by 32 product does not fit one cycle at the slow corner with RVT cells
(design review R11), and the split keeps it off SLVT cells. The core does not
check the ring's tick fields for consistency. A host that writes a wrong
inverse gets the checks that the fields describe.

Reports
-------

Reports are 128-bit records carrying the kind, the instrument index, the
side, the aggressor and resting order IDs, the price and the quantity. They
carry the 1-bit instrument index rather than the 16-bit ID (design review
R13), and the configuration maps the index to the ID. Field positions and
kind codes are in Kohala-OB interface, section Reports.

* An order with no fill or one fill makes one report. Its kind says what
  happened to any remainder (REST, FILL_DONE, FILL_REST, FILL_CANCEL, CANCEL
  or REJECT).
* An order with several fills makes one report per fill. All but the last are
  FILL, and the last says what happened to the remainder.
* A PURGE report is made for each resting order removed by an eviction or a
  flush.
* Within one instrument index, reports leave in the order in which the orders
  were accepted at ``ord_*``, and within an order in fill order.
* The PURGE reports of an eviction come directly before the evicting order's
  REST or FILL_REST report. An order that evicts after several fills makes its
  FILL reports first, then the PURGE reports, then its FILL_REST.
* Between the two indices the order is free.

Both engines and the rejects merge into the report queue, a 16-entry FIFO
with two write ports. When both engines write in one cycle, engine 0's report
goes in first. ``rq_hold`` is a register loaded from the count after the
cycle's writes and reads, so it is high in each cycle in which fewer than 8
entries are free. The engines may still write in the cycle it rises and the
next two, at most 6 reports, and the queue does not overflow. It has no spare
entry, which is why ``rq_hold`` comes from the next count and not from the
current one. While the engines hold, no order enters F, each engine fills its
slot and its waiting place, and the ingress fills and drops ``ord_ready``.

Top-of-book updates
-------------------

Each of the four books keeps its latest top (level 0 valid, price, aggregate
and count) and a pending flag, which is set when the top changes. A
round-robin sender sends one pending book per cycle while it holds credit.
Sending clears the book's pending flag and takes one credit, and the record
carries the top at the time of sending. Intermediate tops may be skipped, but
the latest top of each book is always sent. A change in the cycle of a send
therefore sets the flag again.

The credit counter is cleared by the core reset and counts up by one for each
cycle in which ``tob_credit`` is high. It saturates at ``TOB_CREDITS``, which
is 4 in the releases up to 1.1.1 and 6 from release 1.2. The counter is 3 bits
wide in both releases, and the larger credit adds no register.

The credit bounds the rate of the stream when the receiver returns credits
late. A send needs a nonzero count, and a pulse on ``tob_credit`` is counted
at the edge that ends its cycle. We count the return path *R* from the cycle
in which a send takes a credit, which is the cycle before the record's
``tob_valid`` pulse, to the cycle of the pulse that returns that credit. A
credit taken by a send in cycle *t* and returned in cycle *t* + *R* is spent
again in cycle *t* + *R* + 1 at the earliest, and each credit then carries
one record in every *R* + 1 cycles. With a book always pending, *C* credits
give min(1, *C* / (*R* + 1)) records a cycle. The stream therefore keeps one
record a cycle only while *R* is at most *C* − 1 cycles.

* With 4 credits (up to release 1.1.1) the stream keeps one record a cycle
  up to *R* = 3, and at *R* = 4 it slows to 4/5 of a record a cycle.
* With 6 credits (from release 1.2) the stream keeps one record a cycle up to
  *R* = 5, and at *R* = 6 it slows to 6/7 of a record a cycle.

After each core reset the receiver returns its full credit of
``TOB_CREDITS``, and the core counts a credit from the first cycle after the
reset ends. All four pending flags are set at reset release, and the four
emptied tops are sent once credit arrives (design review R9). Each record
carries a 16-bit sequence number that counts the updates sent since the core
reset, starting at 0 and wrapping at 2^16. The counter's rules, a credit and
a send in one cycle included, are tabled in Kohala-OB interface, section
Top-of-book updates.

Configuration ring and commit
-----------------------------

The ring runs on ``ring_clk``. It is a 300-bit chain, a 300-bit shadow, a
shadow valid bit and a commit flag. A host shifts a frame into the chain
through ``ring_in``, bit 0 first, and reads the chain back at ``ring_out``.
It then pulses ``ring_update``, which copies the chain into the shadow, sets
the valid bit and toggles the flag, at once or, while the core is in reset,
once the reset has ended (see below). The frame holds 150 bits per instrument,
instrument 0 in bits 149:0 and instrument 1 in bits 299:150, and each half
holds the enable, the ID, band_low, band_high and the three tick fields. The
edge rules and the bit positions are in Kohala-OB interface, section
Configuration ring.

The core passes the commit flag through an ``ob_sync`` on ``clk`` and an edge
detector, which gives a commit pulse. The shadow and its valid bit cross as
data qualified by that pulse. A commit with the shadow valid bit set runs as
follows (design review R7).

#. The core copies the shadow into its configuration registers at the edge
   that ends the cycle of the commit pulse, so the new configuration holds
   from the cycle after the pulse. The capture takes place even while I2
   holds an order that waits for its engine. It comes well within 4 core
   cycles of the flag's toggle, while the shadow cannot change.
#. ``cfg_hold`` rises at the same edge, and the next order waits in I1. An
   order that is still in I1 at that edge is checked later with the new
   configuration.
#. The order in I2 drains to its engine. I1 registered everything that I2
   takes from the configuration (the instrument hit and select, the band and
   low-bit results, the selected tick_limit and both tick products), so that
   order completes its checks on the configuration it started with.
#. After the cycle in which ``ingress_idle`` shows I2 empty, ``cfg_hold``
   stays high for one more cycle, the flush cycle. In it ``ob_config`` pulses
   ``flush_req`` for each instrument that was enabled and whose ID changed or
   whose enable cleared.
#. ``cfg_hold`` falls after the flush cycle, and the waiting order enters I2
   with the new configuration.

An order therefore sees one configuration from I1 to L. The orders checked
under the old configuration reach their engine before the flush request, and
the engine finishes them before it starts the flush, so their reports come
first. The capture does not wait for the drain, so a stalled engine (a long
sweep, a flush or report back-pressure) cannot hold it past the next
``ring_update``. A commit that arrives during the drain or the flush cycle is
captured at once as well, its flush requests join those still pending, and the
drain starts again. A commit with the shadow valid bit clear is ignored, and
so is a commit pulse while the core is in reset.

A flush empties both books of its instrument with one PURGE report per resting
order, one per cycle within a book (bid book first, then the ask book two
cycles later, best level first, oldest first within a level). Orders
dispatched to the engine before the flush request finish first, and orders for
that instrument after it wait until the flush ends. A capture that changes only the band or the tick leaves resting orders in
place. A flush is requested only for an instrument that was enabled, since a
disabled instrument holds no orders.

Two rules keep a reset of one domain from looking like a commit (design review
R8). The core's commit synchronizer is not cleared by the core reset, and the
edge detector's previous-value flop follows the synchronizer during the core
reset. A reset release thus makes no commit pulse. A ring reset clears the
commit flag, which can look like a toggle, but it also clears the shadow valid
bit, and the core ignores a commit of an invalid shadow.

A ``ring_update`` during a core reset must not be lost, although the core
ignores a commit pulse while it is in reset (design review R17). The ring
therefore keeps its own view of the core reset, ``core_rst_ring``, from an
``ob_sync`` on ``ring_clk`` that samples ``rst_n``. While that view shows the
core in reset, an update loads the shadow and its valid bit as usual but does
not toggle the flag. The commit is held in ``commit_held`` and made at the
first ``ring_clk`` edge at which the view shows the core out of reset, the
third or fourth edge after ``rst_n`` rises, by which time the core has left
reset. Several updates during one reset commit the last frame, once. The view
follows ``rst_n`` up to three ``ring_clk`` edges late, so a commit made in the
three edges up to the one at which the view rises may have reached the core
in reset. ``recent_commits`` records those edges, and such a commit is held
and made again as well. A ring reset clears the held commit.

At the host's ports this gives one rule. An update pulsed at or after the
falling edge of ``rst_n`` takes effect after the core reset, and one pulsed 2
or more ``ring_clk`` cycles before that edge takes effect before it and is
cleared by it. Only an update in the 2 ``ring_clk`` cycles before ``rst_n``
falls has a free outcome, and the host avoids it. A commit held through a core
reset counts, for this rule, as an update at the edge that makes it, the third
or fourth ``ring_clk`` edge after ``rst_n`` rises. ``rst_n`` must be low for at
least 3 ``ring_clk`` cycles, so that the ring sees every core reset. The
configuration registers are clear when a held commit is captured, so it
requests no flush.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
passes two plain flops (``ob_sync``) clocked in its domain, with no further
register, and then acts as a synchronous reset. A domain is thus in reset from
the second edge of its clock that samples its pin low, and it leaves reset at
the second edge that samples the pin high. We do not assert the reset
asynchronously. Each clock must therefore run while its reset is low. The
testbench holds ``rst_n`` low for at least 8 ``clk`` cycles and 3
``ring_clk`` cycles, and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles.

A core reset alone empties the books without reports, clears the report queue,
the tops and the credit counter, and clears the configuration registers, so
both instruments are disabled until the next ring update commits, which may
come during the reset. The shadow is not touched. A ring reset alone clears
the chain, the shadow, its valid bit, the commit flag and any held commit, and
the core keeps trading on its committed configuration. The ports accept no
transfer from the first cycle in reset until the logic behind them leaves
reset. The port-level rules for each reset are in Kohala-OB interface, section
Resets.

Modes and clock gating
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 1.111 ns (900 MHz)
     - 20 ns (50 MHz)
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Clock gates are ``ICGx*_ASAP7_75t_*`` cells behind ``ob_clock_gate``, with the
test enable on ``test_mode``. All gates are open in ``shift``. Each level
record has two gates, one for valid, price and region and one for aggregate,
head and count, so no flop of the record needs a hold mux. The free-region mask
and each entry of a bank write buffer have one gate each, which makes 4 ·
``LEVELS`` + 6 gates per engine. The report queue entries, the configuration
registers and the ring shadow are gated as well. The enable of each gate
includes its domain's synchronous reset, and a reset reaches the gated flops
(design review R6). Without that term, a core reset alone would leave the
arrays holding levels while the free-region mask was cleared.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 are on ``clk`` and chain
15 is on ``ring_clk``. No chain mixes clocks, and no lockup latch is needed.
No chain ends on a synchronizer's first stage (a ``stage1`` register). The
flow swaps flops for scan flops after the floorplan and stitches the chains by
location after global placement. A chain can invert because the ASAP7 scan
flop has an inverted output only, and the flow records each chain's length and
polarity. The macros are not on the chains. In the RTL, ``scan_out`` is tied
to 0 and ``scan_en`` and ``scan_in`` are not read.

Clocking
--------

``clk`` and ``ring_clk`` are asynchronous. The block divides neither, and no
port takes a derived clock. The ring domain holds the chain, the shadow and
its valid bit, the commit flag, the held commit, ``ring_out``, the ring reset
synchronizer and the second synchronizer of ``rst_n``. Everything else is on
``clk``.

There is one crossing, from ring to core. The commit flag passes a two-flop
synchronizer, and the shadow and its valid bit cross as data qualified by it.
The earliest capture comes two ``clk`` edges after the synchronizer's first
stage samples the toggle. The shadow and valid paths must therefore settle
within two core periods of the ``ring_clk`` edge that launched them. The
constraints bound them with a maximum delay below that, and bound ``rst_n``
and ``ring_rst_n`` as asynchronous inputs. No path runs from core to ring.

The macros' clock pins hang on the register tree of ``clk``, and the R stage
sees the skew of a register pair.

Floorplan
---------

The block is closed flat as one level. There are no partitions, and flat
timing across a hierarchy does not arise.

The outline is a rectangle of about 1.6 to 1 with the long edge north, sized
for 53% starting utilization of standard cells and macros over the core.
Derivative C takes a smaller tile that the chip floorplan fixes, at 60%
(section Derivative C).

* Core area *A* = (cell area + macro area) / 0.53
* Height *H* = sqrt(*A* / 1.6), rounded to the 2.16 um grid on which rows
  (0.27 um) and M4 tracks (0.048 um) meet, so that stacked macros keep their
  pins on track
* Width *W* = *A* / *H*, rounded to the 0.432 um grid of sites and tracks
* Die = core plus a margin of 2.16 um on each side

The outline was set at RTL freeze from the frozen netlist, which holds
7,425 um² of standard cells, and the 24 macros take 8,668 um² (16.72 by
21.6 um each). That gives *A* = 16,093 / 0.53 = 30,364 um², *H* = 138.24 um
(64 steps of 2.16 um) and *W* = 219.46 um (508 steps of 0.432 um), a core of
219.46 by 138.24 um at 1.588 to 1. The die is 223.78 by 142.56 um
(31,902 um²). The outline is fixed at these figures, and the die's area,
width and height are goals of the sign-off configuration.

The banks stand along the south edge. Each bank is two columns of three
macros, stacked 2.16 um apart and mirrored so that the pin edges (M4) face a
central channel of 10 um. A bank is thus 43.4 um wide and 69.1 um tall. The
four banks take 173.8 um of the core width and are spread with equal gaps.

.. list-table:: Banks, west to east
   :header-rows: 1

   * - Position
     - Book
     - Instance
   * - 1 (westmost)
     - instrument 0 bid
     - ``u_match0/u_bank_bid``
   * - 2
     - instrument 0 ask
     - ``u_match0/u_bank_ask``
   * - 3
     - instrument 1 ask
     - ``u_match1/u_bank_ask``
   * - 4 (eastmost)
     - instrument 1 bid
     - ``u_match1/u_bank_bid``

The channel holds the two-entry write buffer, the read/write arbitration and
address mux, and the six-way read mux with the buffer bypass and its output
register. The read address comes unregistered from the engine (design review
R10). Each level array sits north of its bank, with its instrument's engine
between its two books. The ingress sits at the north center and sends each
engine a copy of the order, whose price feeds both arrays of that engine.
The report queue and the top-of-book sender sit at their pins.

The north edge carries the three wide interfaces in the gateway's pin order,
west to east ``rpt_*``, ``ord_*``, ``tob_*``, bit 0 westmost, on M5 and M7.
That is 358 pins on about 223 um, one per 0.62 um, against M5 and M7 pitches
of 48 and 64 nm. The clocks, resets, ring and scan pins (42) are on the south
edge.

Power runs on M1 and M2 rails, straps on the middle layers and a mesh on M8
and M9, with the block's supply pins on M9. A macro grid joins the macros' M4
supply pins. Signals use M1 to M7. The banks put 48 mW (2 mW a macro) into
the south band, and the grid is denser there.

Margins
-------

The figures below are estimates. Cell delays are read from the ASAP7 slow
corner (SS, 0.63 V, 100 °C) Liberty of RVT cells at light load, and the macro
has a typical-only view. Placed timing at the slow corner, with scan flops,
clock gates, OCV and uncertainty, replaces them, and RTL changes bring it
within about 5% of the period before the flow goes past placement.

Port budgets count from the mean clock arrival at the port registers. The
part inside the block is the period less the outside delay and the 27 ps setup
uncertainty. The minimum delays are 0, the inputs are driven by
``BUFx2_ASAP7_75t_R`` and the outputs are loaded with 10 fF.

.. list-table:: Port budgets in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Period
     - Outside
     - Inside
     - Inside, after uncertainty
   * - ``ord_valid``, ``ord_data`` in, ``ord_ready`` out
     - 1,111
     - 445
     - 666
     - 639
   * - ``rpt_ready`` in, ``rpt_valid``, ``rpt_data`` out
     - 1,111
     - 500
     - 611
     - 584
   * - ``tob_credit`` in, ``tob_valid``, ``tob_data`` out
     - 1,111
     - 555
     - 556
     - 529
   * - ``ring_in``, ``ring_shift``, ``ring_update`` in, ``ring_out`` out
     - 20,000
     - 8,000
     - 12,000
     - 11,973

In ``shift`` each port takes 4,000 ps of the 10,000 ps period, the ring's 40%
share.

``ord_data`` lands in the skid buffer's input register with no logic before
it. Of its 639 ps, the capture path uses about 110 ps: an input buffer (40),
the wire from the middle of the north edge to the register (20), setup (35)
and OCV on the path and on the capture clock (15). Reports and book updates
leave from registers, and clock to output, an output buffer into 10 fF and the
wire take about 175 ps of the 584 and 529 ps. ``rpt_ready`` and
``tob_credit`` enter a flop with little logic before it. Because the minimum
delays are 0, an input whose register clock arrives late needs hold buffers,
and sign-off holds the port registers within 5% of the period or 30 ps of the
mean arrival.

.. list-table:: R stage (estimate, ps)
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Delay
   * - Macro clock to ``rd_out``, 218 ps plus the 10% derate of a
       typical-only view
     - 240
   * - Wire from the macro's M4 pins to the mux in the channel
     - 40
   * - Six-way mux, one-hot AND-OR in two levels
     - 130
   * - Setup of the bank output register
     - 35
   * - Skew between the macro clock pin and the register
     - 30
   * - OCV on logic and wire
     - 10
   * - Setup uncertainty
     - 27
   * - Total against 1,111
     - 512

.. list-table:: L stage (estimate, ps)
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Delay
   * - Order register of the engine, clock to output
     - 100
   * - Buffer tree and wire to the comparators of one array
     - 80
   * - 32-bit magnitude compare
     - 220
   * - Side select and valid mask of the compare results
     - 70
   * - Fan-out of each result to the re-index muxes of its level and the next
     - 50
   * - Re-index mux (hold, shift up on F's delete, shift in on F's insert)
     - 80
   * - Scan flop setup
     - 35
   * - OCV, 5% of the data path
     - 30
   * - Setup uncertainty
     - 27
   * - Total against 1,111
     - 692

The F stage runs from the bank output register in the channel north to the
engine and back to the macro address pins. The bank register (100), two wires
of about 70 um (140), the 24-bit compare that selects between the two
differences (180), the decision whether the sweep goes on (60), the claim of
the read port and its address mux in the engine (80), the read/write address
mux (50), the macro's 50 ps setup and 62 ps of uncertainty and OCV come to
about 720 ps. The macro inputs also need 50 ps of hold. The write buffer
beside them drives through hold buffers, and the floorplan leaves room for
about five per macro input.

The SLVT share is capped at 32% of instances. Synthesis uses RVT and LVT cells
first and SLVT only where timing needs them. The split tick product removes
the one path that needed SLVT, and ``scripts/check_slvt.py`` checks the share
on the netlist and on the placed design.

Static IR drop must stay within 2.5% on VDD and on VSS, which is 17.5 mV of
the 0.7 V supply at the typical corner where the power is computed. Each macro
counts 2 mW (an estimate), and the south band carries 48 mW of macro power, or
69 mA at 0.7 V, on top of its logic. The logic's share comes from the activity
of the testbench's workload run.

Speed grades
------------

The block is built in two speed grades from the same RTL. The 900 MHz grade is
the one described above. The 1.0 GHz grade runs ``clk`` at 1.0 ns in
``func`` and is otherwise the same block, so the chip top can place either
grade in the same slot. Both grades have these in common:

* the outline, 223.776 by 142.56 um and at most 31,902 um², whose width and
  height are goals of both grades' limits
* the signal pins by name, layer and position, and the M9 supply pins
* the 24 ``fakeram7_128x64`` macros
* the function, cycle by cycle at the ports
* the 20 ns ring clock, the 10 ns ``shift`` period on every clock, and the
  8 ps hold and 27 ps setup uncertainty
* the ``BUFx2_ASAP7_75t_R`` input driver and the 10 fF output load
* static drop within 2.5%, signals on M1 to M7 and the supply up to M9
* the cell limit and the testbench goals

The outside part of a port path belongs to the gateway or the receiver and
their wires, and it does not shrink with the block's period. The 1.0 GHz grade
therefore keeps the port budgets in ps, and their share of the period grows.

.. list-table:: Port budgets in ``func`` by grade
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Share of 1.111 ns
     - Share of 1.0 ns
     - Inside at 1.0 ns, after uncertainty (ps)
   * - ``ord_*``
     - 445
     - 40%
     - 44.5%
     - 528
   * - ``rpt_*``
     - 500
     - 45%
     - 50%
     - 473
   * - ``tob_*``
     - 555
     - 50%
     - 55.5%
     - 418
   * - ``ring_*``
     - 8,000
     - 40% of 20 ns
     - 40% of 20 ns
     - 11,973

The core scan chains' ports are timed in ``func`` too, at 40% of the core
period, which is 444 ps at 900 MHz and 400 ps at 1.0 GHz. In ``shift`` both
grades keep 4,000 ps of the 10,000 ps period at every port.

The estimates of section Margins carry over with less room. The capture of
``ord_data`` still needs about 110 ps of its 528 ps. Reports and book updates
spend about 175 ps between their registers and the pins, out of 473 and
418 ps. The R, L and F stages come to 512, 692 and about 720 ps, which leaves
488, 308 and about 280 ps of the 1,000 ps period, against 599, 419 and about
391 ps at 1.111 ns.

An order gives its first report at most 7 cycles after it enters, so the
latency bound falls from 7.8 ns to 7.0 ns. The throughput goals count orders
per cycle (one a cycle with alternating instruments, one every two cycles on
one instrument), so they rise with the clock from 900 and 450 million orders a
second to 1,000 and 500 million.

Both grades cap SLVT cells at 32% of instances. The 900 MHz grade uses none.
The 1.0 GHz grade takes SLVT cells in synthesis and in timing repair, and the
project's SLVT check holds their share on the netlist and on the placed and
routed design.

The macro power estimate is 2 mW a macro at 900 MHz and scales with the
clock to 2.22 mW at 1.0 GHz. The south band then carries 53.3 mW of macro
power, or 76 mA at 0.7 V, against 48 mW and 69 mA. The logic's share comes
from the workload run, which the testbench runs at 1.0 ns for this grade.

Because one RTL serves both grades, a change made to close 1.0 GHz changes the
900 MHz grade as well. No pipeline stage may be added where the testbench
would see it. The paths that the requirements hold to one cycle stay so: the
price compare, the insert-position select and the shift of the level arrays,
and the residual subtract, the zero detect and the forward of the match
engine. Each RTL change must pass the testbench and show no difference at any
port in any cycle against the release 1.0 RTL over the 12 testbench runs, or
be proved sequentially equivalent to it. A change that would move a cycle is
not made and goes to Kohala-OB design review as a finding.

The grade is chosen on the make command line. The default, ``GRADE=900m``,
builds the 900 MHz grade as before, and ``make <target> GRADE=1g`` builds the
1.0 GHz grade in a folder of its own.

.. list-table:: Build inputs by grade
   :header-rows: 1

   * - Input
     - ``GRADE=900m``
     - ``GRADE=1g``
   * - Build folder
     - ``build/``
     - ``build/1g/``
   * - Constraints, synthesis and sign-off
     - ``constraints/func.sdc``
     - ``constraints/func_1g.sdc``
   * - Constraints, layout
     - ``constraints/flow.sdc``
     - ``constraints/flow_1g.sdc``
   * - Flow settings
     - ``flow/settings.tcl``
     - ``flow/settings.tcl``, then ``flow/grade_1g.tcl``
   * - Sign-off configuration
     - ``signoff/kohala_ob.toml``
     - ``signoff/kohala_ob_1g.toml``

Derivative C
------------

Derivative C is release 1.2's function at 900 MHz in the tile that the chip
floorplan gives each of its 32 cores. It is built from the same patched RTL,
testbench and cases as release 1.2, synthesized with the 900 MHz grade's
settings, and has every target of that grade but the outline. Its sign-off
configuration is ``kohala_ob_c``, and ``make <target> GRADE=c`` builds it into
``build/c/``. It is released as 1.3, beside the two grades.

The tile
~~~~~~~~

The chip floorplan fixes the tile, so the outline does not follow synthesis.

* Die 211.248 by 133.92 um, 28,290 um², 11% below the grades' 31,902 um²
* Core 206.928 by 129.6 um (479 steps of 0.432 um by 60 steps of 2.16 um),
  1.597 to 1, with the grades' margin of 2.16 um

For ``kohala_ob_c`` the starting utilization of standard cells and macros is
60%, and this replaces the 53% that the grades keep. The patched netlist has
53,002 standard cells of 7,446.9 um², and the 24 macros take 8,667.6 um²,
so it starts at 16,114.6 / 26,818.0 = 60.1% in the tile.

The sizing rule of section Floorplan would not give this tile. At 60% it
gives *A* = 26,858 um², *H* = 129.6 um (60 steps) and *W* = 207.36 um
(480 steps), one site step wider, and it gives 479 steps only below about
7,440 um² of cells. The sign-off limits of ``kohala_ob_c`` therefore hold the
die's width and height to within 0.005 um of the tile and its area to at most
28,291 um². The project's floorplan check takes each configuration's targets
(``flow/check_targets.tsv``): 60% and the tile's core for ``kohala_ob_c``,
53% and the 1.6 to 1 aspect for the grades.

Floorplan in the tile
~~~~~~~~~~~~~~~~~~~~~

The data flow is the grades'. The banks stand along the south edge in the
same order and orientation, each level array north of its bank, each engine
between its two books and the ingress at the north center. The banks keep
their size (43.44 by 69.12 um) and take 173.76 um of the core width, which
leaves 33.17 um, against 45.70 um in the grades.

With five equal gaps of 6.63 um, the gaps between banks would keep only
4.47 um between halos. The middle one would then give the 42 south pins
0.107 um a pin, and the gap of the first engine, 64% full in the grades,
would be full. The outer banks' back edges face the core's west and east
edges, where the grades' placement put no cells west of the first bank and
85 um² east of the last. The outer banks therefore stand one halo (1.08 um) from the core's
edges, and the three gaps between banks share the rest equally, 10.336 um
each with 8.18 um between halos. The south pins get 8.18 um of the middle
gap, 0.195 um a pin and 0.389 um between pins of one layer, against 0.166
and 0.332 um in the grades.

The north band is 59.4 um tall above the banks' halos, against 68.0 um, and
the 358 north pins keep the gateway's order on M5 and M7, one per 0.578 um of
the 206.9 um edge. Pin names, layers, edges and order are the grades', and
only the positions move.

.. list-table:: Area budget by region, from release 1.2's routed cells (um²)
   :header-rows: 1

   * - Region
     - Grades: free area
     - Grades: cells
     - Grades: density
     - Tile: free area
     - Tile: cells
     - Tile: density
   * - North band
     - 14,932
     - 7,800
     - 52%
     - 12,292
     - 7,916
     - 64%
   * - Four bank channels
     - 2,200
     - 1,049
     - 48%
     - 2,200
     - 1,049
     - 48%
   * - Gaps between banks
     - 1,470
     - 789
     - 54%
     - 1,722
     - 789
     - 46%
   * - Outer gaps
     - 1,132
     - 115
     - 10%
     - 0
     - 0
     -
   * - All
     - 19,734
     - 9,753
     - 49%
     - 16,214
     - 9,753
     - 60%

The cells are the standard cells and taps of release 1.2's routed 900 MHz
layout, fill apart, by region (``scripts/region_budget.py``). In the tile, a
gap keeps at most its grade's density, and the rest goes to the north band.
The free area falls from about 19,700 to 16,200 um², so the placed density
rises from about 49% to about 60%.

The supply grid is built with the grades' pitches over the new core. The core
is 5.7% narrower, so the mesh has 19 M9 strap pairs against 20, and the
banks' 48 mW is spread over about 5% fewer straps. Hold at FF is repaired
with the 1.0 GHz grade's margin of 20 ps instead of 10 ps, because a chip top's
flat timing has been seen to read a block's hold 4 to 6 ps worse.

.. list-table:: Build inputs of derivative C
   :header-rows: 1

   * - Input
     - ``GRADE=c``
   * - Build folder
     - ``build/c/``
   * - Sources and netlist
     - the 900 MHz grade's release 1.2 copy, ``build/eco1/source/`` and
       ``build/eco1/synth/kohala_ob.v``
   * - Constraints
     - the 900 MHz grade's, ``constraints/func.sdc`` and
       ``constraints/flow.sdc``
   * - Flow settings
     - ``flow/settings.tcl``, then ``flow/grade_c.tcl``
   * - Sign-off configuration
     - ``signoff/kohala_ob_c.toml``

Power recovery: derivative C
----------------------------

The chip carries 32 cores in derivative C's tile, so each milliwatt of the
core counts 32 times in the chip's power plan. The power-recovery
configuration ``kohala_ob_c_lp`` is derivative C with the logic's power in
traffic cut by at least 10%: the same RTL, testbench, cases, constraints, tile,
pins and targets, and a netlist of its own. It is built by ``make <target>
GRADE=c_lp`` into ``build/c_lp/`` and released as 1.4.

Measurement
~~~~~~~~~~~

The logic's power is the sign-off command's ``power_mw`` less its
``macro_power_mw`` (figure ``logic_power_mw``). It is measured in ``func`` at
the typical corner (TT) and 0.7 V, from the activity of the testbench's
workload run at 1.111 ns, counted from 7,000 ns to the end of the run
(4,513.1 ns of traffic). The first 6,400 ns or so of that run load the ring
while no order is offered, so a figure over the whole run would be more than
half idle. The macros count their kit view and 2 mW each, as in release 1.3,
and are left out of the target, because no change to the block moves a real
memory's power.

The baseline is release 1.3's netlist and final layout, measured by
``kohala_ob_c_lp`` with ``--only power`` in run r21 at commit 7540d67:
``logic_power_mw`` = 10.555 mW. The target is 90% of it, at most 9.4995 mW,
and the configuration holds it as a goal of its own.

.. list-table:: Power of one core, release 1.3 and the power-recovery layout
   :header-rows: 1

   * - Figure
     - Release 1.3, in traffic
     - Power recovery, in traffic
     - Release 1.3, whole run
     - Power recovery, whole run
   * - ``power_mw``
     - 119.748
     - 117.404
     - 117.905
     - 115.354
   * - ``macro_power_mw``
     - 109.193
     - 109.192
     - 109.166
     - 109.166
   * - ``logic_power_mw``
     - 10.555
     - 8.211
     - 8.739
     - 6.188
   * - Supply current at 0.7 V
     - 171.1 mA
     - 167.7 mA
     - 168.4 mA
     - 164.8 mA

The traffic figures come from run r21 (release 1.3 at commit 7540d67, the
power-recovery layout at commit b1c50ed). The whole-run figures are those of
configuration ``kohala_ob_c``, which counts the whole 11,513.1 ns run, on
release 1.3 (run r20) and on the power-recovery layout (run r21).

Clock gates from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3, 3,372 register bits in groups of 8 to 64 share an enable that
synthesis maps to a multiplexer in front of a free-running register, and these
bits take 3.0 mW of the 10.6 mW. For ``GRADE=c_lp`` synthesis gates the clock
of every such group with an ``ICGx1_ASAP7_75t_R`` cell instead (78 gates),
and the RTL's own 158 gates stay as they are. The netlist has 50,742 standard
cells against 53,002. The scan stage joins each new gate's test enable to the
scan-enable tree, so that scan shift reaches every register. The registers
behind a new gate take the gate's delay into their clock arrival, and the
layout's hold repair at FF with the 20 ps margin pays for it with more hold
buffers (8,008 against 6,332).

.. list-table:: Logic power in traffic by kind of cell (mW)
   :header-rows: 1

   * - Kind
     - Release 1.3
     - Power recovery
   * - Clock tree
     - 3.298 (853 cells)
     - 2.853 (999 cells)
   * - Clock gates
     - 0.181 (158)
     - 0.344 (236)
   * - Registers
     - 4.169
     - 2.671
   * - Hold buffers
     - 0.086 (6,332)
     - 0.140 (8,008)
   * - Combinational
     - 2.821
     - 2.204
   * - Logic
     - 10.555
     - 8.211

Both columns are sums of the command's per-instance table by
``scripts/power_breakdown.py`` (``make power-breakdown``) on run r21's power
runs, and each adds up to the run's ``logic_power_mw``.

.. list-table:: Build inputs of the power-recovery configuration
   :header-rows: 1

   * - Input
     - ``GRADE=c_lp``
   * - Build folder
     - ``build/c_lp/``
   * - Sources
     - the 900 MHz grade's release 1.2 copy, ``build/eco1/source/``
   * - Netlist
     - ``build/c_lp/synth/kohala_ob.v``, synthesized from that copy with
       clock gating of 8 to 64 bits
   * - Constraints
     - the 900 MHz grade's, ``constraints/func.sdc`` and
       ``constraints/flow.sdc``
   * - Flow settings
     - ``flow/settings.tcl``, then ``flow/grade_c.tcl`` and
       ``flow/grade_c_lp.tcl``
   * - Sign-off configuration
     - ``signoff/kohala_ob_c_lp.toml``
