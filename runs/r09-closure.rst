r09: closure sign-off from a clean checkout
==========================================

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit 387c1cd, with an
empty build folder. Since r08 the outline goal comes from the locked limits
alone, the interface states that ``tob_data`` holds between records and the
testbench checks it, the ``core_reset`` run has one more order, the three
surviving control mutants have their answers, and every layout writes the
port timing table. The RTL, the constraints and the stage scripts are those
of r07. Synthesis, layout and the command ran in one call of 42 minutes,
followed by the project's own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 2112 s
           note: survivor 101 (control): rtl/ob_level_array.sv:209: ...
           note: survivor 105 (control): rtl/ob_match.sv:958: ...
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  gatesim      12 of 24 items passed, 1776 s
           fail final/test=latency: fails from seed1: BENCH FAIL tob_data changed
           without tob_valid: index 0 side 0 price 1257629065 aggregate 3039542264
           count 67 sequence 35685 became index 0 side 0 price 1442448339 ...
   OPEN  drc          3 of 4 items passed, 1958 s
           fail rule/M4.S.2: 238 of 'Min. horizontal spacing between M4 : 40nm' ...
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   SIGNOFF FAIL kohala_ob (not signed off): 26 passed; failed: gatesim; open: drc

The goals check judged ``die_area_um2`` (31,901.5 um2 against at most 31,902)
from the limits file, since the configuration no longer carries a goal of its
own.

Gate-level simulation
---------------------

All 12 runs failed on the routed netlist, which the command starts from
random flop values, while the synthesized netlist passed. Before the
power-on reset acts, the random credit, pending and valid flops of the
book-update sender can raise ``tob_valid`` and load records. The new check
that ``tob_data`` holds between records took such a record as the first one
and then saw the next random load. The interface leaves ``tob_data`` unknown
until the first record after power-up, so the check was wrong, not the
design. Commit a698488 arms it only at a record that follows the power-on
reset. ``signoff run ... --only gatesim`` on the same netlists then passed 24
of 24, the 12 runs passed in Verilator and four-state in the simulator, and
mutant 99 is still caught.

Figures
-------

Every figure of the command equals r07's, because the RTL, the constraints and
the flow are the same and the layout repeats exactly at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - Setup slack, func, SS (ps)
     - +52.5
     - +52.5
   * - Hold slack, func, FF and SS (ps)
     - +9.3, +27.8
     - +9.3, +27.8
   * - Setup slack, shift, SS (ps)
     - +602.1
     - +602.1
   * - Clock skew, port skew, clock slew (ps)
     - 45.5, 22.2, 32.6
     - 45.5, 22.2, 32.6
   * - Power (mW), static drop (%)
     - 117.7, 0.43
     - 117.7, 0.43
   * - Mutants caught, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - Line and branch coverage (%)
     - 99.6, 97.9
     - 99.6, 97.9
   * - DRC M4.S.2 markers, windows checked
     - 238, 69 of 345
     - 238, 69 of 345

Port timing
-----------

The worst slack of each interface's port paths, input and output together, from
the flow's extracted timing of the routed database (``reports/port_timing.txt``,
one session for each mode and corner with that corner's parasitics). The ring
and scan budgets are 8 ns and 444 ps in ``func``.

.. list-table::
   :header-rows: 1

   * - Interface
     - func SS setup, hold
     - func FF setup, hold
     - shift SS setup, hold
     - shift FF setup, hold
   * - Orders (445 ps)
     - +181.0, +37.2
     - +392.5, +12.3
     - +5515.0, +37.2
     - +5726.5, +12.3
   * - Reports (500 ps)
     - +83.5, +58.5
     - +311.5, +21.6
     - +5472.5, +58.5
     - +5700.5, +21.6
   * - Book updates (555 ps)
     - +170.5, +66.8
     - +327.4, +19.8
     - +5614.5, +66.8
     - +5771.4, +19.8
   * - Ring (8 ns)
     - +11014.4, +83.8
     - +11497.9, +36.2
     - +5014.4, +83.8
     - +5497.9, +36.2
   * - Scan
     - +239.3, +33.7
     - +425.0, +15.2
     - +5572.3, +33.7
     - +5758.0, +15.2

The resets are bounded by a maximum delay alone, with +1052.3 ps at SS and
+1082.8 ps at FF.

DRC
---

The deck drew 69 of the die's 345 windows (20%), and its only judged rule was
M4.S.2 with 238 markers. ``make check-macro-spacing`` placed all of them in
the macro's own gaps (``M4.S.2: 238 markers, 238 inside a macro's own gap``).
The other 276 windows were not checked in this run.

Surviving control mutants
-------------------------

The mutant check of r07 and r08 left three control mutants alive. Each was made again
by hand as a patch in ``tests/cases/mutants``, and ``make mutant-check``
applies each patch to a copy of the RTL and runs what answers it (41 seconds).
The committed RTL and the draw are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Change
     - Answer
     - How
   * - 99
     - ``ob_tob``: the record's sequence field loads in every cycle, not only
       on a send.
     - caught
     - Kohala-OB interface, section Top-of-book updates, now states that
       ``tob_data`` holds the last record between records. The receiver of
       the testbench checks that in every cycle, and the ``latency`` run
       fails on the mutant at its first record.
   * - 101
     - ``ob_level_array``: an insert at level 5 of instrument 0's bid book
       takes the valid bit of level 4 rather than setting it.
     - proved unreachable
     - The two differ only when an order inserts at a level whose upper
       neighbour is empty. ``make proof-level-insert`` proves by k-induction
       (depth 2, 7 seconds) that the match engine never does: valid levels
       form a prefix, and the insert vectors of every waiting and finishing
       order come from a compare that counts each empty level as worse. It
       covers both books, every level and both engines. The banks return free
       values, ``test_mode`` is 0 and each clock gate is taken as the load
       enable of its flops. The proof failed, as it should, on a copy with the
       insert vector of the R stage broken.
   * - 105
     - ``ob_match``: engine 1's pending flush is not cleared by the core
       reset.
     - argued, not proved
     - See below.

For 105 the pending flush of engine 1 is not cleared by the core reset. The
core reset lasts at least 2 cycles, because ``rst_n`` is low for at least 8.
From the second cycle in reset the slot, the issue register and F are empty
and the configuration's flush request is low, so the mutant's flush starts
and clears the pending flag by itself. That start also sets the book register
of F, which has no reset term. That register is read only while F holds an
order or a flush, and F takes one only on an edge that sets the register
again. So the state after the reset differs in no register that an output
reads. ``make mutant-lockstep`` runs the design and the mutant side by side
through all 12 testbench runs and compares every output bit at every edge of
both clocks, valid or not. They match (38 seconds), and the same comparison
fails at the first record for mutant 99, so it can fail. The evidence is thin:
the pending flag outlives a reset only once in the 12 runs, in ``core_reset``,
and Verilator is two-state. A k-induction proof of a miter of the engine
against the mutant passed its base case at depth 4, but its induction step
had not ended after 25 minutes and was stopped. 105 therefore stays listed as
a survivor in the README. The lockstep landed after this run, in 4b8d8f5.

Mutant 24 of the general draw (the F stage's valid bit held by its own
``f_valid`` term) was set aside by the command in r07 and r09. In one
``--only coverage,mutants`` run on the working tree just before 387c1cd it was
simulated instead and survived every run, and the general bar passed with 29
of 30. We have not yet studied why it survived there.

Project checks
--------------

.. code-block:: text

   ok   build/layout/final/kohala_ob.v: 68129 instances, memories: 24 fakeram7_128x64
   reset_x_tb: 12000 core cycles checked, 0 core and 0 ring cycles with an unknown control output
   final chain 15 ring_clk  610 flops non-inverting PASS
   SCAN PASS
   M4.S.2: 238 markers, 238 inside a macro's own gap
   MACRO SPACING PASS
   check_slvt: ok build/layout/final.def: SLVT 0.0% of 61905 cells (limit 32%; L 10911, R 50994)

``make ci`` through ``.ci/run`` with an empty home folder passed in a fresh
clone of commit 519db6d, whose sign-off inputs differ from 387c1cd only by
the testbench and case changes above. Not run in r09: the hand-off views
(``make handoff``), which r10 builds, and LVS of the hand-off netlist against
the GDS outside the command.
