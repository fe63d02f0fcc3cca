r20: release 1.3
================

Release 1.3 is commit 242eff7. It adds derivative C, configuration
``kohala_ob_c``, whose layout is r19's. In one fresh clone of 242eff7, with an
empty build folder, we ran ``make signoff SIGNOFF_JOBS=6``. It built and
signed off each grade's release 1.1.1 and then its release 1.2, the two grades
side by side, then derivative C after the 900 MHz grade's two, and ended with
``make released-check``, in 9,420 s (2 h 37 min), exit 0. Beside it, once the
900 MHz grade's release 1.1.1 layout was built, ``make layout ECO=eco1`` and
``make layout GRADE=c`` built those two layouts ahead of time (8 threads each,
as always), and ``make signoff`` later found them up to date. In the same
build we then ran ``make handoff ECO=eco1 RUN=r20``, ``make handoff GRADE=c
RUN=r20``, ``make lef-compare GRADE=c``, ``make handoff-readback GRADE=c``
and ``make worst-paths GRADE=c``. Last came ``signoff run
signoff/kohala_ob_c.toml --release -j 8 --out build/signoff/release_c``, on
the machine alone.

The four released configurations
--------------------------------

All four gave r18's verdicts, and their recorded figures came out as
committed, so ``runs/signoff.csv`` did not change for them:

.. code-block:: text

   SIGNOFF OPEN kohala_ob (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohala_ob_1g (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohala_ob_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohala_ob_1g_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

``make released-check`` found both release 1.1.1 final DEFs equal to r16's
digests, and its bad case failed as it must. Both release 1.2 final DEFs are
r18's byte for byte (SHA-256 ``ace9f135...`` at 900 MHz and ``adfaa02a...``
at 1.0 GHz, against the files that r18's clone built). In both release 1.2
configurations ``frozen`` passed 6 of 6 and the goals 15 of 15, and ``make
eco-compare`` found only ``u_tob.credits[0]`` different. The project's checks
after each run passed: scan shift, macro-gap stand-in, the four-state reset
run, the withdrawn shape, and the SLVT share (0.0% in the 900 MHz grade, 5.8%
placed in the 1.0 GHz grade).

Derivative C
------------

The clean checkout's final DEF of derivative C equals r19's development build
byte for byte, and so do its 17 recorded figures and its five worst setup and
hold endpoints.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2425 s
           fail rule/M4.S.2: 226 of 'Min. horizontal spacing between M4 : 40nm' at (191.34, 69.66) in kohala_ob, ... [open: tool: ...]
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2591 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kohala_ob_c (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item is the 'tool:' M4.S.2 row, and every goal passed, the die's
width, height and area among them. The checks after the run passed:

.. code-block:: text

   M4.S.2: 226 markers, 226 inside a macro's own gap
   MACRO SPACING PASS
   SCAN PASS
   reset_x_tb: 12000 core cycles checked, 0 core and 0 ring cycles with an unknown control output
   check_slvt: ok build/eco1/synth/kohala_ob.v: SLVT 0.0% of 53002 cells (limit 32%; L 7274, R 45728)
   check_slvt: ok build/c/layout/final.def: SLVT 0.0% of 63543 cells (limit 32%; L 10966, R 52577)

No netlist holds the withdrawn shape. The port-register clock arrivals (``make
layout GRADE=c``) lie within 20.7 ps of their mean, 264.0 ps at SS and 157.0
ps at FF, against a limit of 55.6 ps. The routed floorplan passed the
floorplan check with the derivative's targets (47,188 checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative C (r20)
   * - Setup, SS / hold, FF / hold, SS
     - +42.8 / +16.4 / +46.4 ps
   * - Worst setup endpoint
     - ``u_ingress.stage1_sum[1][26]`` from ``u_ingress.head[67]``
   * - Worst hold endpoint
     - ``u_report_queue.g_entry[7].entry[54]`` SI from ``g_entry[2].entry[47]``
   * - Power, workload, and static drop
     - 117.9 mW, 0.49%
   * - Cells synthesized, placed
     - 53,002, 63,543
   * - Die
     - 211.248 x 133.92 um, 28,290.3 um²

Hand-off
--------

``make handoff GRADE=c RUN=r20`` wrote 14 files, with the manifest naming
242eff7 and a clean tree, and ``make lef-compare GRADE=c`` held the abstract
to release 1.2's, which ``make handoff ECO=eco1`` built in the same checkout:

.. code-block:: text

   compare_lef: ok build/c/handoff/kohala_ob.lef differs from build/eco1/handoff/kohala_ob.lef
     only in outline and pin positions: SIZE 211.248 by 133.92, reference 223.776 by 142.56;
     400 signal pins moved, 358 north, 42 south in the reference's order

The read-back passed. The models are r19's to the digit, within 0.41 ps of
the block's own timing at SS and 0.33 ps at FF. Each hand-off SDC gives the
routed database's input slacks exactly and reads output slacks 6.2 to 18.9 ps
lower, for the reason that the integration notes give.

Release run
-----------

``signoff run signoff/kohala_ob_c.toml --release -j 8 --out
build/signoff/release_c`` (35 minutes, the machine otherwise idle) ran every
check again on the same build, with the pending rows no longer excusing their
items and the record check comparing the figures with the clone's
``runs/signoff.csv``, which ``make signoff`` had just written. As it came out:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1902 s
   FAIL  drc          3 of 4 items passed, 1978 s
           fail rule/M4.S.2: 226 of 'Min. horizontal spacing between M4 : 40nm' at (191.34, 69.66) in kohala_ob, ...
   PASS  mutants      2 of 2 items passed, 2076 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kohala_ob_c (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

The run fails on M4.S.2 alone, the item that the derivative's pending row
lists, with the same 226 markers. In this run the command counted general
mutant 24 as a survivor (29 of 30, 96.7%) where r18's release runs had
proved it equivalent (30 of 30). The bar passes either way, and r18's ``make
mutant-check ECO=eco1`` answered 24 by the lockstep match on the same patched
RTL; it was not run again here. The control mutants stayed at 18 of 20, with 101 and 105 answered as
before.

Continuous integration
----------------------

``.ci/run`` with an empty home folder passed in a fresh clone of a7625fe in
1,333 s (22.2 min), with nothing else running on the machine. Between a7625fe
and 242eff7 only the README and the run records changed. After the records
of this run, CI passed again in a fresh clone of fdcaceb, also alone on the
machine, in 1,475 s (24.6 min); the 142 s between the two runs were not
traced to a step, since the log has no times. Both are over the aim of 20
minutes. CI now places
derivative C beside the 900 MHz grade's release 1.1.1, runs the early
sign-off on the derivative alone (342 s), and checks its lock. Release 1.1.1
took 1,031 s (r16) without the release 1.2 bench checks and the derivative,
which design review D1 estimated at 1,690 s had the derivative's early check
been added to the grade's.

Not checked
-----------

* DRC outside the 62 of 308 windows of derivative C's runs, and outside the
  released configurations' sampled windows.
* LVS of the hand-off LVS netlist outside the command.
* A chip top's flat timing with the derivative.
* Hand-off of the released configurations in this run: their final DEFs
  equal r16's and r18's, whose hand-offs stand.
