r18: release 1.2
================

Release 1.2 is commit 1f56630. It carries the six-credit ECO of run r17 on
both grades. In one fresh clone of 1f56630, with an empty build folder, we ran
``make memories`` and then ``make signoff SIGNOFF_JOBS=6``, which built and
signed off each grade's release 1.1.1 and then its release 1.2, the two
grades side by side, and ended with ``make released-check``. Once the release
1.1.1 layouts were built, ``make layout ECO=eco1`` built both release 1.2
layouts ahead of time, and ``make signoff`` later found them up to date. In
the same build we then ran ``make handoff RUN=r18`` and ``make lef-compare``
for all four configurations, ``make handoff-readback`` for the two release
1.2 ones, and for each grade ``make eco-released-fail ECO=eco1``, ``make
mutant-check ECO=eco1`` and ``make worst-paths ECO=eco1``. Last came
``signoff run --release`` on each release 1.2 configuration, each with its own
output folder, as below.

A first clone, of commit c00accd, was stopped 25 minutes into its release
1.1.1 sign-off runs: its ECO stage ran the edit before the patched copy was
synthesized, because the edit's rule named the netlist by a variable that a
later make include sets. Commit 1f56630 names it by its folder, and nothing
else changed. In the second clone the release runs were first started beside
``make signoff``, and stopped. The 900 MHz one, started at 02:59 with ``-j
4``, was stopped after 61 minutes, because it would have reached its record
check before the ``--record`` run of its configuration had written the
configuration's rows. It was started again at 04:06 with ``-j 2`` and ran to
its end at 06:20. The 1.0 GHz one was stopped three times, after 5 to 7 minutes each,
whenever four sign-off runs at once left less than 2.5 GB of memory free (at
02:59 and 03:36 with ``-j 4`` and ``-j 3``, at 04:06 with ``-j 2``). It ran to
its end from 05:09 with ``-j 6``, once the other runs had ended.

Release 1.1.1 is rebuilt
------------------------

Both grades' release 1.1.1 layouts came out as r16's: ``make
released-check`` found both final DEFs equal to release 1.1.1's digests, and
the bad case, the same digests held against the release 1.2 DEFs, failed as
it must. Both configurations gave r16's verdicts, and of their 100 figures
only the simulator's time moved:

.. code-block:: text

   SIGNOFF OPEN kohala_ob (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohala_ob_1g (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks after the command passed in both grades (scan shift,
macro-gap stand-in, SLVT share 0.0% and 5.8% placed, the four-state reset run,
the withdrawn shape). ``make handoff`` wrote release 1.1.1's views again, and
``make lef-compare`` matched both abstracts to release 1.0's.

Release 1.2
-----------

Both release 1.2 layouts are r17's byte for byte: the final DEFs of the clean
checkout equal the ones that r17 signed off, and so do the edits (one NAND2 in
place of ``FILLER_509_3552`` and ``FILLER_450_2743``, 4 and 3 nets routed).

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 238 of 'Min. horizontal spacing between M4 : 40nm' ...
           [open: tool: every marker lies inside fakeram7_128x64 ...]
   PASS  mutants      2 of 2 items passed
           note: survivor 24 (all) ... survivor 101 (control) ... survivor 105 (control)
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF OPEN kohala_ob_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohala_ob_1g_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

Both give the same check lines, each its own verdict. Only the M4.S.2 row is
open, and ``frozen`` and all 15 goals pass. Of the command's 105 figures only
the simulator's time differs from r17's. In both grades: one cell added,
none removed, resized or moved, 4 and 3 nets rerouted; setup +52.5 and +37.0
ps at SS and hold +9.3 and +15.1 ps at FF, release 1.1.1's; 117.7 and 130.2
mW and 0.43% and 0.47% of drop; 99.57% of lines and 97.91% of branches; 29
of 30 general and 18 of 20 control mutants, the survivors 24, 101 and 105.
The five worst setup and hold endpoints (``make worst-paths ECO=eco1``)
are r16's, endpoint for endpoint, in both grades. The record step wrote 17
rows for each new configuration into the clone's ``runs/signoff.csv`` and left
the released configurations' rows as they were.

``make eco-compare`` and ``make eco-cases`` ran inside ``make signoff`` after
each release 1.2 run: only ``u_tob.credits[0]`` differs between the two RTLs
(25,554 compare points, 1 differs), the edit refused a target that equals the
released netlist, and the splice refused a scratch DEF without wiring.

``make mutant-check ECO=eco1 GRADE=1g`` answered the three survivors on the
patched copy at 1.0 ns as r17 answered them at 1.111 ns:

.. code-block:: text

   caught 99 by +test=latency: BENCH FAIL tob_data changed without tob_valid: ...
   proved 101: ... successful proof by k-induction.
   matched 105 in 12 runs
   proved 105: undefined values as one: SAT proof finished - no model found: SUCCESS!
   matched 24 in 12 runs

``make eco-released-fail ECO=eco1`` gave r17's lines in both grades: the
released RTL and final netlist stop at step 923 ("only 4 records left with 6
credits held and 0 returned since, expected 6"), and the release 1.2 netlist
passes.

Hand-off
--------

``make handoff ECO=eco1 RUN=r18`` wrote each grade's release 1.2 views, with
manifests that name commit 1f56630 and a clean tree. ``make lef-compare
ECO=eco1`` matched each abstract to release 1.0's and to release 1.1.1's of
the same grade:

.. code-block:: text

   compare_lef: ok build/eco1/handoff/kohala_ob.lef matches build/handoff/kohala_ob.lef:
     SIZE 223.776 by 142.56, 402 pins with 441 shapes, OBS on 12 layers
   compare_lef: ok build/1g/eco1/handoff/kohala_ob.lef matches build/1g/handoff/kohala_ob.lef:
     SIZE 223.776 by 142.56, 402 pins with 441 shapes, OBS on 14 layers

The model read-back passed at both corners of both grades, with 0.38 and
0.41 ps as the largest differences between a model and the block's own
timing, r16's figures. The hand-off SDCs read output slacks up to 22.7 and
17.0 ps lower than the routed database, the known cost of plain numbers
(README, Known weaknesses).

Release bars
------------

``signoff run signoff/kohala_ob_eco1.toml --release -j 2 --out
build/signoff/release_eco1`` (04:06 to 06:20) and ``signoff run
signoff/kohala_ob_1g_eco1.toml --release -j 6 --out
build/signoff/release_eco1_1g`` (05:09 to 06:04) ran every check again on the
same builds, after ``make signoff`` had recorded the two configurations'
rows. At a release nothing may stay open, so the pending rows no longer
excuse their items. As they came out:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 928 s
   PASS  bench        16 of 16 items passed, 4318 s
   PASS  gatesim      24 of 24 items passed, 7187 s
   FAIL  drc          3 of 4 items passed, 7458 s
   PASS  mutants      2 of 2 items passed, 7975 s
           note: survivor 101 (control): ... ob_level_array.sv:209: ...
           note: survivor 105 (control): ... ob_match.sv:958: ...
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kohala_ob_eco1 (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 371 s
   PASS  bench        16 of 16 items passed, 1466 s
   PASS  gatesim      24 of 24 items passed, 2536 s
   FAIL  drc          3 of 4 items passed, 2817 s
   PASS  mutants      2 of 2 items passed, 3017 s
           note: survivor 101 (control): ... ob_level_array.sv:209: ...
           note: survivor 105 (control): ... ob_match.sv:958: ...
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kohala_ob_1g_eco1 (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

Both release runs fail on M4.S.2 alone, the one item that each
configuration's pending list holds, with the same 238 markers. In both the
command proved general mutant 24 equivalent on its own and counted 30 of 30
general mutants caught, as in r16's release runs. The control mutants stayed
at 18 of 20, with 101 and 105 answered by ``make mutant-check``. The record
check found every figure within its bound of the rows that ``make signoff``
had just recorded.

Continuous integration
----------------------

``.ci/run`` with an empty HOME passed in a fresh clone of 1f56630 in 1,406 s
(23 min 26 s), with the two release runs beside it on the machine. The
lock, design and testbench checks of the two release 1.2 configurations,
which CI runs now, took about 40 s each with the patched copy. At c00accd,
whose CI targets are the same, it had passed in 1,368 s beside two sign-off
runs. No run on an otherwise idle machine was made at this commit (r16's
took 1,031 s).

Not checked
-----------

- The DRC windows outside the command's sample, as in every run.
- LVS of the hand-off LVS netlist outside the command.
- The release 1.1.1 configurations' hand-off read-back, which r16 ran on the
  same views.
