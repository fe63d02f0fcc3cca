r22: release 1.4
================

Release 1.4 is commit d3d43c0 (tag ``v1.4``). It adds the power-recovery
configuration ``kohala_ob_c_lp``, whose layout is r21's a1. In one fresh clone
of d3d43c0, with an empty build folder, ``make signoff`` (``SIGNOFF_JOBS`` 4)
built and signed off each grade's release 1.1.1 and then its release 1.2, the
two grades side by side, then derivative C and the power-recovery
configuration after the 900 MHz grade's two, and ended with ``make
released-check``, in 11,324 s (3 h 9 min), exit 0. Beside it, once
the patched copy was written, ``make layout GRADE=c_lp`` built the new layout
ahead of time (8 threads, as always), and ``make signoff`` later found it up
to date. Its final DEF equals r21's development build byte for byte (SHA-256
``1eb4e503...``).

Once the 1.0 GHz grade's two runs had ended, ``signoff run
signoff/kohala_ob_c_lp.toml --release -j 8 --out build/signoff/release_c_lp``
ran in the same build beside the 900 MHz chain, so that two runs shared the
machine, as in r20. In the same build, after derivative C's run, ``make
handoff GRADE=c RUN=r22``, ``make handoff GRADE=c_lp RUN=r22``, ``make
lef-compare GRADE=c_lp`` and ``make handoff-readback GRADE=c_lp`` ran beside
the power-recovery configuration's sign-off.

The five released configurations
--------------------------------

All five gave r20's verdicts, and their recorded figures came out as
committed, so ``runs/signoff.csv`` did not change for them:

.. code-block:: text

   SIGNOFF OPEN kohala_ob (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohala_ob_1g (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohala_ob_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohala_ob_1g_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohala_ob_c (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make released-check`` found all five released final DEFs equal to their
digests, release 1.1.1's two as r16 built them and release 1.2's two and
release 1.3's as this project's rebuild in r21 took them, and its bad case
failed as it must. In both release 1.2 configurations ``make eco-compare``
found only ``u_tob.credits[0]`` different. The project's checks after each
run passed: scan shift, the macro-gap stand-in (238, 238 and 226 markers),
the four-state reset run, the withdrawn shape and the SLVT share.

The power-recovery configuration
--------------------------------

.. code-block:: text

   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 242 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kohala_ob_c_lp (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item is the 'tool:' M4.S.2 row, and every goal passed, the
logic power bound among them. The 18 recorded figures came out as r21
committed them, so ``runs/signoff.csv`` did not change. The checks after the
run passed:

.. code-block:: text

   M4.S.2: 242 markers, 242 inside a macro's own gap
   MACRO SPACING PASS
   SCAN PASS
   reset_x_tb: 12000 core cycles checked, 0 core and 0 ring cycles with an unknown control output
   check_slvt: ok build/c_lp/synth/kohala_ob.v: SLVT 0.0% of 50742 cells (limit 32%; L 6053, R 44689)
   check_slvt: ok build/c_lp/layout/final.def: SLVT 0.0% of 63694 cells (limit 32%; L 10176, R 53518)
   bench digests: 79 files of build/eco1/source are release 1.2's

Scan shift passed through all 16 chains (11,538 flops). No netlist holds the
withdrawn shape. The port-register clock arrivals (``make layout
GRADE=c_lp``) lie within 20.8 ps of their mean, 292.6 ps at SS and 175.1 ps
at FF, against a limit of 55.6 ps, over 470 registers. The routed floorplan
passed the floorplan check with this configuration's targets (47,188
checks). ``make worst-paths GRADE=c_lp`` gave r21's lists:

.. code-block:: text

   setup, SS   54.5 ps  u_match0.f_book > u_match0.u_levels_ask.g_level[0].level_agg[27]
               62.6 ps  u_match1.f_book > u_match1.f_rem[23]
               63.9 ps  rpt_ready > u_report_queue.rq_hold
               64.1 ps  u_match0.f_book > u_match0.u_levels_ask.g_level[0].level_agg[26]
               65.4 ps  u_match1.f_book > u_match1.u_levels_ask.g_level[0].level_agg[25]
   hold, FF    12.8 ps  u_report_queue.rpt_data[11] > u_report_queue.g_entry[7].entry[41] SI
               15.9 ps  u_report_queue.g_entry[8].entry[123] > u_report_queue.g_entry[15].entry[109] SI
               16.1 ps  u_match1.f_id[12] > u_ingress.iss_order0[9] SI
               16.7 ps  u_report_queue.g_entry[1].entry[20] > u_match0.f_id[20] SI
               16.8 ps  u_tob.sequence_number[4] > u_match1.s_order[74] SI

Release run
-----------

``signoff run signoff/kohala_ob_c_lp.toml --release -j 8`` (1,445 s) ran every
check again on the same build, with the pending rows no longer excusing their
items and the record check comparing the figures with the clone's
``runs/signoff.csv``, which held r21's rows. As it came out:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1062 s
   PASS  gatesim      24 of 24 items passed, 1248 s
   FAIL  drc          3 of 4 items passed, 1280 s
           fail rule/M4.S.2: 242 of 'Min. horizontal spacing between M4 : 40nm' at (191.34, 69.66) in kohala_ob, ...
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 1283 s
           note: not a full proof: 2 of 36606 compare points rest on 20000 random cycles (u_ingress.stage1_sum[63], u_ingress.stage1_sum[31])
   PASS  mutants      2 of 2 items passed, 1438 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL kohala_ob_c_lp (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

The run fails on M4.S.2 alone, the item that the configuration's pending row
lists, with the same 242 markers as r21. Every goal passed, ``logic_power_mw``
= 8.211 mW against the bound of 9.4995 mW among them, and the record check
matched all 20 items. The control mutants stayed at 18 of 20, with release
1.2's survivors 101 and 105, and every general mutant was caught. The RTL
comparison rests two of its 36,606 points, two sum bits of the ingress's
price stage, on 20,000 random cycles and not on a proof.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r20)
     - Release 1.4 (this run)
   * - ``logic_power_mw``, in traffic
     - 10.555 (r21 baseline)
     - 8.211
   * - ``power_mw``, in traffic
     - 119.748 (r21 baseline)
     - 117.404
   * - Setup, SS / hold, FF / hold, SS
     - +42.8 / +16.4 / +46.4 ps
     - +54.5 / +12.8 / +43.5 ps
   * - Clock-pin slew at TT, clock skew, port skew
     - 56.2, 40.6, 15.5 ps
     - 43.5, 53.8, 21.3 ps
   * - Static drop
     - 0.49%
     - 0.49%
   * - Cells synthesized, placed
     - 53,002, 63,543
     - 50,742, 63,694
   * - Die
     - 211.248 x 133.92 um
     - 211.248 x 133.92 um

``make power-breakdown GRADE=c_lp`` on this run's power folder gave r21's
breakdown line for line.

Continuous integration
----------------------

CI was timed in r21 in a fresh clone of b58d6e2: exit 0 in 675 s on an
otherwise idle machine. Between b58d6e2 and d3d43c0 only documents, pictures, run
records, ``runs/signoff.csv`` and the tools' README changed, and CI was not
run again on d3d43c0. After the records of this run, CI passed again in a
fresh clone of 4bc6760, also alone on the machine, in 799 s; the 124 s
between the two runs were not traced to a step, since the log has no times.

Hand-off
--------

``make handoff GRADE=c_lp RUN=r22`` wrote the same 14 files as derivative C's,
with the manifest naming d3d43c0 and a clean tree. ``make lef-compare
GRADE=c_lp`` held the abstract to release 1.3's, which ``make handoff GRADE=c``
built in the same checkout:

.. code-block:: text

   compare_lef: ok build/c_lp/handoff/kohala_ob.lef matches build/c/handoff/kohala_ob.lef:
     SIZE 211.248 by 133.92, 402 pins with 438 shapes, OBS on 12 layers

The read-back passed. The models are r21's to the digit, within 0.61 ps of
the block's own timing at SS and 0.27 ps at FF. Each hand-off SDC gives the
routed database's input slacks exactly and reads output slacks 7.5 to 28.2 ps
lower (r20: 6.2 to 18.9 ps), for the reason that the integration notes give.
``make handoff-readback`` runs the hand-off rule again and wrote its manifest
as run ``unnamed``, so ``make handoff GRADE=c_lp RUN=r22`` was run once more
after it and rewrote only the manifest.

Not checked
-----------

* DRC outside the 62 of 308 windows of the power-recovery configuration's
  runs.
* LVS of the hand-off LVS netlist outside the command.
* A chip top's flat timing with the new layout, and the clock gates' enable
  timing from ``rpt_ready`` as a chip top would time it.
* The glitch power that the command's zero-delay activity leaves out.
