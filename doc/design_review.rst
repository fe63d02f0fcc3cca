Kohala-OB design review
=======================

Kohala-OB is the order-book matching core of the exchange matching chip, a
flat ASAP7 block at 900 MHz, and at 1.0 GHz in a second speed grade, with 24
``fakeram7_128x64`` macros in four order banks. Before design work started,
the plan was reviewed against the requirements by readers who had no part in
it. They worked concrete cases through it step by step: traffic through the
pipeline and the engine, limits, errors, resets and mode changes, and the
budgets for area, pins, timing, clocks and power. They reported only faults
that they could show with a failing case.
The plan was then fixed, and Kohala-OB specification holds the result.

The table keeps each finding with its failing case, its severity, the fix or
the reason for none, and the testbench run or flow check that covers it. A
later change to the architecture is reviewed the same way and adds rows here.
R14 to R17 come from a second reading of the plan against the requirements,
after the first layout. Each was then run as a directed test on the design.
S1 to S5 come from a reading of the plan for the 1.0 GHz grade against its
budgets, its limits and its mode changes.
S6 comes from the faster grade's first testbench runs at its own period.
E1 to E5 come from a reading of the plan for release 1.2, which raises the
top-of-book credit to six by an ECO on both grades' released layouts.
D1 to D4 come from a reading of the plan for derivative C, release 1.2's
function in the chip floorplan's smaller tile, against the requirements, the
released floorplan, power and pin scripts, the sizing rule and the locked
limits, with the outline, gaps, pin pitches, densities and run times worked
out again.
P1 to P6 come from a reading of the plan for the power recovery of derivative
C (release 1.4) against the requirements, the earlier findings, the locked
limits, the release records, the sign-off configurations, the flow settings,
the CI script, the ingress and memory wrapper RTL, the testbench's workload
driver, ring host and case, the kit's macro Liberty and the sign-off command's
help on power.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Ask level 100 holds A, B and C (5 each) and level 101 holds D. A buy of
       20 at 101 read A in L and again in R, so F saw A twice or the sweep ran
       at one fill per two cycles.
     - high
     - The order's first read targets the head, and R reads the record after
       it. Each fill cycle then reads the record one past the head left by
       its fill, stepping to the next level's head where level 0 runs out.
       The sweep's last cycle reads the head as its fill leaves it, for the
       next order.
     - ``sweep`` (A, B, C and D filled in four consecutive cycles), and
       ``latency``.
   * - R2
     - Ask level 0 at 100 holds one order of 10. A buy of 10 at 100 empties it
       in F while a sell of 5 at 100 joins it in L. The deferred count and
       aggregate land on the shifted level (101), and the record goes into the
       freed region.
     - high
     - L only compares, and F makes all changes to the level arrays. The
       registered compare vectors of a waiting order are re-indexed by F's
       delete, so the join vanishes with the deleted level and becomes an
       insert of a new level at position 0.
     - ``forward`` (the case, its bid-side mirror, then a buy at 101 that
       must fill the sell).
   * - R3
     - A buy of 15 at 100 meets one ask of 10. The rest was decided only in F
       and the next order entered L after the insert, so alternating orders
       of this kind ran at 2 orders in 3 or 4 cycles.
     - high
     - An order with at most one fill keeps the two-cycle rate. R decides
       from registers that the order takes a single fill and rests, which
       holds when only level 0 crosses and it holds one order that the order
       overfills. F makes the fill and the insert in the same cycle, and the
       next order's compare vectors are re-indexed by the insert.
     - ``workload`` (one fill and rest in both throughput phases), and
       ``forward``.
   * - R4
     - Alternating immediate-or-cancel buys of 15 against single resting
       orders of 10 made a fill report and a cancel report each, and the one
       report port halved the order rate.
     - medium
     - The last fill's report says whether the remainder rested or was
       cancelled. An order with at most one fill makes one report.
     - ``workload`` (immediate-or-cancel and market orders in the throughput
       phases, report count checked against the model).
   * - R5
     - With ``LEVELS`` = 16, the 49th order at one price is rejected while 720
       records of the side are free.
     - medium
     - Not adopted. Each level's FIFO is one circular buffer within a side of
       768 records, and the number of levels trades against their depth. The
       specification states the depth (48 at ``LEVELS`` = 16) and the
       LEVEL_FULL reject with a code of its own.
     - ``limits`` (a level filled to its depth, the next order rejected with
       code 6 and the book unchanged).
   * - R6
     - ``rst_n`` alone is pulsed while the books hold levels. The gated arrays
       see no clock edge, keep their levels and later match against records
       that the reset dropped, while the cleared free-region mask hands a used
       region to a new level.
     - high
     - The enable of each clock gate includes its domain's synchronous
       reset.
     - ``core_reset`` (orders after the reset that would match any survivor
       must rest), and the four-state reset simulation.
   * - R7
     - Instrument 0's ID changes while an ask rests, and a buy for the new ID
       fills against it. Or a capture lands between I1 and I2, and a price of
       4 passes a tick of 3 with the old tick's product.
     - high
     - An order sees one configuration from I1 to L. I2 works from values
       registered at the end of I1, and the ingress holds the next order in
       I1 from the capture until I2 has drained and one flush cycle has
       passed. In that cycle a capture that changes an instrument's ID or
       clears its enable requests a flush of that instrument's books, with
       one PURGE report per resting order.
     - ``ring_update`` (a tick change, an ID change and a disabled instrument,
       in mid-traffic).
   * - R8
     - ``ring_rst_n`` alone clears the commit flag and the shadow, and the
       core sees a commit and captures zeros. Or ``rst_n`` alone clears the
       core's synchronizer, and its release looks like a commit that enables
       the instruments again.
     - high
     - The core's commit synchronizer is not cleared by the core reset, and
       its edge detector follows it during reset. The shadow has a valid bit
       that the ring reset clears, and the core ignores a commit of an
       invalid shadow.
     - ``core_reset`` and ``ring_reset`` (each reset alone after a
       configuration, with the enabled or disabled state checked after it).
   * - R9
     - The sender holds all credits when ``rst_n`` alone is pulsed. The
       counter goes to 0, the receiver owes nothing, and no update is sent
       again. The receiver also keeps the tops of books that the reset
       emptied.
     - high
     - After each core reset the receiver returns its full credit, as the
       integration notes require. The core counts a credit from the first
       cycle after reset, and all four pending flags are set at release. The
       counter saturates at 4, and at 6 from release 1.2.
     - ``core_reset`` (all credits held at the reset, credits returned from
       the first cycle after it, the four empty tops checked).
   * - R10
     - The read address was registered in the bank channel at the end of L and
       latched by the macro a cycle later, so the first report left in cycle
       7, or 8 with a register on the route north, and the loop from fill to
       address took three cycles.
     - high
     - The read address and chip enable go from the engine straight to the
       macro pins through the read/write mux. The channel holds only the
       two-entry write buffer and the output register of the read mux.
     - ``latency`` (largest latency at most 7), and ``sweep``.
   * - R11
     - Column 31 of the low half of the 32 by 32 tick product needs 8
       carry-save stages. With RVT cells at the slow corner the path comes to
       about 1,140 ps against 1,111 ps.
     - medium
     - The product is split across I1 and I2, with the carry-save pair
       registered in I1. The path then does not rely on SLVT cells. The SLVT
       share is held to 32% by a project script.
     - Placed timing at the slow corner, and ``scripts/check_slvt.py``.
   * - R12
     - The cell limit of 100,000 lets synthesis hold up to 150,000 cells, and
       the SLVT share and the withdrawn shape are not among the sign-off
       limits.
     - medium
     - Not adopted. The limit is twice the 50,000 estimate because synthesis
       settings alone (scan-ready flops, kept registers, Vt mix, buffering)
       move the count by half. The planned size is held by the cell count at
       the first synthesis, which sets ``LEVELS``, and the outline by the
       die-area goal added at RTL freeze. The sign-off command measures
       neither the SLVT share nor the withdrawn shape, and project scripts
       check them.
     - The cell count at the first synthesis, ``scripts/check_slvt.py`` and
       ``scripts/check_withdrawn_shape.py`` in CI.
   * - R13
     - Kind 3 bits, instrument ID 16, side 1, two order IDs 64, price 32 and
       quantity 24 make 140 bits, more than the 128-bit report.
     - low
     - Reports carry the 1-bit instrument index, and the specification maps
       the index to the ID through the configuration.
     - Every run (report fields checked against the model).
   * - R14
     - Ask level 0 holds A (100). A buy of 60 leaves 40, whose write-back
       reaches the single-port bank in the cycle in which a sell at A's price,
       two cycles behind, writes its record there. The next buy reads the
       bank in L and R, so neither a lost write nor a fixed delay works.
     - high
     - No change. The bank rules already give a two-entry write buffer that
       drains in cycles without a read of the same macro, a bypass of the
       newest buffered write into the output register, and deferrable R reads
       that let a full buffer drain. An order writes at most one record, so
       two entries are enough.
     - ``forward`` (the case on all four books, with and without a sweep
       into the next level, six gap patterns), and the bank's assertion that
       no write meets a full buffer that cannot drain.
   * - R15
     - ``rpt_ready`` is low and orders stall in I1 and I2 when a commit
       changes the tick. A capture within 4 cycles checks the I2 order's old
       product against the new limit. A capture that waits for the drain has
       no bound, so a later update or a ring reset mixes or loses the frame.
     - high
     - No change. The capture does not wait for the drain (R7). I1 registers
       all that I2 takes from the configuration, and the next order waits in
       I1, so each order sees one configuration, and the shadow cannot change
       under the capture.
     - ``ring_update`` (orders on the old tick only and on the new tick only
       stalled in I2 and I1 at the commit, a stall of about 7,000 cycles with
       a second frame committed in it, and a ring reset during a stall).
   * - R16
     - A receiver with two credits returns them in the first two cycles after
       ``rst_n`` rises. Both fall into the core reset and are ignored, the
       counter stays at 0 and no update is ever sent again.
     - medium
     - The counter already counts from the first cycle after reset, one cycle
       before ``ord_ready`` rises. The interface now names that rise as the
       end of the core reset at the ports, from which the receiver returns
       its credit.
     - ``core_reset`` (all four and then only two credits returned from the
       cycle in which ``ord_ready`` rises, each spent, and exactly four
       outstanding afterwards; in release 1.2 all six and then two, and six
       outstanding).
   * - R17
     - The host holds ``rst_n`` low, releases ``ring_rst_n``, shifts a frame,
       pulses ``ring_update`` and releases ``rst_n``. The core ignores the
       commit pulse in reset, so both instruments stay disabled, and an
       update near the release may be taken or lost.
     - high
     - The ring samples ``rst_n`` through its own synchronizer and holds a
       commit made while it sees the core in reset, or in the three
       ``ring_clk`` edges before it saw it, until the release. ``rst_n`` is
       held for at least 3 ``ring_clk`` cycles, and the host does not update
       in the 2 ``ring_clk`` cycles before ``rst_n`` falls.
     - ``core_reset`` (the start-up order, an update on the first
       ``ring_clk`` edge of a reset, updates just before and just after the
       release, two updates in one reset, and an update well before a reset
       that clears it).
   * - S1
     - A shared RTL change made for the faster grade takes the 900 MHz
       grade's hold slack at FF from +9.3 ps to −3 ps. The pending row that
       lists the failure keeps the sign-off OPEN, and CI stays green.
     - high
     - The 900 MHz grade is signed off again and must reach release 1.0's
       verdict, with nothing pending but the M4.S.2 row that stands as a
       fault of the command (``tool:``).
     - The release 1.1 sign-off run of the 900 MHz configuration (r13:
       ``SIGNOFF OPEN``, open only M4.S.2).
   * - S2
     - An outline of 226.37 by 140.40 um (31,782 um²) meets the area limit of
       31,902 um², but it moves the north pins and the M9 supply pins on
       which the chip top's straps sit.
     - high
     - Both grades' limits hold the die's width (223.776 um) and height
       (142.56 um) as goals. The faster grade's LEF abstract is compared with
       release 1.0's in its outline, its signal pins by name, layer and
       position, and its M9 supply pins.
     - The goals check of both configurations, and ``make lef-compare``,
       whose bad case (a moved pin) is in ``make check-cases`` (r13: both
       grades' abstracts match release 1.0's).
   * - S3
     - Budgets of 40, 45 and 50% of 1.0 ns leave the outside 400, 450 and
       500 ps, where the specification gives it 445, 500 and 555 ps over the
       same wires.
     - high
     - The faster grade keeps the specification's budgets in ps, and the
       block closes the report port paths inside, which started about 28 ps
       short on release 1.0's layout at 1.0 ns.
     - The port budgets of the sign-off command, and the faster grade's port
       slack table for each interface (``make layout-port-timing GRADE=1g``;
       r13: reports +62.4 ps at SS).
   * - S4
     - The cells' power scales to 1.0 GHz with the workload, but the 2 mW
       added for each macro does not, so the static drop and the power handed
       to the chip top come out about 5 mW a core low.
     - medium
     - The faster grade's limits and flow count 2.22 mW a macro.
     - The power and static-drop checks of the faster grade's sign-off (r13:
       130.2 mW, 0.47%).
   * - S5
     - A register added on the flush path to close 1.0 GHz moves a cycle that
       no testbench run sees (the case of mutant 105), and it changes both
       grades.
     - high
     - Each RTL change passes the testbench and shows no port difference in
       any cycle against release 1.0's RTL over the 12 runs, in a lockstep
       harness such as that of ``make mutant-lockstep``, or it is proved
       sequentially equivalent. A change that would move a cycle is
       not made and comes to this table as a finding. The faster grade's
       testbench, gate-level and power runs use its own period
       (``+period_ns=1.0``).
     - The lockstep run against release 1.0's RTL for each RTL change. The
       grade met timing without one, so its RTL is release 1.0's. The
       testbench runs of the faster grade's sign-off.
   * - S6
     - The ``ring_update`` case waits 5,600 core cycles after shifting a ring
       frame of 300 ``ring_clk`` periods (6,000 ns) before its first stalled
       commit, a count that only covers the frame at 1.111 ns. At 1.0 ns the
       wait ends about 410 ns before the frame does, so the ``ring_update``
       made during the stall queues behind the shift and outlasts the stall,
       and the testbench's stall check fails. ``core_reset``'s step "reset
       while a flush waits behind a sweep" holds the same wait: at 1.0 ns it
       passes, but its commit lands 324 ns after the sweep has ended, so the
       step does not test what it says.
     - high
     - The case generator sizes every wait that stands for ring time from the
       frame's length in ns, the shortest clk period that the testbench is
       run at (1.0 ns) and a margin of ten ``ring_clk`` periods: 6,200
       cycles. Only those seven waits change, in the two cases' stimulus
       files; the other ten cases and every expected stream regenerate byte
       for byte.
     - ``make ring-trace``: both cases at 1.0 and 1.111 ns, with the
       simulator's trace judged by ``scripts/ring_waits.py`` (r15). Its bad
       case, release 1.1's waits in ``core_reset`` at 1.0 ns, is in ``make
       check-cases``. The testbench and gate-level runs of both grades'
       sign-off (r16: all pass, at 1.111 and at 1.0 ns).
   * - E1
     - The receiver takes its credit count for the number of empty tops that
       it expects after a core reset. With six credits it waits for six empty
       tops from four books, so a correct six-credit design fails "top after
       core reset is not empty" or times out, and the R16 step then finds two
       credits unused. The released netlist fails at the same lines, which
       proves nothing about the counter.
     - high
     - The patched receiver counts the four books' empty tops apart from its
       six credits. The six-in-flight step first lets the empty tops'
       credits come back, so that the core holds all six with no book
       pending. A sequence of four empty tops and two more changes alone
       cannot tell four credits from six, because the core's count stays at
       two or below while the credits arrive. Seven tops then change with no
       credit returned: six records must leave and the seventh only after a
       pulse.
     - ``core_reset`` step 923 of the patched cases, and ``make
       eco-released-fail``: the released RTL and final netlist fail there
       ("only 4 records left with 6 credits held"), the release 1.2 netlist
       passes, at 1.111 and 1.0 ns (r17). Testbench and gate-level runs of
       both release 1.2 sign-offs (r18).
   * - E2
     - The final database is filled, so a new gate needs fill removed. A
       start taken before fill would get all its fill again from the finish
       stage, which breaks ``base_layers`` even for a metal-only change.
     - high
     - The ECO starts from the final, filled database. No reconnection of
       placed cells gives the new function, so one NAND2 takes the place of
       one DECAPx2 of its own width beside the counter. Nothing else moves
       and no gap is left to fill. The ``frozen`` check does not count fill
       as a start cell, and an exception that names the removed fill cell
       fails as matching no change, so the configurations name it in their
       reason instead.
     - The ``frozen`` check and its goals in both release 1.2 sign-offs: one
       cell added, none removed, resized or moved (r17, r18).
   * - E3
     - A send needs a nonzero count, and a pulse is counted at the edge that
       ends its cycle, so a credit taken in cycle t and returned in t+R is
       spent again in t+R+1. Four credits already slow the stream at R = 4,
       and the plan's "up to 4" was one cycle off.
     - medium
     - The specification derives the rate min(1, C/(R+1)): full rate up to
       R = C-1, 5 cycles with six credits.
     - ``backpressure``: at R = 5, counted from the send, every cycle of a
       200-cycle window carries a record at 1.111 and 1.0 ns. At R = 6 the
       window fails at its 7th cycle, and the four-credit RTL fails at R = 4
       (r17).
   * - E4
     - With the documents inside the patch, release 1.2 would ship an
       interface that says "Maximum 4", and a chip-top checker written from
       it flags the fifth record sent without a credit.
     - medium
     - The specification, the interface and the integration notes are edited
       in place and give each release's count, 4 up to 1.1.1 and 6 from 1.2.
     - Reading of the three documents against the patched testbench's
       counts (r17).
   * - E5
     - An ECO route can rewire neighbouring nets and clock trunks and move
       slack by several ps. The 900 MHz grade has +9.3 ps of hold at FF, and
       a chip top's flat timing reads 4 to 6 ps worse.
     - medium
     - Only the nets whose pins change are routed, in a scratch copy where
       every other net is held as special wiring, and their wiring is
       spliced into the patched DEF. Goals hold worst hold at FF at the
       released figure or better and setup at SS within 2 ps.
     - Both release 1.2 sign-offs: hold at FF +9.3 and +15.1 ps, setup at
       SS +52.5 and +37.0 ps, the released figures, with the worst endpoints
       unchanged (r17, r18).
   * - D1
     - CI took 1,031 s on an idle machine at release 1.1.1, and release 1.2
       added two bench checks of about 40 s each. Synthesis, placement and
       the early sign-off of one more configuration add about nine minutes,
       about 1,690 s in all. Left out, the new floorplan is checked only by
       ``make signoff``.
     - medium
     - The derivative's bench, gate-level runs, coverage and mutants are
       ``kohala_ob_eco1``'s (same patched RTL, testbench, cases and period),
       so CI adds only its lock check. CI also places the derivative, a
       minute's work, and runs the early sign-off on it in place of the
       frozen release 1.1.1 placement's, whose routed result ``make
       released-check`` holds by digest.
     - CI timed once on an idle machine: 1,333 s (r20).
   * - D2
     - With the sizing rule at 60%, the die stays at 479 site steps only
       below about 7,440 um² of cells. The patched netlist has 7,446.9 um²,
       which gives 480 steps, and a cap on area and a ratio goal alone pass
       a die that does not fit the chip's slot.
     - medium
     - The tile is the chip floorplan's, a die of 211.248 by 133.92 um. The
       limits hold its width and height to 0.005 um and its area to at most
       28,291 um², and the flow takes the core size from the settings
       instead of the rule. Starting utilization is then 60.1%.
     - Die width, height and area goals of the derivative's sign-off runs
       (r19, r20).
   * - D3
     - The requirements give 53% starting utilization, and the project's
       floorplan check required a setting of 0.53. Given the derivative's
       settings it stopped, and reading only the shared settings it would
       pass any derivative outline from 53% to 75%.
     - low
     - The specification states the 60% as this configuration's
       requirement, beside the grades' 53%. The floorplan and scan checks
       take their targets per configuration from ``flow/check_targets.tsv``,
       the tile's core size among them.
     - The floorplan check on the derivative's placed and routed databases,
       and in ``make check-cases`` on the released outline given the
       derivative's targets, where it fails on the core width (r19).
   * - D4
     - The plan said that the power band loses 12% of its width, which is
       the die area's loss. The core goes from 219.456 to 206.928 um, 5.7%
       less.
     - low
     - The plan and the specification say 5.7% and one M9 strap pair fewer
       (19 against 20), about 5% more current a pair. No design change.
     - Static drop on VDD and VSS in the derivative's sign-off runs (r19,
       r20).
   * - P1
     - The workload run is 10,353 cycles, and its first order waits about
       6,400 ns for the ring (power-on, a 300-bit frame at 20 ns, the update
       and a settle) while the testbench drives a random ``ord_data`` with
       ``ord_valid`` low. A cut of 12.7 mW in that phase alone would meet a
       whole-run goal of 7 mW with nothing saved in traffic.
     - high
     - Power is measured in traffic only, in ``func`` from 7,000 ns to the
       end of the run, as the locked limits fix it. The whole-run figure is
       given beside it.
     - The baseline run and each later run of ``kohala_ob_c_lp`` (r21).
   * - P2
     - The plan set a target on 10% of the logic's share after assuming a
       48 mW macro share; the command adds the 2 mW estimate to each macro's
       Liberty power, which is clocked every cycle, so the logic's share was
       unknown, and gating the macros' clocks could meet the target on the
       model's energy alone.
     - high
     - The target is on ``logic_power_mw`` (``power_mw`` less
       ``macro_power_mw``), recorded by a locked goal. Levers that change only
       the macros' model power do not count, and none was tried.
     - ``macro_power_mw`` (109.19 mW) and ``logic_power_mw`` (10.555 mW) read
       from the baseline run before any lever (r21).
   * - P3
     - Only the macro estimate and the bound were locked: a shorter window,
       another run, the slow corner, a lower supply or an own macro Liberty
       gives a lower figure with no design change, and a second patch could
       change the testbench in the build copy.
     - high
     - The limits fix the mode and the window; the corner, the run, the
       supply and the macro views stay as release 1.3 has them, and the
       configuration sets no other power key. ``make bench-digests`` holds the
       build copy's testbench, models and cases to release 1.2's by digest.
     - ``make bench-digests`` in the configuration's sign-off, and its bad
       case in ``make check-cases`` (a patch that changes one line of the
       testbench).
   * - P4
     - CI took 1,333 and 1,475 s in r20 against a 1,200 s aim, and would run
       a second patch's bench, mutants and equivalence only in ``make
       signoff``, hours later.
     - medium
     - A second patch would move CI's bench, mutants and equivalence to the
       newest patched RTL. No RTL patch was made: the lever taken changes
       synthesis, and CI places the power-recovery layout in place of release
       1.3's.
     - CI's time on an idle machine, recorded in the README.
   * - P5
     - The flat netlist's combinational cells carry no unit in their names, so
       a breakdown by unit would rest on a guess, and a 2% tolerance between
       the flow's report and the command is a third of the expected saving.
     - medium
     - The breakdown uses the command's groups and its per-instance table,
       summed by register group through the fan-in cones, by placement region,
       for the clock tree and for the hold buffers, and each lever is judged
       by the command's figure.
     - ``scripts/power_breakdown.py``, which stops when a table does not add
       up to the run's total, and its bad case in ``make check-cases`` (r21).
   * - P6
     - Release 1.3's clock-pin slew at typical is 56.2 ps against the
       command's bar of 60 ps, from two leaf nets of bank 2 that cross its
       east macro column; a tree with fewer and smaller buffers would cross
       the bar first.
     - medium
     - The configuration is held to 45 ps or less at typical. The gated
       netlist's tree, with the tree builder's own leaves, reads 43.5 ps.
       Leaves kept off the macro columns were tried and dropped, because the
       joined leaves reached 91.3 ps.
     - The clock slew figure of the power-recovery sign-off runs (r21, and
       the release run).

The testbench runs named above are these.

* ``workload``, sustained traffic that measures both throughput figures and
  gives the switching activity for power
* ``latency``, isolated orders of each outcome, largest first-report latency
* ``sweep``, sweeps within and across levels on both sides
* ``forward``, the forwarding cases of the engine and of the order banks
* ``limits``, full level, full array and eviction
* ``rejects``, reject codes 1 to 5
* ``backpressure``, report back-pressure and credit starvation
* ``core_reset`` and ``ring_reset``, each reset alone in mid-traffic and an
  access in the first cycle after it, and in ``core_reset`` ring updates at
  each point of a core reset and credit returned from the rise of
  ``ord_ready``
* ``ring_update``, configuration changes in mid-traffic and under stalled
  orders
* ``random`` with seeds 1 and 2, random traffic checked against the model
